TB_BUILD ?= $(BUILD)/tb
TB_THREADS ?= 2
TB_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(or $(DESIGN_JSON),design.json)'))['bench']['files']))")
TB_MODELS := $(wildcard rtl/models/*.sv)
TB_SIZES := 6 8

# the core period of the runs is the functional one of the configuration
BENCH_PERIOD_NS ?= $(CORE_FUNC_PERIOD_NS)
BENCH_PERIODS := 0.8 0.909 1.0 1.25
BENCH_PERIOD_JOBS ?= 4

ifneq ($(filter bench bench-sizes tb-runs,$(MAKECMDGOALS)),)
ifeq ($(strip $(BENCH_PERIOD_NS)),)
$(error BENCH_PERIOD_NS is empty: the bench runs at the core period that CORE_FUNC_PERIOD_NS gives, or at BENCH_PERIOD_NS on the command line)
endif
endif

# one entry per run, plusargs joined by commas
TB_RUNS := test=workload test=random,seed=1 test=random,seed=2 test=random,seed=3 test=random,seed=1,plain \
	test=directed test=probes test=resets test=ahb

TB_VERILATOR := verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j $(TB_THREADS) --top-module l1d_tb

# a run passes on a BENCH PASS line with no BENCH FAIL and no simulator error
define tb_run_all
	@mkdir -p $(1)/runs
	@echo $(TB_RUNS) | tr ' ' '\n' | xargs -P $(TB_THREADS) -I RUN sh -c \
		'$(1)/sim $$(echo +RUN | sed "s/,/ +/g") +period_ns=$(BENCH_PERIOD_NS) > $(1)/runs/RUN.log 2>&1; echo $$? > $(1)/runs/RUN.status'
	@fail=0; for run in $(TB_RUNS); do \
		log=$(1)/runs/$$run.log; \
		if grep -q '^BENCH PASS$$' $$log && ! grep -q 'BENCH FAIL\|%Error' $$log && [ "$$(cat $(1)/runs/$$run.status)" = 0 ]; then \
			echo "pass  $$run  $$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
		else \
			echo "FAIL  $$run  (see $$log)"; fail=1; \
		fi; \
	done; exit $$fail
endef

.PHONY: bench bench-sizes bench-periods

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

# every run at each period of BENCH_PERIODS, on the RTL at 4, 6 and 8 line buffers, with its wall-clock and
# simulated time
BENCH_PERIOD_SETS := rtl-4:$(TB_BUILD)/default $(foreach size,$(TB_SIZES),rtl-$(size):$(TB_BUILD)/size$(size))
BENCH_PERIOD_DIR := $(TB_BUILD)/periods

bench-periods: $(TB_BUILD)/default/sim $(foreach size,$(TB_SIZES),$(TB_BUILD)/size$(size)/sim)
	@rm -rf $(BENCH_PERIOD_DIR)
	@for period in $(BENCH_PERIODS); do for set in $(BENCH_PERIOD_SETS); do for run in $(TB_RUNS); do \
		echo "$$period $${set%%:*} $${set#*:} $$run"; \
	done; done; done | xargs -P $(BENCH_PERIOD_JOBS) -L 1 sh -c \
		'dir=$(BENCH_PERIOD_DIR)/$$0/$$1; mkdir -p $$dir; start=$$(date +%s%N); \
		$$2/sim $$(echo +$$3 | sed "s/,/ +/g") +period_ns=$$0 > $$dir/$$3.log 2>&1; echo $$? > $$dir/$$3.status; \
		echo $$(( ($$(date +%s%N) - start) / 1000000 )) > $$dir/$$3.ms'
	@for period in $(BENCH_PERIODS); do for set in $(BENCH_PERIOD_SETS); do \
		name=$${set%%:*}; dir=$(BENCH_PERIOD_DIR)/$$period/$$name; total=0; \
		for run in $(TB_RUNS); do \
			log=$$dir/$$run.log; ms=$$(cat $$dir/$$run.ms); total=$$((total + ms)); verdict=pass; \
			if ! grep -q '^BENCH PASS$$' $$log || grep -q 'BENCH FAIL\|%Error' $$log || [ "$$(cat $$dir/$$run.status)" != 0 ]; then \
				verdict=FAIL; \
			fi; \
			printf '%-4s  %-5s  %-6s  %-26s %3d.%03d s  %12s us  %s\n' $$verdict $$period $$name $$run $$((ms / 1000)) \
				$$((ms % 1000)) "$$(sed -n 's/.* core_clk cycles in \([0-9.]*\) us$$/\1/p' $$log)" \
				"$$(grep '^FIGURE' $$log | sed 's/^FIGURE //' | tr '\n' ' ')"; \
		done; \
		printf 'all   %-5s  %-6s  %-26s %3d.%03d s\n' $$period $$name "9 runs" $$((total / 1000)) $$((total % 1000)); \
	done; done | tee $(BENCH_PERIOD_DIR)/summary.txt; ! grep -q '^FAIL' $(BENCH_PERIOD_DIR)/summary.txt
