# views for the core integrator, from the final layout
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_LOGS := $(HANDOFF_DIR)/logs
HANDOFF_THREADS ?= 4
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
# the configuration whose period and limits the hand-off constraints must hold
HANDOFF_CONFIG ?= $(SIGNOFF_CONFIG)
HANDOFF_VIEWS_OF = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/maluku_l1d.$(mode).$(corner).$(1)))

# The port delays are measured, and every view is checked, by the timer that sign-off runs.
HANDOFF_STA_EXE ?= openroad

HANDOFF_ODB := $(FLOW_RESULTS)/6_final.odb
HANDOFF_DEF := $(FLOW_RESULTS)/6_final.def
HANDOFF_GDS := $(HANDOFF_DIR)/maluku_l1d.gds
HANDOFF_LEF := $(HANDOFF_DIR)/maluku_l1d.lef
HANDOFF_NETLIST := $(HANDOFF_DIR)/maluku_l1d.v
HANDOFF_PHYSICAL_NETLIST := $(HANDOFF_DIR)/maluku_l1d.physical.v
HANDOFF_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/maluku_l1d.$(corner).spef)
HANDOFF_SDCS := $(call HANDOFF_VIEWS_OF,sdc)
HANDOFF_MODELS := $(call HANDOFF_VIEWS_OF,lib)
HANDOFF_SPARES := $(HANDOFF_DIR)/maluku_l1d.spares.csv
HANDOFF_VIEWS := $(HANDOFF_GDS) $(HANDOFF_LEF) $(HANDOFF_NETLIST) $(HANDOFF_PHYSICAL_NETLIST) $(HANDOFF_SPEFS) \
	$(HANDOFF_SDCS) $(HANDOFF_MODELS) $(HANDOFF_SPARES)

# the kit's files as the flow names them, asked once a make call
flow_variable = $(shell $(FLOW_MAKE) --no-print-directory print-$(1) 2>/dev/null | sed -n 's/^$(1): //p')
cached = $(eval $(1) := $(2))$($(1))
HANDOFF_KIT_LIBS_ss = $(call cached,HANDOFF_KIT_LIBS_ss,$(call flow_variable,SLOW_LIB_FILES))
HANDOFF_KIT_LIBS_tt = $(call cached,HANDOFF_KIT_LIBS_tt,$(call flow_variable,TC_NLDM_LIB_FILES) $(call flow_variable,ADDITIONAL_LIBS))
HANDOFF_KIT_LIBS_ff = $(call cached,HANDOFF_KIT_LIBS_ff,$(call flow_variable,FAST_LIB_FILES))
HANDOFF_RULES = $(call cached,HANDOFF_RULES,$(call flow_variable,RCX_RULES))
HANDOFF_CELL_LEFS = $(call cached,HANDOFF_CELL_LEFS,$(call flow_variable,TECH_LEF) $(call flow_variable,SC_LEF) \
	$(call flow_variable,ADDITIONAL_LEFS))
HANDOFF_MACRO_LEFS = $(filter %/fakeram_256x128.lef %/fakeram7_64x256.lef %/fakeregfile_64x64.lef,$(HANDOFF_CELL_LEFS))

# run-time copies of the sequential libraries
# OpenSTA passes no rising edge through an ICG cell whose enable or test enable is held at 1, which leaves the
# registers behind every clock gate untimed in shift. The copies drop the condition of the gate's clock arcs,
# as sign-off does.
HANDOFF_LIB_DIR := $(HANDOFF_DIR)/libs
HANDOFF_KIT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
handoff_libs = $(foreach library,$(HANDOFF_KIT_LIBS_$(1)),\
	$(if $(findstring _SEQ_,$(notdir $(library))),$(HANDOFF_LIB_DIR)/$(notdir $(library)),$(library)))
HANDOFF_SEQ_LIBS = $(filter $(HANDOFF_LIB_DIR)/%,$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_libs,$(corner))))

$(HANDOFF_LIB_DIR)/%.lib: $(HANDOFF_KIT_LIB_DIR)/%.lib
	@mkdir -p $(@D)
	sed '/when : "(ENA) + (!ENA \* SE)";/d' $< > $@
	test $$(grep -c 'when : "(ENA) + (!ENA \* SE)";' $<) -gt 0
	! grep -q 'when : "(ENA) + (!ENA \* SE)";' $@

.PHONY: handoff handoff-views check-handoff check-handoff-bad

handoff: handoff-views
	$(MAKE) --no-print-directory check-handoff

handoff-views: $(HANDOFF_VIEWS)

# GDS with the memory macros' boundaries
$(HANDOFF_GDS): $(FLOW_RESULTS)/6_final.gds scripts/handoff_gds.py
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	$(PYTHON_EXE) scripts/handoff_gds.py $< $@ $(addprefix --macro-lef ,$(HANDOFF_MACRO_LEFS)) > $(HANDOFF_LOGS)/gds.log 2>&1 \
		|| { cat $(HANDOFF_LOGS)/gds.log; exit 1; }
	cat $(HANDOFF_LOGS)/gds.log

# abstract and netlists
# The final stage writes its database together with the DEF, which stands for both here.
$(HANDOFF_LEF): $(HANDOFF_DEF) flow/handoff_views.tcl flow/handoff_names.tcl
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	rm -f $(HANDOFF_NETLIST) $(HANDOFF_PHYSICAL_NETLIST)
	HANDOFF_ODB=$(abspath $(HANDOFF_ODB)) HANDOFF_LEF=$(abspath $@) HANDOFF_NETLIST=$(abspath $(HANDOFF_NETLIST)) \
		HANDOFF_PHYSICAL_NETLIST=$(abspath $(HANDOFF_PHYSICAL_NETLIST)) \
		$(OPENROAD_EXE) -no_init -no_splash -exit -threads $(HANDOFF_THREADS) flow/handoff_views.tcl \
		> $(HANDOFF_LOGS)/views.log 2>&1 || { tail -n 20 $(HANDOFF_LOGS)/views.log; exit 1; }
	grep '^handoff: [A-Z]\|^handoff: abstract' $(HANDOFF_LOGS)/views.log
	test -s $@ -a -s $(HANDOFF_NETLIST) -a -s $(HANDOFF_PHYSICAL_NETLIST)

$(HANDOFF_NETLIST) $(HANDOFF_PHYSICAL_NETLIST): $(HANDOFF_LEF)
	test -s $@

# spare cells for metal-only ECOs, with the recipe of the flow's own script
# An ECO's list adds a column for the spares that it took (HANDOFF_SPARES_OPTIONS=--in-use).
HANDOFF_SPARES_OPTIONS ?=

$(HANDOFF_SPARES): $(HANDOFF_DEF) scripts/spares_list.py scripts/check_floorplan.py flow/spares.tcl flow/config.mk \
		$(FLOW_CONFIG)
	@mkdir -p $(@D)
	python3 scripts/spares_list.py --config $(FLOW_CONFIG) $(HANDOFF_SPARES_OPTIONS) $(HANDOFF_DEF) $@

# parasitics, one session a corner
$(HANDOFF_SPEFS): $(HANDOFF_DIR)/maluku_l1d.%.spef: $(HANDOFF_DEF) flow/handoff_parasitics.tcl flow/handoff_names.tcl
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	HANDOFF_ODB=$(abspath $(HANDOFF_ODB)) HANDOFF_CORNER=$* HANDOFF_RULES=$(HANDOFF_RULES) HANDOFF_SPEF=$(abspath $@) \
		$(OPENROAD_EXE) -no_init -no_splash -exit -threads $(HANDOFF_THREADS) flow/handoff_parasitics.tcl \
		> $(HANDOFF_LOGS)/parasitics_$*.log 2>&1 || { tail -n 20 $(HANDOFF_LOGS)/parasitics_$*.log; exit 1; }
	test -s $@

# port delays as the sign-off helper gives them on the final layout, one session a mode and corner
# The same session writes the arrival and required time at every port, which the hand-off SDC must reproduce.
handoff_mode = $(word 1,$(subst ., ,$(1)))
handoff_corner = $(word 2,$(subst ., ,$(1)))

$(HANDOFF_LOGS)/arrivals.%.txt: $(HANDOFF_NETLIST) $(HANDOFF_SPEFS) $(HANDOFF_SEQ_LIBS) flow/handoff_arrivals.tcl \
		flow/handoff_port_times.tcl constraints/maluku_l1d.common.sdc constraints/maluku_l1d.func.sdc \
		constraints/maluku_l1d.shift.sdc /opt/signoff/sdc.tcl
	@mkdir -p $(@D)
	HANDOFF_CELL_LEFS="$(HANDOFF_CELL_LEFS)" HANDOFF_LIBS="$(call handoff_libs,$(call handoff_corner,$*))" \
		HANDOFF_NETLIST=$(abspath $(HANDOFF_NETLIST)) \
		HANDOFF_SPEF=$(abspath $(HANDOFF_DIR)/maluku_l1d.$(call handoff_corner,$*).spef) \
		HANDOFF_PROJECT_SDC=$(abspath constraints/maluku_l1d.$(call handoff_mode,$*).sdc) \
		HANDOFF_ARRIVALS=$(abspath $@) HANDOFF_PORT_REPORT=$(abspath $(HANDOFF_LOGS)/ports.$*.project.txt) \
		$(HANDOFF_STA_EXE) -no_init -no_splash -exit -threads $(HANDOFF_THREADS) flow/handoff_arrivals.tcl \
		> $(HANDOFF_LOGS)/arrivals_$*.log 2>&1 || { tail -n 20 $(HANDOFF_LOGS)/arrivals_$*.log; exit 1; }
	grep '^handoff:' $(HANDOFF_LOGS)/arrivals_$*.log
	test -s $@ -a -s $(HANDOFF_LOGS)/ports.$*.project.txt

# constraints of each mode and corner that stand alone, with the period that the port times were measured at
$(HANDOFF_SDCS): $(HANDOFF_DIR)/maluku_l1d.%.sdc: $(HANDOFF_LOGS)/arrivals.%.txt scripts/handoff_sdc.py
	python3 scripts/handoff_sdc.py constraints/maluku_l1d.$(call handoff_mode,$*).sdc $< $(call handoff_corner,$*) $@ \
		--core-period-ps $(CORE_FUNC_PERIOD_PS)
	! grep -n 'source\|/opt/signoff\|at_mean_arrival\|::env' $@

# The timing models come from the constraints without drivers at the ports, since a driving cell on the clock
# port would be counted into every arc of the model.
$(HANDOFF_LOGS)/maluku_l1d.%.model.sdc: $(HANDOFF_DIR)/maluku_l1d.%.sdc
	sed '/^set_driving_cell /d' $< > $@
	! grep -q set_driving_cell $@

# timing models, one session a mode and corner
# The router's timer settings make the model time the block as sign-off's timer does.
$(HANDOFF_MODELS): $(HANDOFF_DIR)/maluku_l1d.%.lib: $(HANDOFF_LOGS)/maluku_l1d.%.model.sdc $(HANDOFF_SPEFS) \
		$(HANDOFF_SEQ_LIBS) flow/handoff_model.tcl flow/handoff_names.tcl $(HANDOFF_MODEL_SETTINGS)
	test -s "$(HANDOFF_MODEL_SETTINGS)"
	HANDOFF_ODB=$(abspath $(HANDOFF_ODB)) HANDOFF_LIBS="$(call handoff_libs,$(call handoff_corner,$*))" \
		HANDOFF_MODEL_SETTINGS=$(abspath $(HANDOFF_MODEL_SETTINGS)) \
		HANDOFF_SPEF=$(abspath $(HANDOFF_DIR)/maluku_l1d.$(call handoff_corner,$*).spef) HANDOFF_SDC=$(abspath $<) \
		HANDOFF_MODE=$(call handoff_mode,$*) HANDOFF_CORNER=$(call handoff_corner,$*) HANDOFF_MODEL=$(abspath $@) \
		$(OPENROAD_EXE) -no_init -no_splash -exit -threads $(HANDOFF_THREADS) flow/handoff_model.tcl \
		> $(HANDOFF_LOGS)/model_$*.log 2>&1 || { tail -n 20 $(HANDOFF_LOGS)/model_$*.log; exit 1; }
	grep '^handoff:' $(HANDOFF_LOGS)/model_$*.log
	test -s $@

# checks
# Each view is read back in a fresh session of the open timer. The model figures may differ from the flat
# block's by 5 ps, half the hold uncertainty, so that a model error can take at most half of the margin that
# the block leaves a neighbour for hold. The hand-off SDC must give the project's port times to 0.01 ps, the
# rounding of its written values.
HANDOFF_MODEL_TOLERANCE := 5
HANDOFF_SDC_TOLERANCE := 0.01
HANDOFF_WRAPPER := $(HANDOFF_LOGS)/maluku_l1d_wrapper.v
HANDOFF_CHECKS := gds abstract netlists $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	sdc.$(mode).$(corner) model.$(mode).$(corner)))

# the per-run checks are pattern rules, which make skips for a phony target
.PHONY: check-handoff-gds check-handoff-abstract check-handoff-netlists

check-handoff: $(addprefix check-handoff-,$(HANDOFF_CHECKS)) handoff-lef-trial
	@echo "check-handoff: every view reads back and agrees with the final layout"

check-handoff-gds: $(HANDOFF_GDS) $(FLOW_RESULTS)/6_final.gds
	$(PYTHON_EXE) scripts/handoff_check_gds.py $< $(HANDOFF_DEF) $(addprefix --macro-lef ,$(HANDOFF_MACRO_LEFS)) \
		--reference $(FLOW_RESULTS)/6_final.gds

check-handoff-abstract: $(HANDOFF_LEF) $(HANDOFF_MODELS)
	@HANDOFF_CELL_LEFS="$(HANDOFF_CELL_LEFS)" HANDOFF_LEF=$(abspath $(HANDOFF_LEF)) HANDOFF_DEF=$(abspath $(HANDOFF_DEF)) \
		HANDOFF_MODELS="$(abspath $(HANDOFF_MODELS))" \
		$(HANDOFF_STA_EXE) -no_init -no_splash -exit -threads $(HANDOFF_THREADS) flow/handoff_check_abstract.tcl \
		> $(HANDOFF_LOGS)/check_abstract.log 2>&1; \
		status=$$?; grep '^check-handoff:' $(HANDOFF_LOGS)/check_abstract.log; \
		test $$status -eq 0 || { echo "check-handoff: FAIL (exit $$status, see $(HANDOFF_LOGS)/check_abstract.log)"; exit 1; }

# netlists by cell against the DEF, then each corner's parasitics on the netlist
check-handoff-netlists: $(HANDOFF_NETLIST) $(HANDOFF_PHYSICAL_NETLIST) $(HANDOFF_SPEFS) $(HANDOFF_SDCS)
	python3 scripts/handoff_check_netlists.py $(HANDOFF_DEF) $(HANDOFF_NETLIST) $(HANDOFF_PHYSICAL_NETLIST)
	@for corner in $(HANDOFF_CORNERS); do \
		log=$(HANDOFF_LOGS)/check_netlist_$$corner.log; \
		case $$corner in ss) libs="$(call handoff_libs,ss)";; tt) libs="$(call handoff_libs,tt)";; ff) libs="$(call handoff_libs,ff)";; esac; \
		HANDOFF_CELL_LEFS="$(HANDOFF_CELL_LEFS)" HANDOFF_LIBS="$$libs" HANDOFF_NETLIST=$(abspath $(HANDOFF_NETLIST)) \
			HANDOFF_SPEF=$(abspath $(HANDOFF_DIR))/maluku_l1d.$$corner.spef \
			HANDOFF_SDC=$(abspath $(HANDOFF_DIR))/maluku_l1d.func.$$corner.sdc HANDOFF_MODE=func HANDOFF_CORNER=$$corner \
			$(HANDOFF_STA_EXE) -no_init -no_splash -exit -threads $(HANDOFF_THREADS) flow/handoff_check_netlist.tcl > $$log 2>&1; \
		status=$$?; grep '^check-handoff:' $$log; \
		test $$status -eq 0 || { echo "check-handoff: FAIL (exit $$status, see $$log)"; exit 1; }; \
	done

# the hand-off SDC alone, its clocks and bounds as the timer read them against the configuration and its limits,
# then its port times against the project's constraints with the helper
# call: SDC, mode.corner, label of the run
define handoff_check_sdc
	@rm -f $(HANDOFF_LOGS)/timer.$(3).sdc
	@HANDOFF_CELL_LEFS="$(HANDOFF_CELL_LEFS)" HANDOFF_LIBS="$(call handoff_libs,$(call handoff_corner,$(2)))" \
		HANDOFF_NETLIST=$(abspath $(HANDOFF_NETLIST)) \
		HANDOFF_SPEF=$(abspath $(HANDOFF_DIR)/maluku_l1d.$(call handoff_corner,$(2)).spef) HANDOFF_SDC=$(abspath $(1)) \
		HANDOFF_PORT_REPORT=$(abspath $(HANDOFF_LOGS)/ports.$(3).txt) \
		HANDOFF_TIMER_SDC=$(abspath $(HANDOFF_LOGS)/timer.$(3).sdc) \
		$(HANDOFF_STA_EXE) -no_init -no_splash -exit -threads $(HANDOFF_THREADS) flow/handoff_check_sdc.tcl \
		> $(HANDOFF_LOGS)/check_sdc_$(3).log 2>&1; \
		status=$$?; grep '^check-handoff:' $(HANDOFF_LOGS)/check_sdc_$(3).log; \
		test $$status -eq 0 || { echo "check-handoff: FAIL (exit $$status, see $(HANDOFF_LOGS)/check_sdc_$(3).log)"; exit 1; }
	python3 scripts/handoff_check_clocks.py $(HANDOFF_LOGS)/timer.$(3).sdc --config $(HANDOFF_CONFIG) \
		--mode $(call handoff_mode,$(2)) --label $(3)
	python3 scripts/handoff_compare.py ports $(HANDOFF_LOGS)/ports.$(2).project.txt $(HANDOFF_LOGS)/ports.$(3).txt \
		--tolerance $(HANDOFF_SDC_TOLERANCE)
endef

check-handoff-sdc.%: $(HANDOFF_DIR)/maluku_l1d.%.sdc $(HANDOFF_LOGS)/arrivals.%.txt flow/handoff_check_sdc.tcl \
		flow/handoff_port_times.tcl scripts/handoff_compare.py scripts/handoff_check_clocks.py scripts/config_period.py \
		$(HANDOFF_CONFIG)
	$(call handoff_check_sdc,$<,$*,$*.handoff)

# each model in a wrapper against the flat block, with the same constraints
# Both sides read the constraints that the model was written from, without drivers at the ports. A driving cell
# sees the port's routed net in the flat block but only the model pin's lumped capacitance in the wrapper, and
# that difference (up to 22 ps at SS) is not one that a model can carry. The derates stay on, because the
# model's delay arcs are written without them and its check arcs hold them already.
# call: model, mode.corner, label of the run
define handoff_check_model
	@HANDOFF_CELL_LEFS="$(HANDOFF_CELL_LEFS)" HANDOFF_LIBS="$(call handoff_libs,$(call handoff_corner,$(2)))" \
		HANDOFF_LEF=$(abspath $(HANDOFF_LEF)) HANDOFF_MODEL=$(abspath $(1)) HANDOFF_WRAPPER=$(abspath $(HANDOFF_WRAPPER)) \
		HANDOFF_SDC=$(abspath $(HANDOFF_LOGS)/maluku_l1d.$(2).model.sdc) HANDOFF_VIEW=model \
		HANDOFF_FIGURES=$(abspath $(HANDOFF_LOGS)/figures.$(3).model.txt) \
		$(HANDOFF_STA_EXE) -no_init -no_splash -exit -threads $(HANDOFF_THREADS) flow/handoff_check_model.tcl \
		> $(HANDOFF_LOGS)/check_model_$(3).log 2>&1; \
		status=$$?; grep '^check-handoff:' $(HANDOFF_LOGS)/check_model_$(3).log; \
		test $$status -eq 0 || { echo "check-handoff: FAIL (exit $$status, see $(HANDOFF_LOGS)/check_model_$(3).log)"; exit 1; }
	python3 scripts/handoff_compare.py models $(HANDOFF_LOGS)/figures.$(2).flat.txt \
		$(HANDOFF_LOGS)/figures.$(3).model.txt --tolerance $(HANDOFF_MODEL_TOLERANCE) --label "$(subst ., ,$(3))"
endef

$(HANDOFF_WRAPPER): $(HANDOFF_NETLIST) scripts/handoff_wrapper.py
	python3 scripts/handoff_wrapper.py $< $@

$(HANDOFF_LOGS)/figures.%.flat.txt: $(HANDOFF_LOGS)/maluku_l1d.%.model.sdc $(HANDOFF_NETLIST) $(HANDOFF_SPEFS) \
		flow/handoff_check_model.tcl flow/handoff.mk
	HANDOFF_CELL_LEFS="$(HANDOFF_CELL_LEFS)" HANDOFF_LIBS="$(call handoff_libs,$(call handoff_corner,$*))" \
		HANDOFF_NETLIST=$(abspath $(HANDOFF_NETLIST)) \
		HANDOFF_SPEF=$(abspath $(HANDOFF_DIR)/maluku_l1d.$(call handoff_corner,$*).spef) HANDOFF_SDC=$(abspath $<) \
		HANDOFF_VIEW=flat HANDOFF_FIGURES=$(abspath $@) \
		$(HANDOFF_STA_EXE) -no_init -no_splash -exit -threads $(HANDOFF_THREADS) flow/handoff_check_model.tcl \
		> $(HANDOFF_LOGS)/figures_$*.flat.log 2>&1 || { tail -n 20 $(HANDOFF_LOGS)/figures_$*.flat.log; exit 1; }
	test -s $@

# the port times, model constraints and flat figures are made by pattern rules only, and are kept between calls
HANDOFF_RUNS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode).$(corner)))
.SECONDARY: $(foreach run,$(HANDOFF_RUNS),$(HANDOFF_LOGS)/arrivals.$(run).txt \
	$(HANDOFF_LOGS)/maluku_l1d.$(run).model.sdc $(HANDOFF_LOGS)/figures.$(run).flat.txt)

check-handoff-model.%: $(HANDOFF_DIR)/maluku_l1d.%.lib $(HANDOFF_LOGS)/figures.%.flat.txt $(HANDOFF_WRAPPER) \
		$(HANDOFF_LEF) scripts/handoff_compare.py
	$(call handoff_check_model,$<,$*,$*)

# bad inputs
# Each case runs a check on a view that it must reject, made by a recipe in tests/cases from a good view. A case
# passes only when the check exits non-zero and every line of its expect file (an extended regular expression)
# matches a whole line of the output.
HANDOFF_BAD_DIR := $(HANDOFF_DIR)/bad
HANDOFF_BAD_CASES := gds gds-wire lef netlist sdc sdc-grade model lef-trial

# case, log, expect file, command
define handoff_expect_failure
	@mkdir -p $(dir $(2))
	@test -s $(3) || { echo "$(1): FAIL: no expected messages in $(3)"; exit 1; }
	@$(4) > $(2) 2>&1; status=$$?; \
		if [ $$status -eq 0 ]; then echo "$(1): FAIL: the check passed its bad input (see $(2))"; exit 1; fi; \
		while IFS= read -r pattern; do \
			grep -Eqx -- "$$pattern" $(2) || { echo "$(1): FAIL: exit $$status without a line '$$pattern' (see $(2))"; exit 1; }; \
		done < $(3); \
		echo "$(1): fails as it must (exit $$status): $$(grep -Ex -m 1 -- "$$(head -n 1 $(3))" $(2))"
endef

.PHONY: $(addprefix check-handoff-bad-,$(HANDOFF_BAD_CASES))

check-handoff-bad: $(addprefix check-handoff-bad-,$(HANDOFF_BAD_CASES))

# the flow's own GDS, whose macro cells are empty
check-handoff-bad-gds: $(FLOW_RESULTS)/6_final.gds
	$(call handoff_expect_failure,$@,$(HANDOFF_BAD_DIR)/gds.log,tests/cases/handoff_gds_empty_macros.expect,\
		$(PYTHON_EXE) scripts/handoff_check_gds.py $< $(HANDOFF_DEF) $(addprefix --macro-lef ,$(HANDOFF_MACRO_LEFS)) \
		--reference $<)

# one wire taken out of the block's own cell
check-handoff-bad-gds-wire: $(HANDOFF_GDS) $(FLOW_RESULTS)/6_final.gds tests/cases/handoff_gds_wire_removed.py
	@mkdir -p $(HANDOFF_BAD_DIR)
	$(PYTHON_EXE) tests/cases/handoff_gds_wire_removed.py $< $(HANDOFF_BAD_DIR)/maluku_l1d.gds
	$(call handoff_expect_failure,$@,$(HANDOFF_BAD_DIR)/gds_wire.log,tests/cases/handoff_gds_wire_removed.expect,\
		$(PYTHON_EXE) scripts/handoff_check_gds.py $(HANDOFF_BAD_DIR)/maluku_l1d.gds $(HANDOFF_DEF) \
		$(addprefix --macro-lef ,$(HANDOFF_MACRO_LEFS)) --reference $(FLOW_RESULTS)/6_final.gds)

# one pin moved to another layer, and one supply strap dropped
check-handoff-bad-lef: $(HANDOFF_LEF) $(HANDOFF_MODELS) tests/cases/handoff_lef_moved.sed
	@mkdir -p $(HANDOFF_BAD_DIR)
	sed -f tests/cases/handoff_lef_moved.sed $< > $(HANDOFF_BAD_DIR)/maluku_l1d.lef
	! cmp -s $< $(HANDOFF_BAD_DIR)/maluku_l1d.lef
	$(call handoff_expect_failure,$@,$(HANDOFF_BAD_DIR)/lef.log,tests/cases/handoff_lef_moved.expect,\
		env HANDOFF_CELL_LEFS="$(HANDOFF_CELL_LEFS)" HANDOFF_LEF=$(abspath $(HANDOFF_BAD_DIR)/maluku_l1d.lef) \
		HANDOFF_DEF=$(abspath $(HANDOFF_DEF)) HANDOFF_MODELS="$(abspath $(HANDOFF_MODELS))" \
		$(HANDOFF_STA_EXE) -no_init -no_splash -exit -threads $(HANDOFF_THREADS) flow/handoff_check_abstract.tcl)

# one filler taken out of the physical netlist and one tap cell put into the other
check-handoff-bad-netlist: $(HANDOFF_NETLIST) $(HANDOFF_PHYSICAL_NETLIST) tests/cases/handoff_netlist_filler.sed tests/cases/handoff_netlist_tap.sed
	@mkdir -p $(HANDOFF_BAD_DIR)
	sed -f tests/cases/handoff_netlist_filler.sed $(HANDOFF_PHYSICAL_NETLIST) > $(HANDOFF_BAD_DIR)/maluku_l1d.physical.v
	sed -f tests/cases/handoff_netlist_tap.sed $(HANDOFF_NETLIST) > $(HANDOFF_BAD_DIR)/maluku_l1d.v
	! cmp -s $(HANDOFF_PHYSICAL_NETLIST) $(HANDOFF_BAD_DIR)/maluku_l1d.physical.v
	$(call handoff_expect_failure,$@,$(HANDOFF_BAD_DIR)/netlist.log,tests/cases/handoff_netlist_cells.expect,\
		python3 scripts/handoff_check_netlists.py $(HANDOFF_DEF) $(HANDOFF_BAD_DIR)/maluku_l1d.v \
		$(HANDOFF_BAD_DIR)/maluku_l1d.physical.v)

# the south inputs' maximum delay written without the clock arrival
check-handoff-bad-sdc: $(HANDOFF_DIR)/maluku_l1d.func.ss.sdc $(HANDOFF_LOGS)/arrivals.func.ss.txt \
		tests/cases/handoff_sdc_budget_only.sed
	@mkdir -p $(HANDOFF_BAD_DIR)
	sed -f tests/cases/handoff_sdc_budget_only.sed $< > $(HANDOFF_BAD_DIR)/maluku_l1d.func.ss.sdc
	! cmp -s $< $(HANDOFF_BAD_DIR)/maluku_l1d.func.ss.sdc
	$(call handoff_expect_failure,$@,$(HANDOFF_BAD_DIR)/sdc.log,tests/cases/handoff_sdc_budget_only.expect,\
		$(MAKE) --no-print-directory handoff-check-sdc-run HANDOFF_RUN_SDC=$(HANDOFF_BAD_DIR)/maluku_l1d.func.ss.sdc \
		HANDOFF_RUN=func.ss HANDOFF_RUN_LABEL=func.ss.bad)

# the functional constraints at SS with the other grade's core clock and bounds
# The period written and the expected messages follow the layout's configuration, so the case writes 909 ps on
# a layout of the 1.0 GHz grade and 1000 ps on one of the 1.1 GHz grade.
HANDOFF_GRADE_PERIODS_PS := 1000 909
HANDOFF_CONFIG_PERIOD_PS = $(shell python3 scripts/config_period.py $(HANDOFF_CONFIG) 2>&1)
HANDOFF_OTHER_PERIOD_PS = $(filter-out $(HANDOFF_CONFIG_PERIOD_PS),$(HANDOFF_GRADE_PERIODS_PS))

check-handoff-bad-sdc-grade: $(HANDOFF_DIR)/maluku_l1d.func.ss.sdc $(HANDOFF_LOGS)/arrivals.func.ss.txt \
		tests/cases/handoff_sdc_other_grade.expect $(HANDOFF_CONFIG)
	@test "$(words $(HANDOFF_CONFIG_PERIOD_PS)) $(words $(HANDOFF_OTHER_PERIOD_PS))" = "1 1" \
		|| { echo "$@: FAIL: no other grade for '$(HANDOFF_CONFIG_PERIOD_PS)' of $(HANDOFF_CONFIG) among $(HANDOFF_GRADE_PERIODS_PS) ps"; exit 1; }
	@mkdir -p $(HANDOFF_BAD_DIR)
	sed 's/^set core_func_period [0-9.]*$$/set core_func_period $(HANDOFF_OTHER_PERIOD_PS)/' $< \
		> $(HANDOFF_BAD_DIR)/maluku_l1d.func.ss.grade.sdc
	! cmp -s $< $(HANDOFF_BAD_DIR)/maluku_l1d.func.ss.grade.sdc
	sed -e 's/@OTHER@/$(HANDOFF_OTHER_PERIOD_PS)/g' -e 's/@OWN@/$(HANDOFF_CONFIG_PERIOD_PS)/g' \
		-e 's|@CONFIG@|$(subst .,\\.,$(HANDOFF_CONFIG))|g' tests/cases/handoff_sdc_other_grade.expect \
		> $(HANDOFF_BAD_DIR)/sdc_grade.expect
	$(call handoff_expect_failure,$@,$(HANDOFF_BAD_DIR)/sdc_grade.log,$(HANDOFF_BAD_DIR)/sdc_grade.expect,\
		$(MAKE) --no-print-directory handoff-check-sdc-run HANDOFF_RUN_SDC=$(HANDOFF_BAD_DIR)/maluku_l1d.func.ss.grade.sdc \
		HANDOFF_RUN=func.ss HANDOFF_RUN_LABEL=func.ss.grade)

# one setup arc of the functional model at SS made 500 ps
check-handoff-bad-model: $(HANDOFF_DIR)/maluku_l1d.func.ss.lib $(HANDOFF_LOGS)/figures.func.ss.flat.txt \
		$(HANDOFF_WRAPPER) $(HANDOFF_LEF) tests/cases/handoff_model_setup_arc.sed
	@mkdir -p $(HANDOFF_BAD_DIR)
	sed -f tests/cases/handoff_model_setup_arc.sed $< > $(HANDOFF_BAD_DIR)/maluku_l1d.func.ss.lib
	! cmp -s $< $(HANDOFF_BAD_DIR)/maluku_l1d.func.ss.lib
	$(call handoff_expect_failure,$@,$(HANDOFF_BAD_DIR)/model.log,tests/cases/handoff_model_setup_arc.expect,\
		$(MAKE) --no-print-directory handoff-check-model-run HANDOFF_RUN_MODEL=$(HANDOFF_BAD_DIR)/maluku_l1d.func.ss.lib \
		HANDOFF_RUN=func.ss HANDOFF_RUN_LABEL=func.ss.bad)

.PHONY: handoff-check-sdc-run handoff-check-model-run

handoff-check-sdc-run:
	$(call handoff_check_sdc,$(HANDOFF_RUN_SDC),$(HANDOFF_RUN),$(HANDOFF_RUN_LABEL))

handoff-check-model-run:
	$(call handoff_check_model,$(HANDOFF_RUN_MODEL),$(HANDOFF_RUN),$(HANDOFF_RUN_LABEL))
include flow/lef_trial.mk
