# ----------------------------------------------------------------------------
# proofs.mk
# Proofs of the scheduler's MAC-start prediction
# ----------------------------------------------------------------------------

.PHONY: scheduler-proof scheduler-proof-selftest scheduler-converse

PROOF_BUILD   := $(BUILD)/scheduler
PROOF_FORMAL  := formal/scheduler
PROOF_SOURCES := $(PROOF_FORMAL)/cells.v $(PROOF_FORMAL)/prediction.sv $(PROOF_FORMAL)/users_ready.sv \
                 $(PROOF_FORMAL)/scheduler.sby $(PROOF_FORMAL)/users_ready.sby \
                 rtl/fdic_clock_gate.v rtl/fdic_scheduler.v rtl/fdic_sram_1p_512x64.v rtl/fdic_spec_buffer.v

# The solver has its own limit of 600 s, and this one also stops the trace
# replay, so a run that ends neither way is no answer.
PROOF_LIMIT := 900

# ============================================================================
# One run
# ============================================================================

# $(call scheduler_sby,NAME,SBY,TASK,PATCH,RESULT): task TASK of SBY on a
# copy of the sources with PATCH applied, as one line of RESULT
define scheduler_sby
@rm -rf $(PROOF_BUILD)/$(1) && mkdir -p $(PROOF_BUILD)/$(1)
@started=$$(date +%s); copy=$(PROOF_BUILD)/$(1); verdict=undecided; detail="the run did not start, see $$copy"; \
 tar cf - $(PROOF_SOURCES) | tar xf - -C $$copy \
 && { [ -z "$(4)" ] || patch -s -p1 --batch -d $$copy -i $(CURDIR)/$(PROOF_FORMAL)/$(4); } \
 && { (cd $$copy/$(PROOF_FORMAL) && timeout $(PROOF_LIMIT) sby -f -d $(abspath $(PROOF_BUILD)/$(1))/sby $(2) $(3)) > $$copy/sby.out 2>&1; \
      status=$$(cut -d' ' -f1 $$copy/sby/status 2>/dev/null); \
      trace=$$(find $$copy/sby -name trace.vcd 2>/dev/null | head -n 1); \
      failed=$$(grep -m 1 'failed assertion' $$copy/sby.out | sed -n 's/.*failed assertion \([^ ]*\) at .* step \([0-9]*\)$$/\1 in step \2/p'); \
      case "$$status" in \
          PASS) verdict=proved; detail="$$(grep -ho 'successful proof by k-induction' $$copy/sby.out || echo unbounded, PDR)";; \
          FAIL) if [ -s "$$trace" ] && [ -n "$$failed" ]; then verdict=refuted; detail="$${failed##*.}, $$trace"; \
                else detail="FAIL without a trace, see $$copy/sby.out"; fi;; \
          *) detail="status $${status:-missing} after the limit or an error, see $$copy/sby.out";; \
      esac; }; \
 printf '%s\t%s\t%s\t%s\n' '$(1)' "$$verdict" "$$(( $$(date +%s) - started ))" "$$detail" > $(5); \
 printf '%-22s %-10s %5s s  %s\n' $$(cut -f1-3 $(5)) "$$(cut -f4 $(5))"
endef

# $(call scheduler_summary,CHECK,VERDICT,RESULTS): passes when every result
# file holds VERDICT
define scheduler_summary
@failed=0; names=""; \
 for result in $(3); do \
     if [ -s $$result ] && [ "$$(cut -f2 $$result)" = '$(2)' ]; then names="$$names, $$(cut -f1 $$result) $(2)"; \
     else failed=1; names="$$names, $$(basename $$result .txt) $$(cut -f2 $$result 2>/dev/null || echo missing)"; fi; \
 done; \
 if [ $$failed -eq 0 ]; then echo "CHECK PASS $(1): $${names#, }"; else echo "CHECK FAIL $(1): $${names#, }"; exit 1; fi
endef

# ============================================================================
# Proofs
# ============================================================================

# go high in a cycle only if go_next was high in the cycle before, from
# reset on, by PDR and again by k-induction with the phase as invariant, and
# the users_ready register of the spectrum buffer that the first two take
scheduler-proof:
	$(call scheduler_sby,prediction,scheduler.sby,prediction,,$(PROOF_BUILD)/prediction.txt)
	$(call scheduler_sby,prediction_induction,scheduler.sby,prediction_induction,,$(PROOF_BUILD)/prediction_induction.txt)
	$(call scheduler_sby,users_ready,users_ready.sby,,,$(PROOF_BUILD)/users_ready.txt)
	$(call scheduler_summary,scheduler_proof,proved,$(addprefix $(PROOF_BUILD)/,prediction.txt prediction_induction.txt users_ready.txt))

# go_next is not always followed by go. A partition whose engine was busy at
# the strobe keeps fft_done low past phase 1,064, and this run must find
# that trace.
scheduler-converse:
	$(call scheduler_sby,converse,scheduler.sby,converse,,$(PROOF_BUILD)/converse.txt)
	$(call scheduler_summary,scheduler_converse,refuted,$(PROOF_BUILD)/converse.txt)

# ============================================================================
# Selftest
# ============================================================================

# Every run below must end with a counterexample: go_next without the
# parts_ready term, go_next without the deadline term (traced by BMC to the
# deadline), the proof without its fft_done rule, and a users_ready register
# that also takes the current user_off.
scheduler-proof-selftest:
	$(call scheduler_sby,selftest_parts_term,scheduler.sby,prediction,parts_term.patch,$(PROOF_BUILD)/selftest_parts_term.txt)
	$(call scheduler_sby,selftest_deadline_term,scheduler.sby,deadline,deadline_term.patch,$(PROOF_BUILD)/selftest_deadline_term.txt)
	$(call scheduler_sby,selftest_done_rule,scheduler.sby,no_done_rule,,$(PROOF_BUILD)/selftest_done_rule.txt)
	$(call scheduler_sby,selftest_users_ready,users_ready.sby,,ready_user_off.patch,$(PROOF_BUILD)/selftest_users_ready.txt)
	$(call scheduler_summary,scheduler_proof_selftest,refuted,$(addprefix $(PROOF_BUILD)/,selftest_parts_term.txt selftest_deadline_term.txt selftest_done_rule.txt selftest_users_ready.txt))
