# own checks of the ECO 1 layout; included by the top Makefile

ECO1_LAYOUT ?= $(FLOW_WORK)/results/asap7/maluku_l1d/eco1
ECO1_SIGNOFF ?= $(BUILD)/signoff/eco1
ECO1_CHECKS_DIR ?= $(BUILD)/checks_eco1
ECO1_SPARES ?= eco/eco1_spares.txt
ECO1_THREADS ?= 4
ECO1_LAYOUT_FILES := 6_final.odb 6_final.def 6_final.sdc 6_final.spef 6_final.v 6_final.gds

# The checks read the ECO's layout and never build it. A sub-make that is pointed at the layout with FLOW_RESULTS
# is told that its files are old, since the flow's rules would otherwise remake a missing stage in the ECO's
# folder from the base's.
ECO1_READ_ONLY := $(foreach stage,2_floorplan.odb 3_place.odb 4_cts.odb 5_route.odb 6_1_fill.odb 6_final.def 6_final.gds,\
	-o $(ECO1_LAYOUT)/$(stage))

ECO1_OWN_CHECKS := eco1-check-floorplan eco1-scan-shift eco1-reset-xcheck-netlist eco1-slvt-share eco1-check-clock-tree

.PHONY: eco1-own-checks eco1-layout-present eco1-floorplan-report $(ECO1_OWN_CHECKS)

eco1-own-checks: eco1-layout-present
	@failed=""; \
		for check in $(ECO1_OWN_CHECKS); do \
			$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
		done; \
		test -z "$$failed" || { echo "$@: FAIL:$$failed"; exit 1; }; \
		echo "$@: $(words $(ECO1_OWN_CHECKS)) checks pass on $(ECO1_LAYOUT)"

eco1-layout-present:
	@for file in $(ECO1_LAYOUT_FILES); do \
		test -s $(ECO1_LAYOUT)/$$file || { echo "$@: FAIL: no $(ECO1_LAYOUT)/$$file"; exit 1; }; \
	done

# floorplan and settings, with the spares that the ECO takes
# The report is written from the final database in a session of the flow, which gives the placement script its
# corners and constraints. Every folder of the session is the check's own, so nothing lands in the ECO's results.
ECO1_FLOORPLAN_DIR := $(abspath $(ECO1_CHECKS_DIR))/floorplan
ECO1_FLOORPLAN_REPORT := $(ECO1_FLOORPLAN_DIR)/3_place_floorplan.rpt

eco1-floorplan-report: eco1-layout-present
	@rm -rf $(ECO1_FLOORPLAN_DIR)
	@mkdir -p $(ECO1_FLOORPLAN_DIR)
	@$(FLOW_MAKE) NUM_CORES=$(ECO1_THREADS) FLOW_VARIANT=eco1 RESULTS_DIR=$(abspath $(ECO1_LAYOUT)) \
		REPORTS_DIR=$(ECO1_FLOORPLAN_DIR) LOG_DIR=$(ECO1_FLOORPLAN_DIR) OBJECTS_DIR=$(ECO1_FLOORPLAN_DIR) \
		RUN_SCRIPT=$(CURDIR)/flow/eco1_floorplan_report.tcl RUN_LOG_NAME_STEM=report run \
		> $(ECO1_FLOORPLAN_DIR)/make.log 2>&1; \
		status=$$?; grep '^eco1 floorplan report:' $(ECO1_FLOORPLAN_DIR)/report.log; \
		test $$status -eq 0 -a -s $(ECO1_FLOORPLAN_REPORT) \
			&& grep -q '^eco1 floorplan report: written' $(ECO1_FLOORPLAN_DIR)/report.log \
			|| { tail -n 5 $(ECO1_FLOORPLAN_DIR)/make.log; echo "$@: FAIL (exit $$status, see $(ECO1_FLOORPLAN_DIR))"; exit 1; }

eco1-check-floorplan: eco1-floorplan-report
	python3 scripts/check_floorplan.py --config flow/config.mk --spares-used $(ECO1_SPARES) $(ECO1_FLOORPLAN_REPORT)

# the base's checks, on the ECO's layout and in folders of their own
eco1-scan-shift: eco1-layout-present
	$(MAKE) --no-print-directory scan-shift SCAN_LAYOUT=$(ECO1_LAYOUT)/6_final.def CHECKS_DIR=$(ECO1_CHECKS_DIR) \
		XCHECK_DIR=$(ECO1_CHECKS_DIR)

eco1-reset-xcheck-netlist:
	$(MAKE) --no-print-directory reset-xcheck-netlist XCHECK_NETLIST=$(ECO1_SIGNOFF)/layout/final.v \
		XCHECK_DIR=$(ECO1_CHECKS_DIR)

eco1-slvt-share: eco1-layout-present
	$(MAKE) --no-print-directory slvt-share NETLIST=$(ECO1_LAYOUT)/6_final.def

eco1-check-clock-tree: eco1-layout-present
	$(MAKE) --no-print-directory check-clock-tree FLOW_RESULTS=$(ECO1_LAYOUT) CLOCK_TREE_DIR=$(ECO1_CHECKS_DIR)/clock_tree \
		$(ECO1_READ_ONLY)
