# the 1.1 GHz grade: the block's RTL laid out anew at the grade's core clock period
# The grade is built by this Makefile in a folder of its own, with its configuration, design description and
# settings, so that no result of the 1.0 GHz block moves.
GRADE_CONFIG := signoff/maluku_l1d_1100.toml
GRADE_BUILD := $(BUILD)/grade1100
GRADE_DESIGN := $(GRADE_BUILD)/design.json
GRADE_FLOW_CONFIG := $(CURDIR)/flow/config_1100.mk
GRADE_PICTURES := PLACE_PICTURE=runs/maluku_l1d_1100.place.png ROUTE_PICTURE=runs/maluku_l1d_1100.route.png

GRADE_FLOW_INPUTS := flow/config_1100.mk flow/place_repair_1100.tcl flow/cts_repair_1100.tcl flow/eco_1100.tcl \
	tools/pnr_repair_1100.tcl

GRADE_MAKE = FLOW_GRADE_INPUTS='$(GRADE_FLOW_INPUTS)' $(MAKE) --no-print-directory BUILD=$(GRADE_BUILD) SIGNOFF_CONFIG=$(GRADE_CONFIG) DESIGN_JSON=$(GRADE_DESIGN) \
	FLOW_CONFIG=$(GRADE_FLOW_CONFIG) GRADE=1100 $(GRADE_PICTURES)

.PHONY: grade-source signoff-ci-grade grade-layout signoff-grade

# the block's RTL and bench, unpatched, from a copy of the design description with the grade's core period
grade-source:
	python3 scripts/grade_design.py --config $(GRADE_CONFIG) design.json $(GRADE_DESIGN)

# the locked bench on the grade's RTL at the grade's period, on every landing
signoff-ci-grade: macro-views grade-source
	signoff run $(GRADE_CONFIG) --only lock,design,bench -j $(THREADS) --out $(GRADE_BUILD)/signoff/ci

# synthesis to GDS
grade-layout: grade-source
	$(GRADE_MAKE) synth final gds

# the whole sign-off of the grade, the proof of its routed netlist against the block's RTL, and the own checks
signoff-grade: macro-views grade-layout
	$(GRADE_MAKE) signoff-base equivalence-final

# any other target of this Makefile, on the grade (make grade-place, make grade-check-clock-tree)
grade-%: grade-source
	$(GRADE_MAKE) $*
