CONFIG_RESET_BUILD := $(BUILD)/config_reset
CONFIG_RESET_THREADS ?= 2
# a mended copy of the RTL can stand in for rtl/ here
CONFIG_RESET_RTL_DIR ?= rtl
CONFIG_RESET_RTL := $(addprefix $(CONFIG_RESET_RTL_DIR)/,l1d_sync.sv l1d_reset_sync.sv l1d_log_fifo.sv l1d_config_sync.sv \
	l1d_ahb_port.sv)
CONFIG_RESET_TB := tb/l1d_config_reset_tb.sv

.PHONY: config-reset-check

# the list of sources, rewritten only when it changes, so that another RTL folder rebuilds the bench
$(CONFIG_RESET_BUILD)/sources: config-reset-sources-changed
	@mkdir -p $(CONFIG_RESET_BUILD)
	@echo '$(abspath $(CONFIG_RESET_RTL) $(CONFIG_RESET_TB))' | cmp -s - $@ || \
		echo '$(abspath $(CONFIG_RESET_RTL) $(CONFIG_RESET_TB))' > $@

config-reset-sources-changed:

# the branches' delays are set at run time, and a branch with no delay waits #0, so zero delays are scheduled
$(CONFIG_RESET_BUILD)/sim: $(CONFIG_RESET_RTL) $(CONFIG_RESET_TB) $(CONFIG_RESET_BUILD)/sources
	@rm -rf $(CONFIG_RESET_BUILD)/obj $(CONFIG_RESET_BUILD)/sim
	verilator --binary --timing --sched-zero-delay --timescale 1ns/1ps -j $(CONFIG_RESET_THREADS) \
		--top-module l1d_config_reset_tb -Mdir $(CONFIG_RESET_BUILD)/obj -o ../sim $(CONFIG_RESET_RTL) $(CONFIG_RESET_TB) \
		> $(CONFIG_RESET_BUILD)/build.log 2>&1 || (tail -n 30 $(CONFIG_RESET_BUILD)/build.log; exit 1)

# a pass needs exit status 0, the PASS line, and no FAIL line or simulator error
config-reset-check: $(CONFIG_RESET_BUILD)/sim
	@$(CONFIG_RESET_BUILD)/sim > $(CONFIG_RESET_BUILD)/run.log 2>&1; status=$$?; \
		grep -v '^pass ' $(CONFIG_RESET_BUILD)/run.log; \
		if [ $$status -eq 0 ] && grep -q '^CONFIG RESET PASS$$' $(CONFIG_RESET_BUILD)/run.log && \
			! grep -q 'FAIL\|%Error\|%Fatal' $(CONFIG_RESET_BUILD)/run.log; then \
			echo "config-reset-check: pass"; \
		else \
			echo "config-reset-check: FAIL (exit $$status, see $(CONFIG_RESET_BUILD)/run.log)"; exit 1; \
		fi
