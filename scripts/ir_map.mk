# static drop maps of both rails against the bump plan, from a sign-off run's drop result

BUILD ?= build
IR_MAP_RUN ?= $(BUILD)/signoff/full
IR_MAP_NAME ?= $(notdir $(IR_MAP_RUN))
IR_MAP_DIR ?= $(BUILD)/handoff
IR_MAP_DEF ?= $(BUILD)/flow/results/asap7/maluku_l1d/base/6_final.def
IR_MAP_CONFIG ?= $(SIGNOFF_CONFIG)
# the flow settings whose die the bump plan covers
IR_MAP_FLOW_CONFIG ?= $(FLOW_CONFIG)
IR_MAP_LEFS = $(foreach macro,fakeram_256x128 fakeram7_64x256 fakeregfile_64x64,$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)

# The pictures need matplotlib, which neither the system's Python nor the tools' own has, so they are drawn by a
# virtual environment under the build folder, made from the pinned requirements on first use.
IR_MAP_VENV := $(BUILD)/venv
IR_MAP_PYTHON ?= $(IR_MAP_VENV)/bin/python3
IR_MAP_VENV_PYTHON := $(if $(filter $(IR_MAP_VENV)/%,$(IR_MAP_PYTHON)),$(IR_MAP_VENV)/requirements.txt)

$(IR_MAP_VENV)/requirements.txt: scripts/requirements.txt
	rm -rf $(IR_MAP_VENV)
	python3 -m venv $(IR_MAP_VENV)
	$(IR_MAP_VENV)/bin/python3 -m pip install --quiet --disable-pip-version-check -r $<
	cp $< $@

ir_map_run = $(IR_MAP_PYTHON) scripts/ir_map.py $(IR_MAP_RUN)/ir/VDD.voltage.csv $(IR_MAP_RUN)/ir/VSS.voltage.csv \
	--run $(IR_MAP_NAME) --def $(IR_MAP_DEF) --lef $(IR_MAP_LEFS) --config $(IR_MAP_FLOW_CONFIG) --signoff-config $(IR_MAP_CONFIG) $(1)

.PHONY: ir-map ir-map-record bad-ir-map

# the pictures for the hand-off folder
ir-map: $(IR_MAP_VENV_PYTHON)
	@test -n "$(FLOW_HOME)" || { echo "$@: FAIL: FLOW_HOME is not set"; exit 1; }
	$(call ir_map_run,--out $(IR_MAP_DIR)/ir_map_{net}.png)

# the small copies kept with the run records, e.g. make ir-map-record IR_MAP_RUN=build/signoff/full4 IR_MAP_NAME=s4
ir-map-record: $(IR_MAP_VENV_PYTHON)
	@test -n "$(FLOW_HOME)" || { echo "$@: FAIL: FLOW_HOME is not set"; exit 1; }
	$(call ir_map_run,--out runs/ir_map_{rail}.png --dpi 120)

# a drop result cut off in the middle of a line must fail on that line
# The case needs no layout, since the drop result is read first.
bad-ir-map: $(IR_MAP_VENV_PYTHON)
	$(call expect_failure,$@,$(BAD_DIR)/ir_map/truncated.log,tests/cases/ir_map_truncated.expect,\
		$(IR_MAP_PYTHON) scripts/ir_map.py tests/cases/ir_map_truncated.voltage.csv --run bad-input \
		--def $(IR_MAP_DEF) --lef $(IR_MAP_LEFS) --config $(IR_MAP_FLOW_CONFIG) --signoff-config $(IR_MAP_CONFIG) \
		--out $(BAD_DIR)/ir_map/ir_map_{net}.png)
