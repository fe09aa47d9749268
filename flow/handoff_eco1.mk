# views of the ECO 1 layout, made and checked by the base's rules, and its comparisons with release 1.1
# The layout, its sign-off folder and the guard against rebuilding it lie with the own checks' include.

ECO1_HANDOFF_DIR ?= $(BUILD)/handoff_eco1
ECO1_REFERENCE_GDS ?= $(HANDOFF_GDS)
ECO1_REFERENCE_LEF ?= $(HANDOFF_LEF)
ECO1_LEF_REASONS ?=
ECO1_LAYER_MAP = $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt

# the routing layers and vias that a metal-only change may alter (Maluku-L1D Integration Notes, section Spare
# cells and metal-only ECOs)
ECO1_MASK_LAYERS := M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6

ECO1_MASKS := $(ECO1_HANDOFF_DIR)/maluku_l1d.masks.txt
ECO1_LEF_CHANGES := $(ECO1_HANDOFF_DIR)/maluku_l1d.lef_changes.txt
ECO1_HANDOFF_STAMP := $(ECO1_HANDOFF_DIR)/layout.sha256

ECO1_HANDOFF_MAKE = $(MAKE) --no-print-directory FLOW_RESULTS=$(ECO1_LAYOUT) HANDOFF_DIR=$(ECO1_HANDOFF_DIR) \
	HANDOFF_THREADS=$(HANDOFF_THREADS) HANDOFF_SPARES_OPTIONS=--in-use HANDOFF_CONFIG=$(ECO1_SIGNOFF_CONFIG) $(ECO1_READ_ONLY)

.PHONY: handoff-eco1 handoff-eco1-masks handoff-eco1-lef-compare check-handoff-eco1-bad

# The sub-make sees the layout's files as old, so a view made from an earlier layout would be kept. The folder
# is therefore emptied whenever the layout's content differs from the one that its views were made from.
handoff-eco1: eco1-layout-present $(ECO1_REFERENCE_GDS) $(ECO1_REFERENCE_LEF)
	@mkdir -p $(ECO1_HANDOFF_DIR)
	@cd $(ECO1_LAYOUT) && sha256sum $(ECO1_LAYOUT_FILES) > $(abspath $(ECO1_HANDOFF_STAMP)).new
	@if ! cmp -s $(ECO1_HANDOFF_STAMP).new $(ECO1_HANDOFF_STAMP); then \
		echo "$@: the views are written anew from the layout in $(ECO1_LAYOUT)"; \
		find $(ECO1_HANDOFF_DIR) -mindepth 1 -maxdepth 1 ! -name $(notdir $(ECO1_HANDOFF_STAMP)).new -exec rm -rf {} +; \
	fi
	@mv $(ECO1_HANDOFF_STAMP).new $(ECO1_HANDOFF_STAMP)
	$(ECO1_HANDOFF_MAKE) handoff-views
	$(ECO1_HANDOFF_MAKE) check-handoff
	$(MAKE) --no-print-directory ir-map IR_MAP_RUN=$(ECO1_SIGNOFF) IR_MAP_DIR=$(ECO1_HANDOFF_DIR) \
		IR_MAP_DEF=$(ECO1_LAYOUT)/6_final.def IR_MAP_CONFIG=$(ECO1_SIGNOFF_CONFIG)
	$(MAKE) --no-print-directory handoff-eco1-masks handoff-eco1-lef-compare
	@echo "$@: the views of $(ECO1_LAYOUT) are in $(ECO1_HANDOFF_DIR) and pass the hand-off checks"

# masks that differ from release 1.1, and a change on any other layer fails
handoff-eco1-masks:
	$(PYTHON_EXE) scripts/gds_mask_diff.py $(ECO1_REFERENCE_GDS) $(ECO1_HANDOFF_DIR)/maluku_l1d.gds \
		--layer-map $(ECO1_LAYER_MAP) --may-change $(ECO1_MASK_LAYERS) --require-change --table $(ECO1_MASKS)

# outline, pins and obstructions against release 1.1, each difference with its reason
handoff-eco1-lef-compare:
	python3 scripts/handoff_lef_compare.py $(ECO1_REFERENCE_LEF) $(ECO1_HANDOFF_DIR)/maluku_l1d.lef \
		$(if $(ECO1_LEF_REASONS),--reasons $(ECO1_LEF_REASONS)) --list $(ECO1_LEF_CHANGES)

# the base's bad cases on the ECO's views
check-handoff-eco1-bad: eco1-layout-present
	$(ECO1_HANDOFF_MAKE) check-handoff-bad

# bad inputs of the comparisons, made from the views of the hand-off folder
# one path taken out on M1, a base layer, and one on M3
check-handoff-bad-masks: $(HANDOFF_GDS) tests/cases/handoff_gds_masks.py
	@mkdir -p $(HANDOFF_BAD_DIR)/masks
	$(PYTHON_EXE) tests/cases/handoff_gds_masks.py $< $(HANDOFF_BAD_DIR)/masks/maluku_l1d.gds
	$(call handoff_expect_failure,$@,$(HANDOFF_BAD_DIR)/masks.log,tests/cases/handoff_masks_base_layer.expect,\
		$(PYTHON_EXE) scripts/gds_mask_diff.py $< $(HANDOFF_BAD_DIR)/masks/maluku_l1d.gds --layer-map $(ECO1_LAYER_MAP) \
		--may-change $(ECO1_MASK_LAYERS) --table $(HANDOFF_BAD_DIR)/masks/maluku_l1d.masks.txt)

# one pin moved to another layer, and two supply straps dropped of which only the straps are explained
check-handoff-bad-lef-compare: $(HANDOFF_LEF) tests/cases/handoff_lef_moved.sed tests/cases/handoff_lef_compare.reasons
	@mkdir -p $(HANDOFF_BAD_DIR)/lef_compare
	sed -f tests/cases/handoff_lef_moved.sed $< > $(HANDOFF_BAD_DIR)/lef_compare/maluku_l1d.lef
	! cmp -s $< $(HANDOFF_BAD_DIR)/lef_compare/maluku_l1d.lef
	$(call handoff_expect_failure,$@,$(HANDOFF_BAD_DIR)/lef_compare.log,tests/cases/handoff_lef_compare.expect,\
		python3 scripts/handoff_lef_compare.py $< $(HANDOFF_BAD_DIR)/lef_compare/maluku_l1d.lef \
		--reasons tests/cases/handoff_lef_compare.reasons --list $(HANDOFF_BAD_DIR)/lef_compare/changes.txt)
