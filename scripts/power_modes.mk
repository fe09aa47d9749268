# power of the shift mode, of a capture cycle and of the block held in reset, on the final layout at TT

BUILD ?= build
POWER_DIR ?= $(BUILD)/checks/power_modes
POWER_NETLIST ?= $(BUILD)/handoff/maluku_l1d.v
POWER_DEF ?= $(FLOW_RESULTS)/6_final.def
POWER_SPEF ?= $(BUILD)/handoff/maluku_l1d.tt.spef
POWER_VIEWS ?= $(foreach macro,fakeram_256x128 fakeram7_64x256 fakeregfile_64x64,$(BUILD)/views/$(macro).lib)
# the configuration whose limits give the macros' power in the workload
POWER_CONFIG ?= $(SIGNOFF_CONFIG)
POWER_THREADS ?= 4
POWER_WINDOW_CYCLES ?= 200
POWER_MIN_ANNOTATED ?= 99
# The shift window's dump alone takes 162 MB, and the timer leaves an empty report and exits 0 when its disk is
# full, so a mode does not start with less free space than this.
POWER_MIN_FREE_MB ?= 1024
POWER_MODES := shift capture reset

# The timer reads the DEF, since OpenROAD cannot read the router's database.
POWER_STA_EXE ?= openroad

# the kit's TT libraries as the flow names them, with the macro views that carry no power of their own
POWER_KIT_LIBS = $(shell $(FLOW_MAKE) --no-print-directory print-TC_NLDM_LIB_FILES 2>/dev/null | sed -n 's/^TC_NLDM_LIB_FILES: //p')

# modes
# The testbench refuses a window that opens before the longest chain is full or before the reset has settled.
POWER_SDC_shift := constraints/maluku_l1d.shift.sdc
POWER_SDC_capture := constraints/maluku_l1d.shift.sdc
POWER_SDC_reset := constraints/maluku_l1d.func.sdc
POWER_FROM_NS_shift ?= 12000
POWER_FROM_NS_capture ?= 12000
POWER_FROM_NS_reset ?= 100
POWER_CYCLES_shift ?= $(POWER_WINDOW_CYCLES)
POWER_CYCLES_capture := 1
# The reset window must also hold whole fabric_clk cycles of 2,500 ps, so it takes the fewest core cycles, at least
# POWER_WINDOW_CYCLES, that end on a fabric_clk edge (200 at 1,000 ps, 2,500 at 909 ps).
POWER_CYCLES_reset ?= $(shell python3 -c 'import math; core, fabric = $(CORE_FUNC_PERIOD_PS), 2500; \
	step = fabric // math.gcd(core, fabric); print(step * -(-$(POWER_WINDOW_CYCLES) // step))')
POWER_PLUSARGS_shift = -f $(POWER_DIR)/shift.chains.args
POWER_PLUSARGS_capture = -f $(POWER_DIR)/capture.chains.args
POWER_PLUSARGS_reset = +core_period_ps=$(CORE_FUNC_PERIOD_PS)
# in shift and capture the macro enables follow the chains' contents, so a bound with an access in every cycle is
# given
POWER_BOUND_shift := --bound
POWER_BOUND_capture := --bound
POWER_BOUND_reset :=
# The shift constraints hold scan_en at 1, which the timer would take as a constant without activity, so the
# capture cycle's analysis lifts that case.
POWER_FREE_PORTS_capture := scan_en

.PHONY: power-modes $(addprefix power-mode-,$(POWER_MODES)) power-workload power-analysis bad-power-modes

power-modes: $(addprefix power-mode-,$(POWER_MODES))
	python3 scripts/power_modes.py table $(foreach mode,$(POWER_MODES),$(POWER_DIR)/$(mode).json) \
		--out $(POWER_DIR)/power_modes.txt

define power_free_space
	@free=$$(df -Pm $(POWER_DIR) | awk 'NR == 2 {print $$4}'); \
	test -n "$$free" || { echo "$@: FAIL: df gives no free space for $(POWER_DIR)"; exit 1; }; \
	test $$free -ge $(POWER_MIN_FREE_MB) \
		|| { echo "$@: FAIL: $$free MB free for $(POWER_DIR), under $(POWER_MIN_FREE_MB) MB"; exit 1; }
endef

# the macros' enables in the bench's workload run
power-workload:
	@test -n "$(XCHECK_SIM)" || { echo "$@: FAIL: no simulation command (tools/xcheck.mk is not included)"; exit 1; }
	@mkdir -p $(POWER_DIR)
	$(power_free_space)
	@rm -f $(POWER_DIR)/workload.saif
	$(call power_workload_run,$(POWER_DIR)/workload.log,$(POWER_DIR)/workload.saif)
	@test -s $(POWER_DIR)/workload.saif || { echo "$@: FAIL: no activity in $(POWER_DIR)/workload.saif"; exit 1; }

# simulation of the window, then the timer's power and the macro estimates
$(addprefix power-mode-,$(POWER_MODES)): power-mode-%: power-workload xcheck-cells
	@test -n "$(XCHECK_SIM)" || { echo "$@: FAIL: no simulation command (tools/xcheck.mk is not included)"; exit 1; }
	@for file in $(POWER_NETLIST) $(POWER_DEF) $(POWER_SPEF) $(POWER_VIEWS); do \
		test -s $$file || { echo "$@: FAIL: no $$file"; exit 1; }; \
	done
	@mkdir -p $(POWER_DIR)
	@rm -f $(addprefix $(POWER_DIR)/$*,.vcd .saif .json .txt .power.rpt .annotation.rpt .sta.log)
	$(power_free_space)
	$(if $(filter shift capture,$*),python3 scripts/scan_chains.py $(POWER_NETLIST) --plusargs $(POWER_DIR)/$*.chains.args \
		> $(POWER_DIR)/$*.chains.log || { cat $(POWER_DIR)/$*.chains.log; exit 1; })
	$(call power_mode_run,$*,$(POWER_DIR)/$*.sim.log,$(POWER_NETLIST),$(POWER_PLUSARGS_$*) +mode=$* \
		+window_from_ns=$(POWER_FROM_NS_$*) +window_cycles=$(POWER_CYCLES_$*) +dump_file=$(POWER_DIR)/$*.vcd,\
		$(POWER_DIR)/$*.saif,$(POWER_FROM_NS_$*)000)
	@echo "power modes: $*: dump of $$(du -m $(POWER_DIR)/$*.vcd | cut -f 1) MB"
	@$(MAKE) --no-print-directory power-analysis POWER_MODE=$* POWER_ANALYSIS_VCD=$(POWER_DIR)/$*.vcd \
		POWER_ANALYSIS_DIR=$(POWER_DIR)
	python3 scripts/power_modes.py mode --mode $* --report $(POWER_DIR)/$*.power.rpt \
		--annotation $(POWER_DIR)/$*.annotation.rpt --vcd $(POWER_DIR)/$*.vcd --activity $(POWER_DIR)/$*.saif \
		--workload $(POWER_DIR)/workload.saif --netlist $(POWER_NETLIST) --config $(POWER_CONFIG) \
		--cycles $(POWER_CYCLES_$*) --from-ns $(POWER_FROM_NS_$*) $(POWER_BOUND_$*) --out $(POWER_DIR)/$*.json \
		> $(POWER_DIR)/$*.txt; status=$$?; cat $(POWER_DIR)/$*.txt; exit $$status

# the timer's session of one mode on one dump
power-analysis:
	@test -n "$(POWER_MODE)" -a -n "$(POWER_ANALYSIS_VCD)" -a -n "$(POWER_ANALYSIS_DIR)" \
		|| { echo "$@: FAIL: give POWER_MODE, POWER_ANALYSIS_VCD and POWER_ANALYSIS_DIR"; exit 1; }
	@test -n "$(strip $(POWER_KIT_LIBS))" || { echo "power modes: FAIL: the flow names no TT libraries"; exit 1; }
	@mkdir -p $(POWER_ANALYSIS_DIR)
	@POWER_MODE=$(POWER_MODE) POWER_LEFS="$(PICTURE_LEFS)" POWER_LIBS="$(POWER_KIT_LIBS) $(POWER_VIEWS)" \
		POWER_DEF=$(POWER_DEF) POWER_SPEF=$(POWER_SPEF) POWER_SDC=$(POWER_SDC_$(POWER_MODE)) POWER_FREE_PORTS="$(POWER_FREE_PORTS_$(POWER_MODE))" \
		POWER_VCD=$(POWER_ANALYSIS_VCD) POWER_SCOPE=power_modes_tb/dut POWER_MIN_ANNOTATED=$(POWER_MIN_ANNOTATED) \
		POWER_ANNOTATION=$(POWER_ANALYSIS_DIR)/$(POWER_MODE).annotation.rpt \
		POWER_REPORT=$(POWER_ANALYSIS_DIR)/$(POWER_MODE).power.rpt \
		$(POWER_STA_EXE) -no_init -no_splash -exit -threads $(POWER_THREADS) scripts/power_modes.tcl \
		> $(POWER_ANALYSIS_DIR)/$(POWER_MODE).sta.log 2>&1; \
		status=$$?; grep '^power modes:' $(POWER_ANALYSIS_DIR)/$(POWER_MODE).sta.log; \
		report=$(POWER_ANALYSIS_DIR)/$(POWER_MODE).power.rpt; \
		if [ -f $$report ] && [ ! -s $$report ]; then \
			free=$$(df -Pm $(POWER_ANALYSIS_DIR) | awk 'NR == 2 {print $$4}'); \
			echo "power modes: $(POWER_MODE): $$report is empty, with $$free MB free where it was written"; \
		fi; \
		test $$status -eq 0 -a -s $$report \
		|| { echo "power modes: $(POWER_MODE): FAIL (exit $$status, see $(POWER_ANALYSIS_DIR)/$(POWER_MODE).sta.log)"; exit 1; }

# a dump of another design, which annotates no pin of the layout
# The analysis reads the run-time macro views and the final layout with its TT parasitics, which a checkout
# without a sign-off run lacks.
bad-power-modes: macro-views $(POWER_DEF) $(POWER_SPEF)
	$(call expect_failure,$@,$(BAD_DIR)/power_modes/make.log,tests/cases/power_modes_foreign.expect,\
		$(MAKE) --no-print-directory power-analysis POWER_MODE=shift POWER_ANALYSIS_VCD=tests/cases/power_modes_foreign.vcd \
		POWER_ANALYSIS_DIR=$(BAD_DIR)/power_modes)

BAD_CASES += bad-power-modes
