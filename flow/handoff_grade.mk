# views of the 1.1 GHz grade, made and checked by the base's rules in the grade's folder, and its comparisons
# with the 1.0 GHz block, whose slot on the chip it takes

GRADE_LAYOUT := $(abspath $(GRADE_BUILD))/flow/results/asap7/maluku_l1d/base
GRADE_LAYOUT_FILES := 6_final.odb 6_final.def 6_final.spef 6_final.v 6_final.gds
GRADE_SIGNOFF := $(GRADE_BUILD)/signoff/full
GRADE_HANDOFF_DIR := $(GRADE_BUILD)/handoff
GRADE_HANDOFF_STAMP := $(GRADE_HANDOFF_DIR)/layout.sha256
GRADE_REFERENCE_LEF ?= $(HANDOFF_LEF)
GRADE_LEF_REASONS ?=
GRADE_LEF_CHANGES := $(GRADE_HANDOFF_DIR)/maluku_l1d.lef_changes.txt
GRADE_CLOCK_INSERTION_DIR := $(GRADE_HANDOFF_DIR)/clock_insertion
GRADE_CLOCK_INSERTION := $(GRADE_HANDOFF_DIR)/maluku_l1d.clock_insertion.txt
GRADE_CLOCK_INSERTION_NAME := grade_1100
GRADE_LAYOUT_INPUTS := grade-source
# The macro views are the main build's, which the grade's sign-off reads too.
GRADE_POWER_INPUTS := macro-views

# The hand-off reads a derivative's layout and never builds it, so the sub-make takes the layout's stages as old.
derivative_read_only = $(foreach stage,2_floorplan.odb 3_place.odb 4_cts.odb 5_route.odb 6_1_fill.odb 6_final.def 6_final.gds,\
	-o $(1)/$(stage))
GRADE_READ_ONLY := $(call derivative_read_only,$(GRADE_LAYOUT))

GRADE_HANDOFF_MAKE = $(GRADE_MAKE) HANDOFF_DIR=$(GRADE_HANDOFF_DIR) HANDOFF_CONFIG=$(GRADE_CONFIG) \
	HANDOFF_THREADS=$(HANDOFF_THREADS) $(GRADE_READ_ONLY)

# rules of every derivative's hand-off, made for one by $(eval $(call derivative_handoff_rules,NAME,PREFIX)) from
# the variables that begin with its prefix
define derivative_handoff_rules
$(1)-layout-present: $$($(2)_LAYOUT_INPUTS)
	@for file in $$($(2)_LAYOUT_FILES); do \
		test -s $$($(2)_LAYOUT)/$$$$file || { echo "$$@: FAIL: no $$($(2)_LAYOUT)/$$$$file"; exit 1; }; \
	done

# The sub-make sees the layout's files as old, so a view made from an earlier layout would be kept. The folder
# is therefore emptied whenever the layout's content differs from the one that its views were made from.
# Hand-off targets of a derivative may run side by side in one clone, so each call writes its new stamp under a
# name of its own: with a shared name, one call's move could make the other's comparison fail and empty the folder.
$(1)-handoff-layout: $(1)-layout-present
	@mkdir -p $$($(2)_HANDOFF_DIR)
	@new=$$(abspath $$($(2)_HANDOFF_STAMP)).new.$$$$$$$$; \
	(cd $$($(2)_LAYOUT) && sha256sum $$($(2)_LAYOUT_FILES)) > $$$$new || { rm -f $$$$new; exit 1; }; \
	if ! cmp -s $$$$new $$($(2)_HANDOFF_STAMP); then \
		echo "$$@: the views are written anew from the layout in $$($(2)_LAYOUT)"; \
		find $$($(2)_HANDOFF_DIR) -mindepth 1 -maxdepth 1 ! -name '$$(notdir $$($(2)_HANDOFF_STAMP)).new.*' -exec rm -rf {} +; \
	fi; \
	mv $$$$new $$($(2)_HANDOFF_STAMP)

# insertion delay at every corner beside the 1.0 GHz block's, with the change of the mean arrival
handoff-$(1)-clock-insertion: $(1)-layout-present
	$$(MAKE) --no-print-directory clock-insertion CLOCK_INSERTION_DIR=$$($(2)_CLOCK_INSERTION_DIR)/block_1000
	$$($(2)_HANDOFF_MAKE) clock-insertion CLOCK_INSERTION_DIR=$$($(2)_CLOCK_INSERTION_DIR)/$$($(2)_CLOCK_INSERTION_NAME)
	python3 scripts/handoff_clock_insertion.py $$($(2)_CLOCK_INSERTION_DIR)/block_1000 \
		$$($(2)_CLOCK_INSERTION_DIR)/$$($(2)_CLOCK_INSERTION_NAME) --reference-name block_1000 \
		--name $$($(2)_CLOCK_INSERTION_NAME) --out $$($(2)_CLOCK_INSERTION)

# shift, capture and reset on the hand-off netlist and TT parasitics
$(1)-power-modes: $$($(2)_POWER_INPUTS) $(1)-handoff-layout
	$$($(2)_HANDOFF_MAKE) $$($(2)_HANDOFF_DIR)/maluku_l1d.v $$($(2)_HANDOFF_DIR)/maluku_l1d.tt.spef
	$$($(2)_HANDOFF_MAKE) power-modes POWER_NETLIST=$$($(2)_HANDOFF_DIR)/maluku_l1d.v \
		POWER_SPEF=$$($(2)_HANDOFF_DIR)/maluku_l1d.tt.spef POWER_VIEWS="$$(POWER_VIEWS)"
endef

.PHONY: handoff-grade grade-layout-present grade-handoff-layout handoff-grade-lef-compare \
	handoff-grade-clock-insertion grade-power-modes check-handoff-grade-bad check-handoff-bad-lef-kept \
	check-handoff-bad-clock-insertion-table

# The grade's sub-make reads this file too, and there the grade's folder would lie inside itself.
ifeq ($(GRADE),)

handoff-grade: grade-handoff-layout $(GRADE_REFERENCE_LEF)
	$(GRADE_HANDOFF_MAKE) handoff-views
	$(GRADE_HANDOFF_MAKE) check-handoff
	$(MAKE) --no-print-directory handoff-grade-lef-compare handoff-grade-clock-insertion
	$(MAKE) --no-print-directory ir-map IR_MAP_RUN=$(GRADE_SIGNOFF) IR_MAP_NAME=$(patsubst $(BUILD)/%,%,$(GRADE_SIGNOFF)) \
		IR_MAP_DIR=$(GRADE_HANDOFF_DIR) IR_MAP_DEF=$(GRADE_LAYOUT)/6_final.def IR_MAP_CONFIG=$(GRADE_CONFIG)
	@echo "$@: the views of $(GRADE_LAYOUT) are in $(GRADE_HANDOFF_DIR) and pass the hand-off checks"

$(eval $(call derivative_handoff_rules,grade,GRADE))

# outline and pins equal to the 1.0 GHz block's, and every other difference with its reason
handoff-grade-lef-compare:
	python3 scripts/handoff_lef_compare.py $(GRADE_REFERENCE_LEF) $(GRADE_HANDOFF_DIR)/maluku_l1d.lef --keep outline pins \
		$(if $(GRADE_LEF_REASONS),--reasons $(GRADE_LEF_REASONS)) --list $(GRADE_LEF_CHANGES)

# bad inputs
# the base's cases on the grade's views, then the grade's own
check-handoff-grade-bad: grade-handoff-layout
	$(GRADE_HANDOFF_MAKE) check-handoff-bad
	$(MAKE) --no-print-directory check-handoff-bad-lef-kept check-handoff-bad-clock-insertion-table

# one pin moved to another layer and the outline made taller, with a reason for every difference
check-handoff-bad-lef-kept: tests/cases/handoff_lef_kept.sed tests/cases/handoff_lef_kept.reasons
	@mkdir -p $(GRADE_HANDOFF_DIR)/bad/lef_kept
	sed -f tests/cases/handoff_lef_kept.sed $(GRADE_HANDOFF_DIR)/maluku_l1d.lef > $(GRADE_HANDOFF_DIR)/bad/lef_kept/maluku_l1d.lef
	! cmp -s $(GRADE_HANDOFF_DIR)/maluku_l1d.lef $(GRADE_HANDOFF_DIR)/bad/lef_kept/maluku_l1d.lef
	$(call handoff_expect_failure,$@,$(GRADE_HANDOFF_DIR)/bad/lef_kept.log,tests/cases/handoff_lef_kept.expect,\
		python3 scripts/handoff_lef_compare.py $(GRADE_HANDOFF_DIR)/maluku_l1d.lef \
		$(GRADE_HANDOFF_DIR)/bad/lef_kept/maluku_l1d.lef --keep outline pins \
		--reasons tests/cases/handoff_lef_kept.reasons --list $(GRADE_HANDOFF_DIR)/bad/lef_kept/changes.txt)

# the grade's report at TT without the figures of fabric_clk
check-handoff-bad-clock-insertion-table: tests/cases/handoff_clock_insertion_figures.sed
	@mkdir -p $(GRADE_HANDOFF_DIR)/bad/clock_insertion
	cp $(addprefix $(GRADE_CLOCK_INSERTION_DIR)/grade_1100/,ss.rpt tt.rpt ff.rpt) $(GRADE_HANDOFF_DIR)/bad/clock_insertion/
	sed -i -f tests/cases/handoff_clock_insertion_figures.sed $(GRADE_HANDOFF_DIR)/bad/clock_insertion/tt.rpt
	! cmp -s $(GRADE_CLOCK_INSERTION_DIR)/grade_1100/tt.rpt $(GRADE_HANDOFF_DIR)/bad/clock_insertion/tt.rpt
	$(call handoff_expect_failure,$@,$(GRADE_HANDOFF_DIR)/bad/clock_insertion.log,tests/cases/handoff_clock_insertion_figures.expect,\
		python3 scripts/handoff_clock_insertion.py $(GRADE_CLOCK_INSERTION_DIR)/block_1000 \
		$(GRADE_HANDOFF_DIR)/bad/clock_insertion --reference-name block_1000 --name grade_1100 \
		--out $(GRADE_HANDOFF_DIR)/bad/clock_insertion/table.txt)

else

handoff-grade grade-power-modes check-handoff-grade-bad:
	@echo "$@: FAIL: run from the top (make $@), not inside the grade's own make"; exit 1

endif
