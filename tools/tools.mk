# synthesis, equivalence and their settings; included by the top Makefile

ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
MACRO_CELLS := fakeram_256x128 fakeram7_64x256 fakeregfile_64x64

# synthesis

SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/maluku_l1d.synth.v
SYNTH_SDC := constraints/maluku_l1d.func.sdc
SYNTH_THREADS ?= 4
SYNTH_EFFORT ?= high
SYNTH_VT ?= LVT RVT SLVT
# the platform's small cells, scan flops and clock gates are left to later steps;
# flops without a scan twin are barred so that every register maps to DFFHQN
SYNTH_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*
SYNTH_LIBS := $(foreach vt,$(SYNTH_VT),\
	$(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
	$(foreach macro,$(MACRO_CELLS),$(ASAP7_LIB_DIR)/$(macro).lib)

.PHONY: synth eqcheck eqcheck-place

synth: $(SYNTH_NETLIST)

# the stamp's rule lies with the flow's make include
SYNTH_STAMP := $(BUILD)/stamps/synth.sha256
SYNTH_INPUTS = $(DESIGN_JSON) $(RTL_FILES) tools/synth.tcl $(wildcard constraints/*.sdc) /opt/signoff/sdc.tcl
SYNTH_SETTINGS = $(SYNTH_EFFORT) $(SYNTH_VT) $(SYNTH_DONT_USE) $(SYNTH_SDC) $(CORE_FUNC_PERIOD_PS) $(FLOW_HOME) \
	$(shell gatesyn --version)

$(SYNTH_STAMP): FORCE
	$(call content_stamp,$@,$(SYNTH_INPUTS),$(SYNTH_SETTINGS))

$(SYNTH_NETLIST): $(SYNTH_STAMP)
	mkdir -p $(SYNTH_DIR)
	SYNTH_TOP=maluku_l1d \
	SYNTH_DIR=$(SYNTH_DIR) \
	SYNTH_FILES="$(RTL_FILES)" \
	SYNTH_SDC=$(SYNTH_SDC) \
	SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_VT="$(SYNTH_VT)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	gatesyn tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]|PROOF-001|^synthesis: core_clk' $(SYNTH_DIR)/synth.log
	cat $(SYNTH_DIR)/vt_share.txt

# equivalence
# the checker refuses paths through links and inputs in its working folder, so it runs in the real build
# folder with its inputs one level below

EQCHECK_NETLIST ?= $(SYNTH_NETLIST)
EQCHECK_DIR = $(shell realpath -m $(BUILD))/eqcheck
EQCHECK_THREADS ?= 4
EQCHECK_BUDGET_S ?= 3600

# scan outputs are taken off both sides of the synthesized netlist, which ties them low as the RTL does
# only until the chains are stitched
EQCHECK_REMOVED_PORTS := scan_out

# the placed netlist keeps its scan outputs: their gates hold them at 0 while scan_mode is 0, as the RTL does
EQCHECK_PLACE_NETLIST = $(FLOW_RESULTS)/3_place.v
EQCHECK_PLACE_DIR = $(shell realpath -m $(BUILD))/eqcheck_place
EQCHECK_PLACE_REMOVED_PORTS :=

# reference from the RTL, the netlist, the job, and the run: netlist, its ports to take off, folder, and
# optionally the RTL files and synthesis stages in place of the base's
define eqcheck_run
	rm -rf $(3)
	mkdir -p $(3)/inputs
	gatesyn ref --top maluku_l1d $(addprefix --lib ,$(SYNTH_LIBS)) \
		$(addprefix --remove-port ,$(2)) \
		--findings $(3)/inputs/reference.findings \
		-o $(3)/inputs/reference.v $(or $(4),$(RTL_FILES)) > $(3)/reference.log 2>&1 \
		|| { tail -20 $(3)/reference.log; exit 1; }
	python3 tools/drop_ports.py $(1) $(3)/inputs/netlist.v $(2)
	if [ -d $(or $(5),$(SYNTH_DIR)/stages) ]; then cp -r $(or $(5),$(SYNTH_DIR)/stages) $(3)/inputs/stages; fi
	sed -e 's|@LIBERTY_FILES@|[$(subst $(eval) ,$(comma) ,$(strip $(SYNTH_LIBS)))]|' \
		-e 's|@THREADS@|$(EQCHECK_THREADS)|' -e 's|@BUDGET@|$(EQCHECK_BUDGET_S)|' \
		tools/maluku_l1d.eqcheck.yaml > $(3)/job.yaml
	cd $(3) && eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -20 eqcheck.log; exit $$status
endef

eqcheck: $(EQCHECK_NETLIST)
	$(call eqcheck_run,$(EQCHECK_NETLIST),$(EQCHECK_REMOVED_PORTS),$(EQCHECK_DIR))

eqcheck-place: place
	$(call eqcheck_run,$(EQCHECK_PLACE_NETLIST),$(EQCHECK_PLACE_REMOVED_PORTS),$(EQCHECK_PLACE_DIR))

comma := ,

# the flow names the placed-netlist proof by its purpose
.PHONY: equivalence-place
equivalence-place: eqcheck-place

# the routed netlist of a layout against its own RTL, with the scan outputs kept: their gates hold them at 0 while
# scan_mode is 0, as the RTL does
EQCHECK_FINAL_NETLIST = $(FLOW_RESULTS)/6_final.v
EQCHECK_FINAL_DIR = $(shell realpath -m $(BUILD))/eqcheck_final

.PHONY: eqcheck-final equivalence-final

eqcheck-final:
	@test -s $(EQCHECK_FINAL_NETLIST) || { echo "$@: FAIL: no netlist $(EQCHECK_FINAL_NETLIST)"; exit 1; }
	$(call eqcheck_run,$(EQCHECK_FINAL_NETLIST),,$(EQCHECK_FINAL_DIR))

equivalence-final: eqcheck-final
