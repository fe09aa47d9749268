# placement and routing of the layout flow
export OPENROAD_EXE = /usr/local/bin/laypnr

# a new build of the tool redoes the layout stages
FLOW_TOOL_VERSION = $(shell $(OPENROAD_EXE) --version)

# settings of the tool's own, given to the flow's make
# The tree builder spends skew on data paths unless a limit bounds it; 50 ps leaves room under the
# 80 ps target for the macro clock pins, which are hung on the tree after it is built. Leaves aimed
# at the libraries' own slew of 37.5 ps drive about 26 registers, and the tree then took seven levels;
# at 55 ps (sign-off's bar is 60 ps at the typical corner) most paths take six, which saves about
# 27 ps of insertion delay at the slow corner.
FLOW_TOOL_SETTINGS := CTS_ARGS='-max_skew 50 -max_slew 55'

# the 1.1 GHz grade's repair hooks read the router's own settings of the grade from a file
ifeq ($(GRADE),1100)
FLOW_TOOL_SETTINGS += FLOW_REPAIR_SETTINGS=$(CURDIR)/tools/pnr_repair_1100.tcl
endif

# the router's timer settings for writing the hand-off timing models
HANDOFF_MODEL_SETTINGS := tools/handoff_model.tcl

# the stages' warnings for a name in the constraints that matches nothing, and for an exception left empty by one
FLOW_UNMATCHED_CONSTRAINT := \[WARNING STA-(0349|0351|0354|0361|0363|0366|0471)\]

# the global router's overflow: edges short of tracks, and edges over its own reserve of capacity
FLOW_GRT_SHORT_EDGES := sed -n 's/.*GRT-9038\] Overflow: .* \([0-9][0-9]*\) edges short of tracks.*/\1/p'
FLOW_GRT_RESERVE_EDGES := sed -n 's/.*GRT-9010\] \([0-9][0-9]*\) gcell edges exceed the adjusted capacity.*/\1/p'
