# the tall-slot derivative: the block's RTL at 1.0 GHz in a slot 1.2 times as tall as wide
# The derivative is built by this Makefile in a folder of its own, with its configuration, design description and
# settings, so that no result of the other configurations moves.
TALL_CONFIG := signoff/maluku_l1d_tall.toml
TALL_BUILD := $(BUILD)/tall
TALL_DESIGN := $(TALL_BUILD)/design.json
TALL_FLOW_CONFIG := $(CURDIR)/flow/config_tall.mk
TALL_PICTURES ?= PLACE_PICTURE=runs/maluku_l1d_tall.place.png ROUTE_PICTURE=runs/maluku_l1d_tall.route.png

TALL_FLOW_INPUTS := flow/config_tall.mk

TALL_MAKE = FLOW_GRADE_INPUTS='$(TALL_FLOW_INPUTS)' $(MAKE) --no-print-directory BUILD=$(TALL_BUILD) \
	SIGNOFF_CONFIG=$(TALL_CONFIG) DESIGN_JSON=$(TALL_DESIGN) FLOW_CONFIG=$(TALL_FLOW_CONFIG) $(TALL_PICTURES)

.PHONY: tall-source signoff-ci-tall ci-flow-tall tall-layout signoff-tall

# the block's RTL and bench, unpatched, from a copy of the design description with the derivative's core period
tall-source:
	python3 scripts/grade_design.py --config $(TALL_CONFIG) design.json $(TALL_DESIGN)

# the lock and the design description of the derivative, on every landing
signoff-ci-tall: macro-views tall-source
	signoff run $(TALL_CONFIG) --only lock,design -j $(THREADS) --out $(TALL_BUILD)/signoff/ci

# the derivative's flow through placement, its floorplan and scan check and sign-off's early checks
ci-flow-tall: tall-source
	$(TALL_MAKE) synth floorplan place check-constraints equivalence-place check-floorplan signoff-early-place \
		bump-sources-check

# synthesis to GDS
tall-layout: tall-source
	$(TALL_MAKE) synth final gds

# the whole sign-off of the derivative, the proof of its routed netlist against the block's RTL, and the own checks
signoff-tall: macro-views tall-layout
	$(TALL_MAKE) signoff-base equivalence-final

# any other target of this Makefile, on the derivative (make tall-place, make tall-check-clock-tree)
tall-%: tall-source
	$(TALL_MAKE) $*
