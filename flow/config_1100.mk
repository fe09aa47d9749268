# the 1.1 GHz grade: the floorplan, grid, pins, spares and stages of release 1.1, with the settings below
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# repair hooks
# The grade's hooks read the router's settings for the grade, then run the base's steps. The placed repair may
# rebuild cones of logic, which the base's keeps (record in runs/grade_closure.rst).
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair_1100.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair_1100.tcl
export POST_DENSITY_FILL_TCL = $(FLOW_DIR)/eco_1100.tcl
