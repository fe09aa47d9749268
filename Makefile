SHELL := /bin/bash
BUILD ?= build
THREADS ?= 8
SIGNOFF_CONFIG ?= signoff/maluku_l1d.toml
# the design description: the base's, or a generated one that names a patched copy of the sources
DESIGN_JSON ?= design.json

# the core clock's functional period, the one setting of the configuration that every step reads
# The constraints take it from the environment, which sign-off sets from the configuration's modes.
CONFIG_PERIOD := $(shell python3 scripts/config_period.py --make $(SIGNOFF_CONFIG) 2>&1)
ifneq ($(.SHELLSTATUS),0)
$(error $(CONFIG_PERIOD))
endif
CORE_FUNC_PERIOD_PS := $(word 1,$(CONFIG_PERIOD))
CORE_FUNC_PERIOD_NS := $(word 2,$(CONFIG_PERIOD))

# a trial may give another period on the command line, in both units
ifneq ($(CORE_FUNC_PERIOD_PS) $(CORE_FUNC_PERIOD_NS),$(CONFIG_PERIOD))
ifneq ($(CORE_FUNC_PERIOD_PS),$(word 1,$(CONFIG_PERIOD)))
$(info CORE_FUNC_PERIOD_PS is $(CORE_FUNC_PERIOD_PS) ps from the command line, not $(word 1,$(CONFIG_PERIOD)) ps from $(SIGNOFF_CONFIG))
endif
ifneq ($(shell python3 -c 'print(abs(float("$(CORE_FUNC_PERIOD_PS)") - 1000 * float("$(CORE_FUNC_PERIOD_NS)")) < 1e-6)' 2>&1),True)
$(error CORE_FUNC_PERIOD_PS=$(CORE_FUNC_PERIOD_PS) and CORE_FUNC_PERIOD_NS=$(CORE_FUNC_PERIOD_NS) are not the same period)
endif
endif
export CORE_FUNC_PERIOD_PS CORE_FUNC_PERIOD_NS

RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")

.PHONY: all lint ci signoff-ci signoff handoff clean

all: signoff handoff

include tools/tools.mk
-include tools/pnr.mk
-include flow/flow.mk
-include flow/handoff.mk
-include tb/tb.mk
-include tb/config_reset.mk
-include model/model.mk
-include tools/xcheck.mk
-include scripts/checks.mk
-include scripts/views.mk
-include scripts/ir_map.mk
-include scripts/power_modes.mk
-include formal/mutants.mk
-include flow/grade1100.mk
-include flow/handoff_grade.mk
-include flow/tall.mk
-include flow/handoff_tall.mk

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM --top-module maluku_l1d \
		$(RTL_FILES) rtl/models/*.sv

# the landing checks: the bench and its mutants, the proof of the mutant that no port shows, then the flow
# through placement
# The tall-slot derivative's checks run beside the others in a make of their own, in its own build folder, and
# their log follows once both have ended.
CI_TALL_LOG := $(BUILD)/ci_tall.log

.PHONY: ci-main ci-tall

ci: macro-views
	@mkdir -p $(BUILD)
	@$(MAKE) --no-print-directory ci-tall > $(CI_TALL_LOG) 2>&1 & tall=$$!; \
		$(MAKE) --no-print-directory ci-main; main=$$?; \
		wait $$tall; tall_status=$$?; \
		echo "ci: the tall-slot derivative's checks, exit $$tall_status:"; cat $(CI_TALL_LOG); \
		test $$main -eq 0 -a $$tall_status -eq 0 || { echo "ci: FAIL (exit $$main, and $$tall_status for the derivative)"; exit 1; }
	@echo "ci: 7 passed, 0 failed"

ci-main: signoff-ci signoff-ci-grade config-reset-check mutant-proofs ci-flow

ci-tall: signoff-ci-tall ci-flow-tall

# sign-off reads the macro views without their own power
signoff-ci signoff-early-place: macro-views

signoff-ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/ci

# the whole sign-off of the 1.0 GHz block: every stage to GDS, the sign-off command, then the project's own checks
FINAL_RESULTS := $(BUILD)/flow/results/asap7/maluku_l1d/base
SIGNOFF_FULL := $(BUILD)/signoff/full
# --record once a change moves the figures
SIGNOFF_OPTIONS ?=

.PHONY: signoff-base signoff-main

signoff: signoff-main signoff-grade signoff-tall

# the 1.0 GHz block, with the proof of its routed netlist against the RTL
signoff-main: signoff-base
	$(MAKE) --no-print-directory equivalence-final
	$(MAKE) --no-print-directory config-reset-check

signoff-base: macro-views gds final
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --out $(SIGNOFF_FULL) $(SIGNOFF_OPTIONS)
	$(MAKE) --no-print-directory reset-xcheck
	$(MAKE) --no-print-directory reset-xcheck-netlist XCHECK_NETLIST=$(SIGNOFF_FULL)/layout/final.v
	$(MAKE) --no-print-directory scan-shift SCAN_LAYOUT=$(FINAL_RESULTS)/6_final.def
	$(MAKE) --no-print-directory slvt-share NETLIST=$(FINAL_RESULTS)/6_final.def
	$(MAKE) --no-print-directory check-floorplan check-clock-tree

# the IR maps of the sign-off run's drop are part of the hand-off
handoff: ir-map handoff-grade handoff-tall

clean:
	rm -rf $(BUILD)/*
