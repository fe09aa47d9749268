ECO1_FLOW_RESULTS := $(FLOW_WORK)/results/asap7/maluku_l1d/eco1
ECO1_FLOW_REPORTS := $(FLOW_WORK)/reports/asap7/maluku_l1d/eco1
ECO1_FLOW_LOGS := $(FLOW_WORK)/logs/asap7/maluku_l1d/eco1
ECO1_FLOW_MAKE = $(FLOW_MAKE) FLOW_VARIANT=eco1

ECO1_LAYOUT_STAMP := $(STAMP_DIR)/eco1_layout.sha256
ECO1_LAYOUT_INPUTS := flow/config.mk flow/eco1.tcl flow/layer_rc.tcl

ECO1_SUMMARY := $(ECO1_FLOW_REPORTS)/6_eco1.rpt
ECO1_REPORT := $(ECO1_FLOW_REPORTS)/eco1.rpt
ECO1_COMPARE := $(ECO1_FLOW_REPORTS)/eco1_compare.txt
ECO1_TIMING_DIR := $(ECO1_FLOW_REPORTS)/timing
ECO1_TIMING_THREADS := 2
ECO1_PICTURE := runs/eco1_region.png
ECO1_PICTURE_MAX_BYTES := 150000

.PHONY: eco1-route eco1-layout eco1-gds eco1-report eco1-picture eco1 check-eco1-compare-bad

eco1: eco1-gds eco1-report eco1-picture

eco1-route: $(ECO1_FLOW_RESULTS)/6_1_fill.odb

eco1-layout: $(ECO1_FLOW_RESULTS)/6_final.def

eco1-gds: $(ECO1_FLOW_RESULTS)/6_final.gds

eco1-report: $(ECO1_REPORT)

eco1-picture: $(ECO1_PICTURE)

$(ECO1_LAYOUT_STAMP): FORCE
	$(call content_stamp,$@,$(ECO1_LAYOUT_INPUTS),$(LATE_SETTINGS))

# the spares are wired into release 1.1's final database, and the constraints are the base's
# The ECO's configuration must give the base's core clock period, which the layout keeps.
$(ECO1_FLOW_RESULTS)/6_1_fill.odb: $(FLOW_RESULTS)/6_final.def $(ECO1_LAYOUT_STAMP) | $(ECO1_DESIGN)
	test "$$(python3 scripts/config_period.py $(ECO1_SIGNOFF_CONFIG))" = "$(CORE_FUNC_PERIOD_PS)" \
		|| { echo "eco1: FAIL: $(ECO1_SIGNOFF_CONFIG) does not give the base's period of $(CORE_FUNC_PERIOD_PS) ps"; exit 1; }
	mkdir -p $(ECO1_FLOW_RESULTS) $(ECO1_FLOW_REPORTS) $(ECO1_FLOW_LOGS)
	rm -f $@
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO1_FLOW_RESULTS)/5_route.sdc
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO1_FLOW_RESULTS)/6_1_fill.sdc
	ECO1_BASE_ODB=$(FLOW_RESULTS)/6_final.odb ECO1_BASE_SDC=$(FLOW_RESULTS)/6_final.sdc \
		$(ECO1_FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/eco1.tcl RUN_LOG_NAME_STEM=6_1_eco1 > /dev/null \
		|| { grep -E 'ERROR|eco1:' $(ECO1_FLOW_LOGS)/6_1_eco1.log | tail -n 20; exit 1; }
	grep '^eco1:' $(ECO1_FLOW_LOGS)/6_1_eco1.log
	test -s $@

$(ECO1_FLOW_RESULTS)/6_final.def: $(ECO1_FLOW_RESULTS)/6_1_fill.odb
	$(ECO1_FLOW_MAKE) do-6_final.sdc do-6_report
	test -s $@

$(ECO1_FLOW_RESULTS)/6_final.odb $(ECO1_FLOW_RESULTS)/6_final.v $(ECO1_FLOW_RESULTS)/6_final.spef: \
		$(ECO1_FLOW_RESULTS)/6_final.def
	test -s $@

$(ECO1_FLOW_RESULTS)/6_final.gds: $(ECO1_FLOW_RESULTS)/6_final.def
	$(ECO1_FLOW_MAKE) do-gds
	test -s $@

# other rules name the results through a relative build folder
ECO1_BUILD_RESULTS := $(BUILD)/flow/results/asap7/maluku_l1d/eco1
ifneq ($(ECO1_BUILD_RESULTS),$(ECO1_FLOW_RESULTS))
$(addprefix $(ECO1_BUILD_RESULTS)/,6_final.def 6_final.gds 6_final.odb 6_final.v 6_final.spef): \
		$(ECO1_BUILD_RESULTS)/%: $(ECO1_FLOW_RESULTS)/%
	test -s $@
endif

# every cell, port, supply wire and net of the ECO against the base
$(ECO1_COMPARE): $(ECO1_FLOW_RESULTS)/6_final.def flow/eco1_compare.py
	python3 flow/eco1_compare.py $(FLOW_RESULTS)/6_final.def $< > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@

# timing of the base and the ECO, one layout and corner a session, four sessions side by side
ECO1_TIMING_LIBS_slow = $(shell $(FLOW_MAKE) --no-print-directory print-SLOW_LIB_FILES 2>/dev/null | sed -n 's/^SLOW_LIB_FILES: //p')
ECO1_TIMING_LIBS_fast = $(shell $(FLOW_MAKE) --no-print-directory print-FAST_LIB_FILES 2>/dev/null | sed -n 's/^FAST_LIB_FILES: //p')

define eco1_timing_run
	ECO1_TIMING_LEFS="$(PICTURE_LEFS)" ECO1_TIMING_LIBS="$(ECO1_TIMING_LIBS_$(2))" \
		ECO1_TIMING_DEF=$(FLOW_WORK)/results/asap7/maluku_l1d/$(1)/6_final.def \
		ECO1_TIMING_SPEF=$(FLOW_WORK)/results/asap7/maluku_l1d/$(1)/6_final.spef \
		ECO1_TIMING_SDC=constraints/maluku_l1d.func.sdc ECO1_TIMING_LABEL=$(1)_$(2) \
		ECO1_TIMING_REPORT=$(ECO1_TIMING_DIR)/$(1)_$(2).rpt \
		ECO1_TIMING_THROUGH="$$(sed -n 's/^through $(1) //p' $(ECO1_SUMMARY))" \
		ECO1_TIMING_NETS="$$(sed -n 's/^nets $(1) //p' $(ECO1_SUMMARY))" \
		openroad -no_init -no_splash -exit -threads $(ECO1_TIMING_THREADS) flow/eco1_timing.tcl \
		> $(ECO1_TIMING_DIR)/$(1)_$(2).log 2>&1 &
endef

$(ECO1_TIMING_DIR)/done: $(ECO1_FLOW_RESULTS)/6_final.def $(FLOW_RESULTS)/6_final.def flow/eco1_timing.tcl
	rm -rf $(ECO1_TIMING_DIR)
	mkdir -p $(ECO1_TIMING_DIR)
	test -s $(ECO1_SUMMARY)
	$(call eco1_timing_run,base,slow) \
	$(call eco1_timing_run,base,fast) \
	$(call eco1_timing_run,eco1,slow) \
	$(call eco1_timing_run,eco1,fast) \
	status=0; for job in $$(jobs -p); do wait $$job || status=1; done; \
		for run in base_slow base_fast eco1_slow eco1_fast; do \
			test -s $(ECO1_TIMING_DIR)/$$run.rpt || { tail -n 5 $(ECO1_TIMING_DIR)/$$run.log; status=1; }; \
		done; \
		exit $$status
	touch $@

$(ECO1_REPORT): $(ECO1_TIMING_DIR)/done $(ECO1_COMPARE) flow/eco1_report.py
	python3 flow/eco1_report.py --summary $(ECO1_SUMMARY) --compare $(ECO1_COMPARE) \
		--drc $(ECO1_FLOW_REPORTS)/6_eco1_drc.rpt --timing $(ECO1_TIMING_DIR) --output $@.new \
		|| { mv $@.new $@.failed; exit 1; }
	mv $@.new $@

# the changed nets over the cells, with the used spares and the cells that drive the nets marked
$(ECO1_PICTURE): $(ECO1_FLOW_RESULTS)/6_final.def flow/eco1_picture.tcl $(ECO1_FLOW_RESULTS)/6_1_fill.odb
	mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_DEF=$< PICTURE_WIDTH=800 \
		PICTURE_FILE=$(FLOW_WORK)/eco1_region.png ECO1_PICTURE_NETS="$$(sed -n 's/^nets eco1 //p' $(ECO1_SUMMARY))" \
		openroad -no_init -no_splash -exit -gui flow/eco1_picture.tcl > $(FLOW_WORK)/eco1_picture.log 2>&1 \
		|| { tail -n 5 $(FLOW_WORK)/eco1_picture.log; exit 1; }
	convert $(FLOW_WORK)/eco1_region.png -strip -define png:exclude-chunks=date,time -colors 64 PNG8:$@
	test $$(stat -c %s $@) -lt $(ECO1_PICTURE_MAX_BYTES)

# the comparison must fail on a layout with one filler cell moved
check-eco1-compare-bad: $(ECO1_FLOW_RESULTS)/6_final.def
	awk '!done && /^ *- FILLER_/ { sub(/PLACED \( [0-9]+/, "&0"); done = 1 } { print }' $< > $(FLOW_WORK)/eco1_moved.def
	@if python3 flow/eco1_compare.py $(FLOW_RESULTS)/6_final.def $(FLOW_WORK)/eco1_moved.def > $(FLOW_WORK)/eco1_moved.txt; then \
		cat $(FLOW_WORK)/eco1_moved.txt; echo "$@: FAIL: the comparison passed a moved cell"; exit 1; \
	else grep -E '^(cells|fill|compare):|^  cell ' $(FLOW_WORK)/eco1_moved.txt; echo "$@: the comparison fails on a moved cell, as it must"; fi
	rm -f $(FLOW_WORK)/eco1_moved.def
