TB_BUILD ?= $(BUILD)/tb
TB_THREADS ?= 2
TB_FILES := tb/l1d_model.sv tb/l1d_tb.sv
TB_MODELS := $(wildcard rtl/models/*.sv)
TB_SIZES := 6 8

# one entry per run, plusargs joined by commas
TB_RUNS := test=workload test=random,seed=1 test=random,seed=2 test=random,seed=3 test=random,seed=1,plain \
	test=directed test=probes test=resets test=ahb

TB_VERILATOR := verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j $(TB_THREADS) --top-module l1d_tb

# a run passes on a BENCH PASS line with no BENCH FAIL and no simulator error
define tb_run_all
	@mkdir -p $(1)/runs
	@echo $(TB_RUNS) | tr ' ' '\n' | xargs -P $(TB_THREADS) -I RUN sh -c \
		'$(1)/sim $$(echo +RUN | sed "s/,/ +/g") +period_ns=1 > $(1)/runs/RUN.log 2>&1; echo $$? > $(1)/runs/RUN.status'
	@fail=0; for run in $(TB_RUNS); do \
		log=$(1)/runs/$$run.log; \
		if grep -q '^BENCH PASS$$' $$log && ! grep -q 'BENCH FAIL\|%Error' $$log && [ "$$(cat $(1)/runs/$$run.status)" = 0 ]; then \
			echo "pass  $$run  $$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
		else \
			echo "FAIL  $$run  (see $$log)"; fail=1; \
		fi; \
	done; exit $$fail
endef

.PHONY: bench bench-sizes

$(TB_BUILD)/default/sim: $(RTL_FILES) $(TB_MODELS) $(TB_FILES)
	@mkdir -p $(TB_BUILD)/default
	$(TB_VERILATOR) -Mdir $(TB_BUILD)/default/obj -o ../sim $(RTL_FILES) $(TB_MODELS) $(TB_FILES) \
		> $(TB_BUILD)/default/build.log 2>&1 || (tail -n 30 $(TB_BUILD)/default/build.log; exit 1)

bench: $(TB_BUILD)/default/sim
	$(call tb_run_all,$(TB_BUILD)/default)

# copies of the RTL with another default for LINE_BUFFERS, since the bench never overrides it
$(TB_BUILD)/size%/sim: $(RTL_FILES) $(TB_MODELS) $(TB_FILES)
	@rm -rf $(TB_BUILD)/size$*/rtl
	@mkdir -p $(TB_BUILD)/size$*/rtl
	@cp $(RTL_FILES) $(TB_BUILD)/size$*/rtl/
	@sed -i 's/parameter int LINE_BUFFERS = [0-9]*/parameter int LINE_BUFFERS = $*/' $(TB_BUILD)/size$*/rtl/maluku_l1d.sv
	@grep -q 'parameter int LINE_BUFFERS = $*' $(TB_BUILD)/size$*/rtl/maluku_l1d.sv
	$(TB_VERILATOR) -Mdir $(TB_BUILD)/size$*/obj -o ../sim $(addprefix $(TB_BUILD)/size$*/rtl/,$(notdir $(RTL_FILES))) \
		$(TB_MODELS) $(TB_FILES) > $(TB_BUILD)/size$*/build.log 2>&1 || (tail -n 30 $(TB_BUILD)/size$*/build.log; exit 1)

bench-sizes: $(foreach size,$(TB_SIZES),$(TB_BUILD)/size$(size)/sim)
	@fail=0; for size in $(TB_SIZES); do \
		echo "LINE_BUFFERS $$size"; \
		$(MAKE) --no-print-directory tb-runs TB_RUN_DIR=$(TB_BUILD)/size$$size || fail=1; \
	done; exit $$fail

.PHONY: tb-runs
tb-runs:
	$(call tb_run_all,$(TB_RUN_DIR))
