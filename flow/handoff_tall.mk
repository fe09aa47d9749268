# views of the tall-slot derivative, made and checked by the base's rules in the derivative's folder
# The tall slot shares no pin, outline or mask with the 1.0 GHz block's, so its abstract is checked on its own and
# not compared with the 1.0 GHz block's.

TALL_LAYOUT := $(abspath $(TALL_BUILD))/flow/results/asap7/maluku_l1d/base
TALL_LAYOUT_FILES := $(GRADE_LAYOUT_FILES)
TALL_SIGNOFF := $(TALL_BUILD)/signoff/full
TALL_HANDOFF_DIR := $(TALL_BUILD)/handoff
TALL_HANDOFF_STAMP := $(TALL_HANDOFF_DIR)/layout.sha256
TALL_CLOCK_INSERTION_DIR := $(TALL_HANDOFF_DIR)/clock_insertion
TALL_CLOCK_INSERTION := $(TALL_HANDOFF_DIR)/maluku_l1d.clock_insertion.txt
TALL_CLOCK_INSERTION_NAME := tall

# The hand-off reads the design description and the sources that the derivative's layout was made from, and
# makes neither.
TALL_LAYOUT_INPUTS := $(TALL_DESIGN)
# The macro views are the main build's, which the derivative's sign-off reads too.
TALL_POWER_INPUTS := macro-views

TALL_READ_ONLY := $(call derivative_read_only,$(TALL_LAYOUT))

TALL_HANDOFF_MAKE = $(TALL_MAKE) HANDOFF_DIR=$(TALL_HANDOFF_DIR) HANDOFF_CONFIG=$(TALL_CONFIG) \
	HANDOFF_THREADS=$(HANDOFF_THREADS) $(TALL_READ_ONLY)

.PHONY: handoff-tall tall-layout-present tall-handoff-layout handoff-tall-clock-insertion tall-power-modes \
	check-handoff-tall-bad

# The derivative's sub-make reads this file too, and there the derivative's folder would lie inside itself.
ifneq ($(SIGNOFF_CONFIG),$(TALL_CONFIG))

# the drop maps come last, since they need the derivative's whole sign-off run
handoff-tall: tall-handoff-layout
	$(TALL_HANDOFF_MAKE) handoff-views
	$(TALL_HANDOFF_MAKE) check-handoff
	$(MAKE) --no-print-directory handoff-tall-clock-insertion
	$(MAKE) --no-print-directory ir-map IR_MAP_RUN=$(TALL_SIGNOFF) IR_MAP_NAME=$(patsubst $(BUILD)/%,%,$(TALL_SIGNOFF)) \
		IR_MAP_DIR=$(TALL_HANDOFF_DIR) IR_MAP_DEF=$(TALL_LAYOUT)/6_final.def IR_MAP_CONFIG=$(TALL_CONFIG) \
		IR_MAP_FLOW_CONFIG=$(TALL_FLOW_CONFIG)
	@echo "$@: the views of $(TALL_LAYOUT) are in $(TALL_HANDOFF_DIR) and pass the hand-off checks"

$(eval $(call derivative_handoff_rules,tall,TALL))

# the base's bad inputs on the derivative's views
check-handoff-tall-bad: tall-handoff-layout
	$(TALL_HANDOFF_MAKE) check-handoff-bad

else

handoff-tall tall-power-modes check-handoff-tall-bad:
	@echo "$@: FAIL: run from the top (make $@), not inside the derivative's own make"; exit 1

endif
