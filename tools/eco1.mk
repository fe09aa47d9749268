# release 1.2: synthesis of the ECO's patched RTL, which the ECO's netlist must equal, and the proof of that
# netlist against the patched RTL
ECO1_SYNTH_DIR := $(BUILD)/eco1/synth
ECO1_SYNTH_NETLIST := $(ECO1_SYNTH_DIR)/maluku_l1d.synth.v
ECO1_SYNTH_STAMP := $(BUILD)/stamps/eco1_synth.sha256

.PHONY: eco1-synth eqcheck-eco1

eco1-synth: $(ECO1_SYNTH_NETLIST)

$(ECO1_SYNTH_STAMP): FORCE
	$(call content_stamp,$@,$(ECO1_SOURCES) tools/synth.tcl $(wildcard constraints/*.sdc) /opt/signoff/sdc.tcl,$(SYNTH_SETTINGS))

$(ECO1_SYNTH_NETLIST): $(ECO1_SYNTH_STAMP) $(ECO1_DESIGN)
	mkdir -p $(ECO1_SYNTH_DIR)
	SYNTH_TOP=maluku_l1d \
	SYNTH_DIR=$(ECO1_SYNTH_DIR) \
	SYNTH_FILES="$(ECO1_RTL_FILES)" \
	SYNTH_SDC=$(SYNTH_SDC) \
	SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_VT="$(SYNTH_VT)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	gatesyn tools/synth.tcl > $(ECO1_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(ECO1_SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]|PROOF-001|^synthesis: core_clk' $(ECO1_SYNTH_DIR)/synth.log
	cat $(ECO1_SYNTH_DIR)/vt_share.txt

# the ECO's routed netlist keeps its scan outputs, held at 0 by their gates while scan_mode is 0
ECO1_EQCHECK_NETLIST := $(BUILD)/flow/results/asap7/maluku_l1d/eco1/6_final.v
ECO1_EQCHECK_DIR = $(shell realpath -m $(BUILD))/eqcheck_eco1

eqcheck-eco1: $(ECO1_EQCHECK_NETLIST) $(ECO1_SYNTH_NETLIST)
	$(call eqcheck_run,$(ECO1_EQCHECK_NETLIST),,$(ECO1_EQCHECK_DIR),$(ECO1_RTL_FILES),$(ECO1_SYNTH_DIR)/stages)

# the top Makefile names the ECO's proof by its purpose
.PHONY: equivalence-eco1
equivalence-eco1: eqcheck-eco1
