# own checks of netlists and layouts; included by the top Makefile

BUILD ?= build
CHECKS_DIR ?= $(BUILD)/checks

.PHONY: slvt-share slvt-share-selftest scan-chains scan-shift

# threshold flavour of the standard cells

slvt-share:
	@test -n "$(NETLIST)" || { echo "slvt-share: give NETLIST=<Verilog netlist or DEF>"; exit 1; }
	python3 scripts/slvt_share.py $(NETLIST)

# a netlist over the limit must fail on its share, a DEF under it must pass
slvt-share-selftest:
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/slvt_share.py --design design.json tests/cases/slvt_share_under.def
	python3 scripts/slvt_share.py --design design.json tests/cases/slvt_share_over.v > $(CHECKS_DIR)/slvt_share_over.log; \
		status=$$?; cat $(CHECKS_DIR)/slvt_share_over.log; \
		test $$status -eq 1 && grep -q '^slvt share: FAIL: 60.0% of 5 standard cells' $(CHECKS_DIR)/slvt_share_over.log

# scan chains of the stitched layout
# the layout is read and never built here, and its chains are traced afresh on every run
# a DEF is written out as Verilog first, since the shift simulation reads a netlist

SCAN_LAYOUT ?= $(BUILD)/flow/results/asap7/maluku_l1d/base/3_5_place_dp.def
SCAN_DIR := $(CHECKS_DIR)/scan
SCAN_PLUSARGS := $(SCAN_DIR)/chains.args
SCAN_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
SCAN_LEFS := $(SCAN_LEF_DIR)/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(SCAN_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,fakeram_256x128 fakeram7_64x256 fakeregfile_64x64,$(SCAN_LEF_DIR)/$(macro).lef)

ifeq ($(suffix $(SCAN_LAYOUT)),.def)
SCAN_NETLIST := $(SCAN_DIR)/stitched.v
else
SCAN_NETLIST := $(SCAN_LAYOUT)
endif

scan-chains:
	@test -f $(SCAN_LAYOUT) || { echo "$@: FAIL: no layout $(SCAN_LAYOUT)"; exit 1; }
	@mkdir -p $(SCAN_DIR)
	rm -f $(SCAN_PLUSARGS)
ifeq ($(suffix $(SCAN_LAYOUT)),.def)
	rm -f $(SCAN_NETLIST)
	SCAN_LEFS="$(SCAN_LEFS)" SCAN_DEF=$(SCAN_LAYOUT) SCAN_VERILOG=$(SCAN_NETLIST) \
		openroad -no_init -no_splash -exit -threads 2 scripts/scan_netlist.tcl > $(SCAN_DIR)/netlist.log 2>&1 \
		|| { tail -n 20 $(SCAN_DIR)/netlist.log; exit 1; }
	test -s $(SCAN_NETLIST)
endif
	python3 scripts/scan_chains.py $(SCAN_NETLIST) --plusargs $(SCAN_PLUSARGS)

# the simulation command lies with the simulator's make include
scan-shift: scan-chains scripts/scan_shift_tb.sv xcheck-cells
	@test -n "$(XCHECK_SIM)" || { echo "$@: FAIL: no simulation command (tools/xcheck.mk is not included)"; exit 1; }
	$(call scan_shift_run,$(SCAN_NETLIST),$(SCAN_PLUSARGS))

# insertion delay of both clocks at each corner on the final layout, for balancing at the chip level
# The kit's libraries of a corner are the ones that the flow names for it.
CLOCK_INSERTION_DIR ?= $(CHECKS_DIR)/clock_insertion
CLOCK_INSERTION_CORNERS := ss tt ff
CLOCK_INSERTION_DEF ?= $(FLOW_RESULTS)/6_final.def
CLOCK_INSERTION_SPEF ?= $(FLOW_RESULTS)/6_final.spef
CLOCK_INSERTION_THREADS ?= 1
clock_insertion_variable = $(shell $(FLOW_MAKE) --no-print-directory print-$(1) 2>/dev/null | sed -n 's/^$(1): //p')
CLOCK_INSERTION_LIBS_ss = $(call clock_insertion_variable,SLOW_LIB_FILES)
CLOCK_INSERTION_LIBS_tt = $(call clock_insertion_variable,TC_NLDM_LIB_FILES) $(call clock_insertion_variable,ADDITIONAL_LIBS)
CLOCK_INSERTION_LIBS_ff = $(call clock_insertion_variable,FAST_LIB_FILES)

.PHONY: clock-insertion $(addprefix clock-insertion-,$(CLOCK_INSERTION_CORNERS))

clock-insertion: $(addprefix clock-insertion-,$(CLOCK_INSERTION_CORNERS))

$(addprefix clock-insertion-,$(CLOCK_INSERTION_CORNERS)): clock-insertion-%:
	@mkdir -p $(CLOCK_INSERTION_DIR)
	@rm -f $(CLOCK_INSERTION_DIR)/$*.rpt
	@CLOCK_CORNER=$* CLOCK_LEFS="$(PICTURE_LEFS)" CLOCK_LIBS="$(strip $(CLOCK_INSERTION_LIBS_$*))" \
		CLOCK_DEF=$(CLOCK_INSERTION_DEF) CLOCK_SPEF=$(CLOCK_INSERTION_SPEF) CLOCK_SDC=constraints/maluku_l1d.func.sdc \
		CLOCK_REPORT=$(CLOCK_INSERTION_DIR)/$*.rpt \
		openroad -no_init -no_splash -exit -threads $(CLOCK_INSERTION_THREADS) scripts/clock_insertion.tcl \
		> $(CLOCK_INSERTION_DIR)/$*.log 2>&1; \
		status=$$?; grep 'clock_insertion:' $(CLOCK_INSERTION_DIR)/$*.log; \
		test $$status -eq 0 || { echo "clock_insertion: $*: FAIL (exit $$status, see $(CLOCK_INSERTION_DIR)/$*.log)"; exit 1; }
	@test $$(grep -c '^derate .* maximum *[0-9.]*$$' $(CLOCK_INSERTION_DIR)/$*.rpt) -eq 4 \
		|| { echo "clock_insertion: $*: FAIL: report $(CLOCK_INSERTION_DIR)/$*.rpt missing or unreadable"; exit 1; }

# bad inputs
# Each case runs a check on an input that it must reject. A case passes only when the check exits non-zero and
# every line of the case's expect file (an extended regular expression) matches a whole line of its output.
# The clock tree case reads the placed layout; every other case reads small inputs from tests/cases only.

BAD_DIR ?= $(BUILD)/badcases
BAD_CASES := bad-slvt-share bad-clock-tree bad-clock-insertion bad-floorplan bad-floorplan-turned bad-floorplan-tall bad-settings \
	bad-settings-grade bad-spares bad-spares-used bad-scan-trace bad-scan-shift bad-reset-xcheck bad-ir-map bad-mutant-proof

.PHONY: check-bad-inputs $(BAD_CASES)

# case, log of the command, expect file, command, further logs to search
define expect_failure
	@mkdir -p $(dir $(2))
	@rm -f $(2) $(5)
	@test -s $(3) || { echo "$(1): FAIL: no expected messages in $(3)"; exit 1; }
	@$(4) > $(2) 2>&1; status=$$?; \
		if [ $$status -eq 0 ]; then echo "$(1): FAIL: the check passed its bad input (see $(2))"; exit 1; fi; \
		while IFS= read -r pattern; do \
			cat $(2) $(5) | grep -Eqx -- "$$pattern" \
				|| { echo "$(1): FAIL: exit $$status without a line '$$pattern' (see $(2) $(5))"; exit 1; }; \
		done < $(3); \
		echo "$(1): fails as it must (exit $$status): $$(cat $(2) $(5) | grep -Ex -m 1 -- "$$(head -n 1 $(3))")"
endef

bad-slvt-share:
	@mkdir -p $(BAD_DIR)/slvt_share
	@$(MAKE) --no-print-directory slvt-share-selftest CHECKS_DIR=$(BAD_DIR)/slvt_share > $(BAD_DIR)/slvt_share/selftest.log 2>&1 \
		|| { echo "$@: FAIL (see $(BAD_DIR)/slvt_share/selftest.log)"; exit 1; }
	@echo "$@: fails as it must: $$(grep -m 1 '^slvt share: FAIL' $(BAD_DIR)/slvt_share/slvt_share_over.log)"

# the placed layout has no clock tree
# The rule is called without its selftest's prerequisite, which would rebuild placement when its inputs change.
bad-clock-tree:
	@test -f $(FLOW_RESULTS)/3_5_place_dp.def || { echo "$@: FAIL: no placed layout $(FLOW_RESULTS)/3_5_place_dp.def"; exit 1; }
	$(call expect_failure,$@,$(BAD_DIR)/clock_tree/make.log,tests/cases/clock_tree_placed.expect,\
		$(MAKE) --no-print-directory clock-tree-on-placed CLOCK_TREE_DIR=$(BAD_DIR)/clock_tree,$(BAD_DIR)/clock_tree/placed.log)

# the final layout without its parasitics
bad-clock-insertion:
	$(call expect_failure,$@,$(BAD_DIR)/clock_insertion/make.log,tests/cases/clock_insertion_no_spef.expect,\
		$(MAKE) --no-print-directory clock-insertion-tt CLOCK_INSERTION_DIR=$(BAD_DIR)/clock_insertion \
		CLOCK_INSERTION_SPEF=$(BAD_DIR)/clock_insertion/absent.spef)

# one data way mirrored the wrong way
bad-floorplan:
	$(call expect_failure,$@,$(BAD_DIR)/floorplan/way_flipped.log,tests/cases/floorplan_way_flipped.expect,\
		python3 scripts/check_floorplan.py --config flow/config.mk tests/cases/floorplan_way_flipped.rpt)

# the same report with the way put right and the tag macro turned a quarter turn
BAD_TURNED_DIR := $(BAD_DIR)/floorplan_turned

bad-floorplan-turned:
	@mkdir -p $(BAD_TURNED_DIR)
	@sed -E -e 's/^(macro g_way\\\[2\\\]\S* fakeram_256x128) MX /\1 R180 /' -e 's/^(macro u_tag\.u_macro fakeram7_64x256) R0 /\1 R90 /' \
		tests/cases/floorplan_way_flipped.rpt > $(BAD_TURNED_DIR)/floorplan.rpt
	@grep -q '^macro u_tag\.u_macro fakeram7_64x256 R90 ' $(BAD_TURNED_DIR)/floorplan.rpt \
		&& ! grep -q ' fakeram_256x128 MX LOCKED 55\.512 ' $(BAD_TURNED_DIR)/floorplan.rpt \
		|| { echo "$@: FAIL: the report was not changed"; exit 1; }
	$(call expect_failure,$@,$(BAD_TURNED_DIR)/turned.log,tests/cases/floorplan_macro_turned.expect,\
		python3 scripts/check_floorplan.py --config flow/config.mk $(BAD_TURNED_DIR)/floorplan.rpt)

# the tall slot's split rows with a way mirrored, a lane and a tag macro out of place, a register file in the
# west strip and near the north edge, and the bus port's clock below a macro of the south row
# The rows are named on the command line, since the settings let the environment choose them.
BAD_TALL_DIR := $(BAD_DIR)/floorplan_tall

bad-floorplan-tall:
	@mkdir -p $(BAD_TALL_DIR)
	@sed -E -f tests/cases/floorplan_tall_broken.sed tests/cases/floorplan_tall.rpt > $(BAD_TALL_DIR)/floorplan.rpt
	@test $$(diff tests/cases/floorplan_tall.rpt $(BAD_TALL_DIR)/floorplan.rpt | grep -c '^<') -eq 5 \
		|| { echo "$@: FAIL: the report was not changed in five lines"; exit 1; }
	$(call expect_failure,$@,$(BAD_TALL_DIR)/tall.log,tests/cases/floorplan_tall_broken.expect,\
		FLOORPLAN_ROWS=split python3 scripts/check_floorplan.py --config flow/config_tall.mk $(BAD_TALL_DIR)/floorplan.rpt)

# the same report with the way put right, and the flow's settings with signal routing up to M8
# The settings are a copy outside the flow's folder, so the check is told where the flow's scripts lie.
BAD_SETTINGS_DIR := $(BAD_DIR)/settings

bad-settings:
	@mkdir -p $(BAD_SETTINGS_DIR)
	@sed -E 's/^(export MAX_ROUTING_LAYER *= *)M7$$/\1M8/' flow/config.mk > $(BAD_SETTINGS_DIR)/config.mk
	@sed -E 's/^(macro g_way\\\[2\\\]\S* fakeram_256x128) MX /\1 R180 /' tests/cases/floorplan_way_flipped.rpt \
		> $(BAD_SETTINGS_DIR)/floorplan.rpt
	@grep -q '^export MAX_ROUTING_LAYER = M8$$' $(BAD_SETTINGS_DIR)/config.mk \
		&& ! grep -q ' fakeram_256x128 MX LOCKED 55\.512 ' $(BAD_SETTINGS_DIR)/floorplan.rpt \
		|| { echo "$@: FAIL: the settings or the report were not changed"; exit 1; }
	$(call expect_failure,$@,$(BAD_SETTINGS_DIR)/settings.log,tests/cases/floorplan_routing_m8.expect,\
		python3 scripts/check_floorplan.py --config $(BAD_SETTINGS_DIR)/config.mk --flow-dir flow $(BAD_SETTINGS_DIR)/floorplan.rpt)

# a grade's settings that include the base's and override its top routing layer, against the base's report with
# the way put right
bad-settings-grade:
	@mkdir -p $(BAD_SETTINGS_DIR)/grade
	@cp flow/config.mk $(BAD_SETTINGS_DIR)/grade/config.mk
	@printf 'include $$(dir $$(lastword $$(MAKEFILE_LIST)))config.mk\nexport MAX_ROUTING_LAYER = M8\n' \
		> $(BAD_SETTINGS_DIR)/grade/config_grade.mk
	@sed -E 's/^(macro g_way\\\[2\\\]\S* fakeram_256x128) MX /\1 R180 /' tests/cases/floorplan_way_flipped.rpt \
		> $(BAD_SETTINGS_DIR)/grade/floorplan.rpt
	@! grep -q 'MAX_ROUTING_LAYER = M8' $(BAD_SETTINGS_DIR)/grade/config.mk \
		|| { echo "$@: FAIL: the base's settings were changed"; exit 1; }
	$(call expect_failure,$@,$(BAD_SETTINGS_DIR)/grade/settings.log,tests/cases/floorplan_routing_m8.expect,\
		python3 scripts/check_floorplan.py --config $(BAD_SETTINGS_DIR)/grade/config_grade.mk --flow-dir flow \
		$(BAD_SETTINGS_DIR)/grade/floorplan.rpt)

# the same report with the way put right, one spare taken out, one left unplaced and one input moved onto a
# functional net
BAD_SPARES_DIR := $(BAD_DIR)/spares

bad-spares:
	@mkdir -p $(BAD_SPARES_DIR)
	@sed -E -e 's/^(macro g_way\\\[2\\\]\S* fakeram_256x128) MX /\1 R180 /' -f tests/cases/floorplan_spares_broken.sed \
		tests/cases/floorplan_way_flipped.rpt > $(BAD_SPARES_DIR)/floorplan.rpt
	@! grep -q '^spare spare_c07_nand2_2 ' $(BAD_SPARES_DIR)/floorplan.rpt \
		&& grep -q '^spare spare_c12_sdfh_1 [^ ]* UNPLACED ' $(BAD_SPARES_DIR)/floorplan.rpt \
		&& grep -q '^spare spare_lookup_aoi21_1 .* in:A1:_008886_:' $(BAD_SPARES_DIR)/floorplan.rpt \
		&& ! grep -q ' fakeram_256x128 MX LOCKED 55\.512 ' $(BAD_SPARES_DIR)/floorplan.rpt \
		|| { echo "$@: FAIL: the report was not changed"; exit 1; }
	$(call expect_failure,$@,$(BAD_SPARES_DIR)/spares.log,tests/cases/floorplan_spares_broken.expect,\
		python3 scripts/check_floorplan.py --config flow/config.mk $(BAD_SPARES_DIR)/floorplan.rpt)

# the same report with the way put right and the spares of an ECO: of the three listed as used, one is connected
# as listed, one keeps its input on the tie net and one is still tied and open, and one spare that is not listed
# drives a net
BAD_USED_DIR := $(BAD_DIR)/spares_used

bad-spares-used:
	@mkdir -p $(BAD_USED_DIR)
	@sed -E -e 's/^(macro g_way\\\[2\\\]\S* fakeram_256x128) MX /\1 R180 /' -f tests/cases/floorplan_spares_used.sed \
		tests/cases/floorplan_way_flipped.rpt > $(BAD_USED_DIR)/floorplan.rpt
	@grep -q '^spare spare_version_ao222_1 .* in:A1:_010487_:' $(BAD_USED_DIR)/floorplan.rpt \
		&& grep -q '^spare_output spare_c00_inv_1 Y - 0$$' $(BAD_USED_DIR)/floorplan.rpt \
		&& ! grep -q ' fakeram_256x128 MX LOCKED 55\.512 ' $(BAD_USED_DIR)/floorplan.rpt \
		|| { echo "$@: FAIL: the report was not changed"; exit 1; }
	$(call expect_failure,$@,$(BAD_USED_DIR)/spares.log,tests/cases/floorplan_spares_used.expect,\
		python3 scripts/check_floorplan.py --config flow/config.mk --spares-used tests/cases/floorplan_spares_used.txt \
		$(BAD_USED_DIR)/floorplan.rpt)

# chain 5 cut after its first flip-flop, and the scan enable of chain 3 put right
BAD_TRACE_DIR := $(BAD_DIR)/scan_trace

bad-scan-trace:
	@mkdir -p $(BAD_TRACE_DIR)
	@sed -e 's/\.SI(chain5_q0)/.SI(tie_low)/' -e 's/\.SE(tie_low)/.SE(scan_en)/' tests/cases/scan_enable_tied.v \
		> $(BAD_TRACE_DIR)/chain_broken.v
	@grep -q 'SI(tie_low)' $(BAD_TRACE_DIR)/chain_broken.v && ! grep -q 'SE(tie_low)' $(BAD_TRACE_DIR)/chain_broken.v \
		|| { echo "$@: FAIL: the netlist was not changed"; exit 1; }
	$(call expect_failure,$@,$(BAD_TRACE_DIR)/make.log,tests/cases/scan_chain_broken.expect,\
		$(MAKE) --no-print-directory scan-chains SCAN_LAYOUT=$(BAD_TRACE_DIR)/chain_broken.v CHECKS_DIR=$(BAD_TRACE_DIR))

# the chains trace whole, but one flip-flop of chain 3 never shifts
BAD_SHIFT_DIR := $(BAD_DIR)/scan_shift

bad-scan-shift:
	$(call expect_failure,$@,$(BAD_SHIFT_DIR)/make.log,tests/cases/scan_enable_tied.expect,\
		$(MAKE) --no-print-directory scan-shift SCAN_LAYOUT=tests/cases/scan_enable_tied.v \
		CHECKS_DIR=$(BAD_SHIFT_DIR) XCHECK_DIR=$(BAD_SHIFT_DIR),$(BAD_SHIFT_DIR)/scan/scan_shift.log)

# a stand-in for the block whose miss flag has no reset
BAD_RESET_DIR := $(BAD_DIR)/reset_xcheck

bad-reset-xcheck:
	$(call expect_failure,$@,$(BAD_RESET_DIR)/make.log,tests/cases/reset_xcheck_unreset.expect,\
		$(MAKE) --no-print-directory reset-xcheck RTL_FILES=tests/cases/reset_xcheck_unreset.sv \
		XCHECK_DIR=$(BAD_RESET_DIR),$(BAD_RESET_DIR)/reset_xcheck_rtl.log)

# the proof of mutant 97 run on another reset value of the lookup unit, one that the response port shows
BAD_PROOF_DIR := $(BAD_DIR)/mutant_proof

bad-mutant-proof:
	$(call expect_failure,$@,$(BAD_PROOF_DIR)/make.log,tests/cases/mutant_proof_visible.expect,\
		$(MAKE) --no-print-directory mutant-proof-97 PROOF_EDIT=tests/cases/mutant_proof_visible.sed \
		FORMAL_DIR=$(BAD_PROOF_DIR))

# every case in turn, one line each
check-bad-inputs:
	@mkdir -p $(BAD_DIR)
	@failed=0; \
		for case in $(BAD_CASES); do \
			$(MAKE) --no-print-directory $$case > $(BAD_DIR)/$$case.log 2>&1 || failed=$$((failed + 1)); \
			grep "^$$case: " $(BAD_DIR)/$$case.log | tail -n 1 | grep . || echo "$$case: FAIL: no verdict (see $(BAD_DIR)/$$case.log)"; \
		done; \
		echo "$@: $(words $(BAD_CASES)) cases, $$failed not rejected as they must be"; \
		test $$failed -eq 0
