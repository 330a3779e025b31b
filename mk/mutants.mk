# ----------------------------------------------------------------------------
# mutants.mk
# Proofs of the survivors of the sign-off mutant check
# ----------------------------------------------------------------------------

include tools/mutants.mk

.PHONY: mutant-proofs mutant-proofs-selftest

MUTANT_BUILD := $(BUILD)/mutants
MUTANT_PROVE := python3 formal/mutants/prove.py --core-period=$(CORE_PERIOD)

# ============================================================================
# Survivors
# ============================================================================

MUTANT_21 := 21 (partition run), rtl/fdic_mac_lane.v:165, acc_re[4] inverted in the rounding sum of u_mac.u_lane1

# A proof that fails or does not finish still leaves its result line, so the
# summary decides and names every survivor.
mutant-proofs:
	@mkdir -p $(MUTANT_BUILD)
	@rm -f $(MUTANT_BUILD)/proofs.txt $(MUTANT_BUILD)/lane.txt
	@$(MUTANT_PROVE) --build $(MUTANT_BUILD)/proofs --results $(MUTANT_BUILD)/proofs.txt || true
	$(call lane_mutant_equivalence,s21,$(MUTANT_21),s21_round_bit.patch,$(MUTANT_BUILD)/lane,$(MUTANT_BUILD)/lane.txt)
	@$(MUTANT_PROVE) --summary $(MUTANT_BUILD)/proofs.txt $(MUTANT_BUILD)/lane.txt

# ============================================================================
# Selftest
# ============================================================================

MUTANT_X21 := selftest, acc_re[12] inverted in the rounding sum

# Mutants that do change the ports, and survivor 27 without each of its two
# assumptions. Every one of them must be refuted with a trace.
mutant-proofs-selftest:
	@mkdir -p $(MUTANT_BUILD)
	@rm -f $(MUTANT_BUILD)/selftest.txt $(MUTANT_BUILD)/lane-selftest.txt
	@$(MUTANT_PROVE) --selftest --build $(MUTANT_BUILD)/selftest --results $(MUTANT_BUILD)/selftest.txt || true
	$(call lane_mutant_equivalence,x21,$(MUTANT_X21),x21_round_bit12.patch,$(MUTANT_BUILD)/lane-selftest,$(MUTANT_BUILD)/lane-selftest.txt)
	@$(MUTANT_PROVE) --selftest --summary $(MUTANT_BUILD)/selftest.txt $(MUTANT_BUILD)/lane-selftest.txt
