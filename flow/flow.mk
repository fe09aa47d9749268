BUILD ?= build

# a grade's settings file includes the base's, and it and the grade's hooks are inputs of every stage
FLOW_CONFIG ?= $(CURDIR)/flow/config.mk
FLOW_CONFIG_INPUTS := $(FLOW_GRADE_INPUTS)
FLOW_WORK := $(abspath $(BUILD))/flow
FLOW_NETLIST ?= $(BUILD)/synth/maluku_l1d.synth.v
FLOW_CORES ?= 6
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/maluku_l1d/base
FLOW_REPORTS := $(FLOW_WORK)/reports/asap7/maluku_l1d/base
FLOW_LOGS := $(FLOW_WORK)/logs/asap7/maluku_l1d/base
PLACE_PICTURE ?= runs/maluku_l1d.place.png

# the platform overwrites its own list, so the list is given on the command line
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDFL* DFFHQx4* ICG*

# The stages read the constraints, which take the core clock's period from the environment, so it is passed on
# to every stage and stops the flow when it is missing.
ifeq ($(strip $(CORE_FUNC_PERIOD_PS)),)
$(error CORE_FUNC_PERIOD_PS is not set: the top Makefile takes it from the sign-off configuration)
endif

FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) \
	WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_CORES) SYNTH_NETLIST_FILES=$(abspath $(FLOW_NETLIST)) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)' CORE_FUNC_PERIOD_PS=$(CORE_FUNC_PERIOD_PS) $(FLOW_TOOL_SETTINGS)

PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef
PICTURE_LEFS := $(PLATFORM_LEF)/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(PLATFORM_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,fakeram_256x128 fakeram7_64x256 fakeregfile_64x64,$(PLATFORM_LEF)/$(macro).lef)

# content stamps
# A stage is redone when the content of its inputs changes, not their dates, since a checkout dates every file
# anew while the build folder is kept. Each stamp lists the sha256 of the stage's input files and of its
# settings, and is rewritten only when that list changes; the stage's result depends on the stamp.
STAMP_DIR := $(BUILD)/stamps

define content_stamp
	@mkdir -p $(dir $(1))
	@set -o pipefail; { sha256sum $(2) && echo '$(strip $(3))' | sha256sum | sed 's/ -$$/  settings/'; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; \
	elif [ -f $(1) ]; then echo "$(notdir $(1)): inputs changed"; diff $(1) $(1).new | sed -n 's/^> [0-9a-f]* */  /p'; mv $(1).new $(1); \
	else echo "$(notdir $(1)): written"; mv $(1).new $(1); fi
endef

FORCE:

FLOORPLAN_STAMP := $(STAMP_DIR)/floorplan.sha256
FLOORPLAN_INPUTS := flow/config.mk $(FLOW_CONFIG_INPUTS) flow/pins.tcl flow/scan_swap.tcl flow/netlist_trace.tcl flow/macros.tcl \
	flow/macros_wide.tcl flow/macros_tall.tcl flow/floorplan_tall.tcl flow/pdn.tcl \
	flow/grid_check.tcl flow/layer_rc.tcl flow/write_def.tcl $(wildcard constraints/*.sdc) /opt/signoff/sdc.tcl
# a trial may choose the row arrangement of the tall slot on the command line
FLOORPLAN_SETTINGS = $(FLOW_HOME) $(FLOW_DONT_USE) $(FLOW_TOOL_SETTINGS) $(FLOW_TOOL_VERSION) $(CORE_FUNC_PERIOD_PS) $(FLOORPLAN_ROWS)

PLACE_STAMP := $(STAMP_DIR)/place.sha256
PLACE_INPUTS := flow/config.mk $(FLOW_CONFIG_INPUTS) flow/scan_stitch.tcl flow/spares.tcl flow/netlist_trace.tcl flow/place_report.tcl \
	flow/grid_check.tcl flow/layer_rc.tcl flow/write_def.tcl flow/write_netlist.tcl flow/place_repair.tcl flow/port_buffers.tcl
PLACE_SETTINGS = $(FLOW_HOME) $(FLOW_DONT_USE) $(FLOW_TOOL_SETTINGS) $(FLOW_TOOL_VERSION) $(CORE_FUNC_PERIOD_PS)

PICTURE_STAMP := $(STAMP_DIR)/picture.sha256
PICTURE_INPUTS := flow/picture.tcl $(PICTURE_LEFS)

# the netlist is part of the floorplan's content, so a synthesis that gives the same netlist redoes nothing
$(FLOORPLAN_STAMP): $(FLOW_NETLIST) FORCE
	$(call content_stamp,$@,$(FLOW_NETLIST) $(FLOORPLAN_INPUTS),$(FLOORPLAN_SETTINGS))

$(PLACE_STAMP): FORCE
	$(call content_stamp,$@,$(PLACE_INPUTS),$(PLACE_SETTINGS))

$(PICTURE_STAMP): FORCE
	$(call content_stamp,$@,$(PICTURE_INPUTS),)

# a DEF beside each stage's database
define write_stage_defs
	for stage in $(1); do \
		STAGE_ODB=$(FLOW_RESULTS)/$$stage.odb STAGE_DEF=$(FLOW_RESULTS)/$$stage.def \
			$(OPENROAD_EXE) -no_init -no_splash -exit flow/write_def.tcl > $(FLOW_WORK)/write_def.log 2>&1 || exit 1; \
	done
endef

.PHONY: floorplan place check-floorplan check-constraints signoff-early-place ci-flow

floorplan: $(FLOW_RESULTS)/2_floorplan.odb

place: $(FLOW_RESULTS)/3_place.odb $(FLOW_RESULTS)/3_place.v $(PLACE_PICTURE)

check-floorplan: $(FLOW_RESULTS)/3_place.odb
	python3 scripts/check_floorplan.py --config $(FLOW_CONFIG) $(FLOW_REPORTS)/3_place_floorplan.rpt

# the synthesized netlist enters the flow as its synthesis result, with the functional constraints
$(FLOW_RESULTS)/2_floorplan.odb: $(FLOORPLAN_STAMP)
	mkdir -p $(FLOW_RESULTS)
	cp $(FLOW_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	echo "source $(CURDIR)/constraints/maluku_l1d.func.sdc" > $(FLOW_RESULTS)/1_2_yosys.sdc
	$(FLOW_MAKE) do-1_synth do-floorplan
	$(call write_stage_defs,2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn)

# the placed netlist is written by the tool that wrote the database
$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/2_floorplan.odb $(PLACE_STAMP)
	rm -f $(FLOW_RESULTS)/3_place.v
	$(FLOW_MAKE) do-place
	$(call write_stage_defs,3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp)
	STAGE_ODB=$(FLOW_RESULTS)/3_place.odb STAGE_VERILOG=$(FLOW_RESULTS)/3_place.v \
		$(OPENROAD_EXE) -no_init -no_splash -exit flow/write_netlist.tcl > $(FLOW_WORK)/write_netlist.log 2>&1

$(FLOW_RESULTS)/3_place.v: $(FLOW_RESULTS)/3_place.odb
	test -s $@

$(PLACE_PICTURE): $(FLOW_RESULTS)/3_place.odb $(PICTURE_STAMP)
	mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_DEF=$(FLOW_RESULTS)/3_5_place_dp.def \
		PICTURE_FILE=$(abspath $@) openroad -no_init -no_splash -exit flow/picture.tcl > $(FLOW_WORK)/picture.log 2>&1

# every object that the constraints name is found in the netlist
# The stages only warn about a name that matches nothing, so their logs are searched on every call.
check-constraints: $(FLOW_RESULTS)/3_place.odb
	@for log in $(FLOW_LOGS)/2_1_floorplan.log $(FLOW_LOGS)/3_5_place_dp.log; do \
		test -s $$log || { echo "$@: FAIL: no log $$log"; exit 1; }; \
	done
	@if grep -E '$(FLOW_UNMATCHED_CONSTRAINT)' $(FLOW_LOGS)/[23]_*.log; then \
		echo "$@: FAIL: constraints name objects that are not in the design"; exit 1; \
	fi
	@echo "$@: every object named by the constraints is in the design"

# sign-off's early checks on the placed layout; they pass at best partly, since slack and routing come later
SIGNOFF_EARLY_DIR := $(BUILD)/signoff/early

signoff-early-place: $(FLOW_RESULTS)/3_place.odb
	@mkdir -p $(SIGNOFF_EARLY_DIR)
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_5_place_dp.def --out $(SIGNOFF_EARLY_DIR) \
		> $(BUILD)/signoff/early.log 2>&1; status=$$?; tail -n 25 $(BUILD)/signoff/early.log; \
		test $$status -eq 0 && grep -q 'SIGNOFF PARTIAL' $(BUILD)/signoff/early.log \
		|| { echo "$@: FAIL (exit $$status, see $(BUILD)/signoff/early.log)"; exit 1; }

# the flow part of the checks on every landing
# Placement stops on an unconstrained endpoint, an illegal macro or cell, or a supply shape off the grid;
# the steps below add names that match nothing, equivalence, the floorplan targets and sign-off's early checks.
ci-flow: synth floorplan place check-constraints equivalence-place check-floorplan signoff-early-place

# stages after placement: clock tree, routing, the routed repair, the final report and the GDS
CTS_STAMP := $(STAMP_DIR)/cts.sha256
CTS_INPUTS := flow/config.mk $(FLOW_CONFIG_INPUTS) flow/cts_trunk.tcl flow/cts_repair.tcl flow/port_buffers.tcl flow/layer_rc.tcl flow/write_def.tcl \
	$(wildcard constraints/*.sdc)
ROUTE_STAMP := $(STAMP_DIR)/route.sha256
ROUTE_INPUTS := flow/config.mk $(FLOW_CONFIG_INPUTS) flow/route_report.tcl flow/layer_rc.tcl flow/write_def.tcl
ECO_STAMP := $(STAMP_DIR)/eco.sha256
ECO_INPUTS := flow/config.mk $(FLOW_CONFIG_INPUTS) flow/eco.tcl flow/layer_rc.tcl flow/write_def.tcl $(wildcard constraints/*.sdc)
LATE_SETTINGS = $(FLOW_HOME) $(FLOW_DONT_USE) $(FLOW_TOOL_SETTINGS) $(FLOW_TOOL_VERSION) $(CORE_FUNC_PERIOD_PS)
ROUTE_PICTURE ?= runs/maluku_l1d.route.png

$(CTS_STAMP): FORCE
	$(call content_stamp,$@,$(CTS_INPUTS),$(LATE_SETTINGS))

$(ROUTE_STAMP): FORCE
	$(call content_stamp,$@,$(ROUTE_INPUTS),$(LATE_SETTINGS))

$(ECO_STAMP): FORCE
	$(call content_stamp,$@,$(ECO_INPUTS),$(LATE_SETTINGS))

.PHONY: cts route eco final gds check-clock-tree check-clock-tree-cts check-clock-tree-selftest check-route

cts: $(FLOW_RESULTS)/4_cts.odb

route: $(FLOW_RESULTS)/5_route.odb check-route

eco: $(FLOW_RESULTS)/6_1_fill.odb

final: $(FLOW_RESULTS)/6_final.def check-route check-clock-tree

gds: $(FLOW_RESULTS)/6_final.gds $(ROUTE_PICTURE)

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(CTS_STAMP)
	$(FLOW_MAKE) do-cts
	$(call write_stage_defs,4_1_cts)

# global routing, detailed routing with antenna repair, and filler cells
$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/4_cts.odb $(ROUTE_STAMP)
	$(FLOW_MAKE) do-route
	$(call write_stage_defs,5_1_grt 5_2_route 5_3_fillcell)

# the routed repair runs as the hook of the stage that hands the final report its database
$(FLOW_RESULTS)/6_1_fill.odb: $(FLOW_RESULTS)/5_route.odb $(ECO_STAMP)
	$(FLOW_MAKE) do-6_1_fill do-6_1_fill.sdc
	$(call write_stage_defs,6_1_fill)
	cat $(FLOW_REPORTS)/6_eco.rpt

$(FLOW_RESULTS)/6_final.def: $(FLOW_RESULTS)/6_1_fill.odb
	$(FLOW_MAKE) do-6_final.sdc do-6_report
	test -s $@

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.def
	$(FLOW_MAKE) do-gds
	test -s $@

$(ROUTE_PICTURE): $(FLOW_RESULTS)/6_final.def $(PICTURE_STAMP)
	mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_DEF=$(FLOW_RESULTS)/6_final.def PICTURE_WIDTH=800 \
		PICTURE_FILE=$(FLOW_WORK)/route_picture.png openroad -no_init -no_splash -exit flow/picture.tcl > $(FLOW_WORK)/route_picture.log 2>&1
	convert $(FLOW_WORK)/route_picture.png -colors 64 PNG8:$@

# global routing ends with no gcell edge short of tracks, and detailed routing with no violation
# The router's messages are read by the patterns in the tool's make include.
check-route: $(FLOW_RESULTS)/5_route.odb
	@test -s $(FLOW_LOGS)/5_1_grt.log || { echo "$@: FAIL: no global routing log"; exit 1; }
	@test -s $(FLOW_REPORTS)/congestion.rpt || { echo "$@: FAIL: no congestion map"; exit 1; }
	@test -f $(FLOW_REPORTS)/5_route_drc.rpt || { echo "$@: FAIL: no detailed routing report"; exit 1; }
	@short=$$($(FLOW_GRT_SHORT_EDGES) $(FLOW_LOGS)/5_1_grt.log | tail -n 1); \
		reserve=$$($(FLOW_GRT_RESERVE_EDGES) $(FLOW_LOGS)/5_1_grt.log | tail -n 1); \
		hotspots=$$(grep -c '^violation type' $(FLOW_REPORTS)/congestion.rpt); \
		markers=$$(grep -c . $(FLOW_REPORTS)/5_route_drc.rpt); \
		test -n "$$short" -a -n "$$reserve" || { echo "$@: FAIL: no overflow figures in $(FLOW_LOGS)/5_1_grt.log"; exit 1; }; \
		echo "$@: global routing: $$short gcell edges short of tracks, $$reserve over the router's reserve ($$hotspots in the congestion map)"; \
		echo "$@: detailed routing: $$markers lines in $(FLOW_REPORTS)/5_route_drc.rpt"; \
		test "$$short" -eq 0 -a "$$markers" -eq 0 || { echo "$@: FAIL"; exit 1; }

# core_clk skew and insertion delay at the slow corner
CLOCK_TREE_DIR := $(BUILD)/checks/clock_tree
CLOCK_TREE_LIBS = $(shell $(FLOW_MAKE) --no-print-directory print-SLOW_LIB_FILES 2>/dev/null | sed -n 's/^SLOW_LIB_FILES: //p')
CLOCK_MAX_SKEW_PS := 80
CLOCK_MAX_INSERTION_PS := 350

# layout, parasitics (empty for placement estimates), report
define clock_tree_run
	@mkdir -p $(CLOCK_TREE_DIR)
	CLOCK_LEFS="$(PICTURE_LEFS)" CLOCK_LIBS="$(CLOCK_TREE_LIBS)" CLOCK_DEF=$(1) CLOCK_SPEF=$(2) \
		CLOCK_SDC=constraints/maluku_l1d.func.sdc CLOCK_REPORT=$(3) \
		CLOCK_MAX_SKEW_PS=$(CLOCK_MAX_SKEW_PS) CLOCK_MAX_INSERTION_PS=$(CLOCK_MAX_INSERTION_PS) \
		openroad -no_init -no_splash -exit -threads 4 scripts/clock_tree.tcl > $(3:.rpt=.log) 2>&1; \
		status=$$?; grep '^clock_tree:' $(3:.rpt=.log); \
		test $$status -eq 0 || { echo "clock_tree: FAIL (exit $$status, see $(3:.rpt=.log))"; exit 1; }
	@grep -q '^skew_ps [0-9.]* ' $(3) && grep -q '^insertion_ps [0-9.]* ' $(3) && grep -q '^result PASS' $(3) \
		|| { echo "clock_tree: FAIL: report $(3) missing or unreadable"; exit 1; }
endef

# on placement estimates, which price the whole tree on M5 and read higher than the extracted tree
check-clock-tree-cts: $(FLOW_RESULTS)/4_cts.odb
	$(call clock_tree_run,$(FLOW_RESULTS)/4_1_cts.def,,$(CLOCK_TREE_DIR)/cts.rpt)

check-clock-tree: $(FLOW_RESULTS)/6_final.def
	$(call clock_tree_run,$(FLOW_RESULTS)/6_final.def,$(FLOW_RESULTS)/6_final.spef,$(CLOCK_TREE_DIR)/final.rpt)

# the placed layout has no tree, so the check must fail on it
check-clock-tree-selftest: $(FLOW_RESULTS)/3_place.odb
	@mkdir -p $(CLOCK_TREE_DIR)
	@if $(MAKE) --no-print-directory clock-tree-on-placed > $(CLOCK_TREE_DIR)/selftest.log 2>&1; then \
		cat $(CLOCK_TREE_DIR)/selftest.log; echo "$@: FAIL: the check passed a layout without a tree"; exit 1; \
	else grep '^clock_tree:' $(CLOCK_TREE_DIR)/selftest.log; echo "$@: the check fails on the placed layout, as it must"; fi

.PHONY: clock-tree-on-placed
clock-tree-on-placed:
	$(call clock_tree_run,$(FLOW_RESULTS)/3_5_place_dp.def,,$(CLOCK_TREE_DIR)/placed.rpt)
