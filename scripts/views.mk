# run-time macro views for the power and drop analysis

BUILD ?= build
VIEWS_DIR := $(BUILD)/views
MACRO_VIEW_NAMES := fakeram_256x128 fakeram7_64x256 fakeregfile_64x64
MACRO_VIEW_SOURCES := $(foreach macro,$(MACRO_VIEW_NAMES),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)

.PHONY: macro-views

macro-views:
	@test -n "$(FLOW_HOME)" || { echo "macro-views: FLOW_HOME is not set"; exit 1; }
	python3 scripts/macro_views.py --out $(VIEWS_DIR) $(MACRO_VIEW_SOURCES)

# the bump feed points in the sign-off configuration follow the die and the grid script of the flow's settings
.PHONY: bump-sources-check

bump-sources-check:
	python3 scripts/bump_sources.py --config $(FLOW_CONFIG) --check signoff/maluku_l1d.common.toml
