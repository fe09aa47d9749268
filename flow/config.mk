export DESIGN_NAME = maluku_l1d
export DESIGN_NICKNAME = maluku_l1d
export PLATFORM = asap7

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
REPOSITORY_DIR := $(abspath $(FLOW_DIR)/..)

# netlist and constraints
export SYNTH_NETLIST_FILES ?= $(REPOSITORY_DIR)/build/synth/maluku_l1d.synth.v
export SDC_FILE = $(REPOSITORY_DIR)/constraints/maluku_l1d.func.sdc

# libraries: slow corner for setup, fast corner for hold
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast

MACRO_NAMES = fakeram_256x128 fakeram7_64x256 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# wire values, with the top power layers added
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl

# outline
# The core is 1.2 times as wide as it is tall, and the cells after the scan swap
# plus 13,728 um2 of macros fill 53% of it. The frozen RTL measures 7,180 um2 of
# cells after the swap: (7,180 + 13,728) / 0.53 = 39,450 um2, or 4,032 sites by
# 672 rows (217.728 x 181.44 um, 52.9%). The die adds 1.08 um on each side.
export DIE_AREA = 0 0 219.888 183.6
export CORE_AREA = 1.08 1.08 218.808 182.52

# floorplan
# The floorplan scripts hold one description for each slot: release 1.1's, 1.2 times as wide as tall, with one
# row of data macros along the north edge.
export FLOORPLAN_SLOT = wide
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/grid_check.tcl

# routing layers: signals on M2 to M7, M8 and M9 carry power only
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.50
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
# spare cells for metal-only ECOs, added after the chains are stitched so that they stay out of them
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/spares.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl

# clock tree
# A trunk of two LVT buffers runs from the clock pin to the centre of the south band, and the
# trees below it are built with the macro clock pins off the net. The pins are hung on the
# register tree and the repair runs in the hook after the tree, once the constraints are read
# against it.
export PRE_CTS_TCL = $(FLOW_DIR)/cts_trunk.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# The repair after the tree aims 60 ps above zero at SS, so that the routed hold repair, which puts
# hold cells on port paths that are also setup paths, cannot take the setup margin away
# (record in runs/release_1_1.rst).
export SETUP_SLACK_MARGIN = 60
export HOLD_SLACK_MARGIN = 15

# routing
# Antennas are checked and repaired after detailed routing, and the rows are filled once the
# wires stand.
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_report.tcl

# timing repair on the routed layout, as the hook of the stage that feeds the final report
export POST_DENSITY_FILL_TCL = $(FLOW_DIR)/eco.tcl

# the memories and register files have no layout of their own
export GDS_ALLOW_EMPTY = fake.*
