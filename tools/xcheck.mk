# reset and scan simulations in Poppy; included by the top Makefile

BUILD ?= build
RTL_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('$(or $(DESIGN_JSON),design.json)'))['files']))")
XCHECK_DIR ?= $(BUILD)/checks
XCHECK_THREADS ?= 2
XCHECK_NETLIST ?= $(BUILD)/synth/maluku_l1d.synth.v
XCHECK_BENCH := tb/l1d_reset_xcheck_tb.sv
XCHECK_MODELS := $(wildcard rtl/models/*.sv)

# the kit's clock gate model stands in for our own in netlists
XCHECK_MACRO_MODELS := $(filter-out rtl/models/icg_model.sv,$(XCHECK_MODELS))

XCHECK_SIM := poppy sim --threads $(XCHECK_THREADS) --build-threads $(XCHECK_THREADS)

# cell models
# the kit models RVT only, so LVT and SLVT copies are made with renamed modules and without the primitives,
# which the RVT file already defines once
XCHECK_KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
XCHECK_CELL_DIR := $(XCHECK_DIR)/cells
XCHECK_CELLS := $(foreach vt,R L SL,$(XCHECK_CELL_DIR)/asap7_$(vt).v) $(XCHECK_KIT_CELLS)/empty.v \
	$(XCHECK_CELL_DIR)/empty_L.v $(XCHECK_CELL_DIR)/empty_SL.v

# the routed layout holds fill, decap and tap cells of every flavour, which the kit models only in RVT
$(XCHECK_CELL_DIR)/empty_L.v $(XCHECK_CELL_DIR)/empty_SL.v: $(XCHECK_CELL_DIR)/empty_%.v:
	@mkdir -p $(XCHECK_CELL_DIR)
	sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $(XCHECK_KIT_CELLS)/empty.v > $@.tmp
	mv $@.tmp $@

$(XCHECK_CELL_DIR)/asap7_R.v:
	@mkdir -p $(XCHECK_CELL_DIR)
	@test -n "$(wildcard $(XCHECK_KIT_CELLS)/asap7sc7p5t_*_RVT_*.v)" || { echo "no cell models in $(XCHECK_KIT_CELLS)"; exit 1; }
	awk '/^primitive /{skip = ($$2 in seen); seen[$$2] = 1} !skip{print} /^endprimitive/{skip = 0}' \
		$(sort $(wildcard $(XCHECK_KIT_CELLS)/asap7sc7p5t_*_RVT_*.v)) > $@.tmp
	mv $@.tmp $@

$(XCHECK_CELL_DIR)/asap7_L.v $(XCHECK_CELL_DIR)/asap7_SL.v: $(XCHECK_CELL_DIR)/asap7_%.v: $(XCHECK_CELL_DIR)/asap7_R.v
	awk '/^primitive /{skip = 1} !skip{print} /^endprimitive/{skip = 0}' $< | sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' > $@.tmp
	mv $@.tmp $@

# a run passes on exit 0 with its pass line and no fail line
define xcheck_run
	@mkdir -p $(dir $(3))
	@command -v poppy > /dev/null || { echo "$(1): FAIL: poppy is not on PATH"; exit 1; }
	$(XCHECK_SIM) $(4) > $(3) 2>&1; status=$$?; \
		grep -v 'warning' $(3) | tail -n 20; \
		if [ $$status -ne 0 ] || ! grep -q '^$(2) PASS$$' $(3) || grep -q '$(2) FAIL' $(3); then \
			echo "$(1): FAIL (exit $$status, see $(3))"; exit 1; \
		fi
endef

.PHONY: reset-xcheck reset-xcheck-netlist xcheck-cells

# both runs at the configuration's core clock period
reset-xcheck: $(RTL_FILES) $(XCHECK_MODELS) $(XCHECK_BENCH)
	$(call xcheck_run,$@,RESET XCHECK,$(XCHECK_DIR)/reset_xcheck_rtl.log,\
		--top l1d_reset_xcheck_tb $(RTL_FILES) $(XCHECK_MODELS) $(XCHECK_BENCH) +period_ns=$(CORE_FUNC_PERIOD_NS))

# the check reads the netlist and never starts synthesis
reset-xcheck-netlist: $(XCHECK_CELLS) $(XCHECK_MACRO_MODELS) $(XCHECK_BENCH)
	@test -f $(XCHECK_NETLIST) || { echo "$@: FAIL: no netlist $(XCHECK_NETLIST)"; exit 1; }
	$(call xcheck_run,$@,RESET XCHECK,$(XCHECK_DIR)/reset_xcheck_netlist.log,\
		--top l1d_reset_xcheck_tb -nospecify $(XCHECK_NETLIST) $(XCHECK_CELLS) $(XCHECK_MACRO_MODELS) $(XCHECK_BENCH) \
		+period_ns=$(CORE_FUNC_PERIOD_NS))

# the scan shift run, called by the scan-shift target of the checks' make include with the netlist and the
# plusargs of its chain trace, at the configuration's core clock period
xcheck-cells: $(XCHECK_CELLS) $(XCHECK_MACRO_MODELS)

define scan_shift_run
	$(call xcheck_run,scan-shift,SCAN SHIFT,$(XCHECK_DIR)/scan/scan_shift.log,\
		--top scan_shift_tb -nospecify $(1) $(XCHECK_CELLS) $(XCHECK_MACRO_MODELS) scripts/scan_shift_tb.sv -f $(2) \
		+core_period_ps=$(CORE_FUNC_PERIOD_PS))
endef

# activity for the power of the test and reset modes, called by the power make include with the mode, the log,
# the netlist, the plusargs, the activity file and the start of its window in ps
# Every register of the netlist starts from a random value and every variable of the macro models from 0, so that
# no unknown value reaches the dump; the shifted chains or the reset then set the state.
define power_mode_run
	$(call xcheck_run,power-mode-$(1),POWER SIM,$(2),\
		--top power_modes_tb -nospecify -initreg random:1 --x-initial 0 $(3) $(XCHECK_CELLS) $(XCHECK_MACRO_MODELS) \
		scripts/power_modes_tb.sv $(4) --activity $(5) --activity-scope power_modes_tb.dut --activity-from $(6))
endef

# the bench's workload run on the RTL with its activity, for the macros' enables in the functional mode, at the
# configuration's core clock period
define power_workload_run
	$(call xcheck_run,power-workload,BENCH,$(1),\
		--top l1d_tb $(RTL_FILES) $(XCHECK_MODELS) $(TB_FILES) +test=workload +period_ns=$(CORE_FUNC_PERIOD_NS) \
		--activity $(2) --activity-scope l1d_tb.dut)
endef
