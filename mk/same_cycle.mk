# ----------------------------------------------------------------------------
# same_cycle.mk
# Bench runs of register writes in an event's cycle
# ----------------------------------------------------------------------------

# ============================================================================
# Runs
# ============================================================================

SAME_CYCLE_TOP   := fdic_same_cycle_tb
SAME_CYCLE_FILES := tests/same_cycle/fdic_same_cycle_tb.sv
SAME_CYCLE_OUT   := $(BUILD)/same_cycle
SAME_CYCLE_RUNS  := counter_clear hold_clear

# $(call same_cycle_run,TEST,RTL,LOG): passes on BENCH PASS as the last line
same_cycle_run = $(call simulate,$(SAME_CYCLE_TOP),$(2) $(SAME_CYCLE_FILES),+test=$(1) +period_ns=$(PERIOD),$(3))

SAME_CYCLE_FIGURES := ^(INFO largest block latency|FIGURE )

.PHONY: same-cycle same-cycle-selftest

same-cycle:
	@mkdir -p $(SAME_CYCLE_OUT)
	@failed=0; \
	for run in $(SAME_CYCLE_RUNS); do \
	    start=$$SECONDS; \
	    if $(call same_cycle_run,$$run,$(RTL_fdic),$(SAME_CYCLE_OUT)/$$run.log); then \
	        echo "PASS $$run in $$((SECONDS - start)) s"; \
	    else \
	        echo "FAIL $$run, see $(SAME_CYCLE_OUT)/$$run.log"; failed=1; \
	    fi; \
	    grep -hE '$(SAME_CYCLE_FIGURES)' $(SAME_CYCLE_OUT)/$$run.log | sed 's/^INFO /    /; s/^FIGURE /    figure /'; \
	done; \
	if [ $$failed -eq 0 ]; then \
	    echo "CHECK PASS same_cycle: counter clears in the cycle of their events, and the pair-127 hold against a USER_CTRL write in the offer's cycle"; \
	else \
	    echo "CHECK FAIL same_cycle: a run failed"; exit 1; \
	fi

# ============================================================================
# Failure on the old lines
# ============================================================================

# Each patch restores a line of release 4.0 in a copy of the RTL, and its
# run must fail with the error that names the fault: the registered counter
# clear loses the MAC counted in the clear's own cycle, and the hold's
# exception that reads USER_CTRL before the offer's cycle lets the word in.
SAME_CYCLE_BAD := $(SAME_CYCLE_OUT)/selftest

# $(call same_cycle_bad,PATCH,TEST,PATTERN)
define same_cycle_bad
dir=$(SAME_CYCLE_BAD)/$(1); mkdir -p $$dir && cp -r rtl $$dir/; \
if ! patch -d $$dir -p1 --forward --no-backup-if-mismatch -s < tests/mutants/$(1).patch > $$dir/patch.log 2>&1; then \
    echo "selftest $(1): the patch does not apply, see $$dir/patch.log"; failed=1; \
elif $(call same_cycle_run,$(2),$(addprefix $$dir/,$(RTL_fdic)),$$dir/$(2).log); then \
    echo "selftest $(1): $(2) passed"; failed=1; \
elif first=$$(grep -m 1 '^ERROR' $$dir/$(2).log) && grep -qE '$(3)' <<< "$$first"; then \
    echo "fails as it must: $(1): $${first#ERROR at cycle *: }"; \
else \
    echo "selftest $(1): $(2) failed for another cause, see $$dir/$(2).log"; failed=1; \
fi;
endef

same-cycle-selftest:
	@rm -rf $(SAME_CYCLE_BAD) && mkdir -p $(SAME_CYCLE_BAD)
	@failed=0; \
	$(call same_cycle_bad,clear_registered,counter_clear,^ERROR at cycle [0-9]+: BLOCK_COUNT cleared in cycle m - 1 of frame 2 reads 00000000, expected 00000001) \
	$(call same_cycle_bad,hold_pass_bit_before,hold_clear,^ERROR at cycle [0-9]+: pair 127 of user 2, .* inside the pair-127 hold) \
	if [ $$failed -eq 0 ]; then \
	    echo "CHECK PASS same_cycle_selftest: both old lines failed their runs"; \
	else \
	    echo "CHECK FAIL same_cycle_selftest: an old line passed or failed for another cause"; exit 1; \
	fi
