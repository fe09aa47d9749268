# sequential equivalence of surviving mutants against the released RTL; included by the top Makefile
# Each proof builds a mutated copy of the lookup unit from the committed RTL, so no second RTL file is kept.

FORMAL_DIR ?= $(BUILD)/formal
MUTANT_PROOFS := 97
MUTANT_PROOF_BUDGET_S ?= 600
LOOKUP_PROOF_RTL := rtl/l1d_pkg.sv rtl/l1d_conflict.sv rtl/l1d_clock_gate.sv rtl/models/icg_model.sv rtl/l1d_lookup.sv

.PHONY: mutant-proofs $(addprefix mutant-proof-,$(MUTANT_PROOFS))

mutant-proofs: $(addprefix mutant-proof-,$(MUTANT_PROOFS))

# PROOF_EDIT replaces the mutant's own edit, for the bad input
# The edit must change exactly one line besides the module name. Yosys and ABC each run on one thread. Only
# "Networks are equivalent" passes, and a counterexample, an undecided result or a time-out fails.
$(addprefix mutant-proof-,$(MUTANT_PROOFS)): mutant-proof-%: $(LOOKUP_PROOF_RTL) formal/lookup_miter.tcl
	@mkdir -p $(FORMAL_DIR)/$*
	@rm -f $(FORMAL_DIR)/$*/*
	@edit=$(or $(PROOF_EDIT),formal/mutant$*.sed); test -f $$edit || { echo "$@: FAIL: no edit $$edit"; exit 1; }; \
		sed -e 's/^module l1d_lookup$$/module l1d_lookup_mutant/' -f $$edit rtl/l1d_lookup.sv > $(FORMAL_DIR)/$*/mutant.sv; \
		changed=$$(diff rtl/l1d_lookup.sv $(FORMAL_DIR)/$*/mutant.sv | grep -c '^>'); \
		test $$changed -eq 2 || { echo "$@: FAIL: $$edit changed $$((changed - 1)) lines of rtl/l1d_lookup.sv, not one"; exit 1; }; \
		diff --old-line-format= --unchanged-line-format= --new-line-format='  line %dn: %L' rtl/l1d_lookup.sv \
			$(FORMAL_DIR)/$*/mutant.sv | grep -v 'module l1d_lookup_mutant' | sed -E 's/: +/: /'
	@start=$$(date +%s); \
		MITER_RTL="$(LOOKUP_PROOF_RTL)" MITER_MUTANT=$(FORMAL_DIR)/$*/mutant.sv MITER_AIG=$(FORMAL_DIR)/$*/miter.aig \
		MITER_STAT=$(FORMAL_DIR)/$*/miter_stat.txt timeout $(MUTANT_PROOF_BUDGET_S) \
		yosys -q -l $(FORMAL_DIR)/$*/miter.log -c formal/lookup_miter.tcl > /dev/null 2>&1 \
		|| { echo "$@: FAIL: the miter was not built (see $(FORMAL_DIR)/$*/miter.log)"; exit 1; }; \
		timeout $$(( $(MUTANT_PROOF_BUDGET_S) - $$(date +%s) + start )) \
		yosys-abc -c "read_aiger $(FORMAL_DIR)/$*/miter.aig; print_stats; dprove -v" > $(FORMAL_DIR)/$*/dprove.log 2>&1; \
		status=$$?; seconds=$$(( $$(date +%s) - start )); \
		grep -E 'i/o = ' $(FORMAL_DIR)/$*/dprove.log | sed 's/\x1b\[[0-9;]*m//g; s/^/  /'; \
		grep -E '^Networks are ' $(FORMAL_DIR)/$*/dprove.log | sed 's/^/  /'; \
		if [ $$status -eq 124 ]; then echo "$@: FAIL: no answer within $(MUTANT_PROOF_BUDGET_S) s"; exit 1; fi; \
		grep -Eq 'i/o = +[0-9]+/ +1  lat = +[1-9]' $(FORMAL_DIR)/$*/dprove.log \
			|| { echo "$@: FAIL: the miter has no single output or no register (see $(FORMAL_DIR)/$*/dprove.log)"; exit 1; }; \
		if [ $$status -eq 0 ] && grep -q '^Networks are equivalent\.' $(FORMAL_DIR)/$*/dprove.log; then \
			echo "$@: PASS: equivalent to the released l1d_lookup at its outputs from a start of zeros ($$seconds s)"; \
		else \
			echo "$@: FAIL: not proven equivalent (exit $$status, see $(FORMAL_DIR)/$*/dprove.log)"; exit 1; \
		fi

# mutant 98 changes only the owners of pending allocations, which the unit alone shows, so it is checked on the
# whole block under the interface's rules, with the mutant modelled beside the RTL (formal/mutant98_check.sv)
# The engine runs on one thread within the budget in formal/mutant98.sby. Only a full proof passes.
.PHONY: mutant-proof-98

mutant-proof-98: formal/mutant98.sby formal/mutant98_check.sv $(RTL_FILES)
	@mkdir -p $(FORMAL_DIR)
	@start=$$(date +%s); \
		timeout 3700 sby -f -j 1 -d $(FORMAL_DIR)/98 formal/mutant98.sby > $(FORMAL_DIR)/98.log 2>&1; \
		status=$$?; seconds=$$(( $$(date +%s) - start )); \
		frame=$$(sed -n 's/.*engine_0: *\([0-9][0-9]*\) : .*/\1/p' $(FORMAL_DIR)/98.log | sort -n | tail -n 1); \
		verdict=$$(sed -n 's/.*DONE (\([A-Z]*\).*/\1/p' $(FORMAL_DIR)/98.log); \
		if [ $$status -eq 0 ] && [ "$$verdict" = PASS ]; then \
			echo "$@: PASS: the release decision of the mutant equals the block's in every cycle ($$seconds s)"; \
		elif [ "$$verdict" = FAIL ]; then \
			echo "$@: FAIL: counterexample after $$seconds s (see $(FORMAL_DIR)/98.log and its trace)"; exit 1; \
		else \
			echo "$@: FAIL: $${verdict:-no verdict} (exit $$status) after $$seconds s, no counterexample within $${frame:-0} cycles (see $(FORMAL_DIR)/98.log)"; \
			exit 1; \
		fi
