# ----------------------------------------------------------------------------
# nominal_rate.mk
# Bench runs at the 122.88 MHz grade's sample spacing
# ----------------------------------------------------------------------------

# ============================================================================
# Runs
# ============================================================================

NOMINAL_TOP    := fdic_nominal_tb
NOMINAL_FILES  := tests/nominal_rate/fdic_nominal_tb.sv
NOMINAL_CASE   := tests/cases/nominal_rate
NOMINAL_OUT    := $(BUILD)/nominal_rate
NOMINAL_RUNS   := nominal late_partition
NOMINAL_PERIOD := $(call grade_period,signoff/fdic_122m.toml)

# $(call nominal_run,TEST,PLUSARGS,LOG): passes on BENCH PASS as the last line
nominal_run = $(call simulate,$(NOMINAL_TOP),$(RTL_fdic) $(NOMINAL_FILES),+test=$(1) $(2) +period_ns=$(NOMINAL_PERIOD),$(3))

# The case must be as its generator writes it, and both runs must pass. The
# lines that carry the figures are repeated from each log.
NOMINAL_FIGURES := ^INFO (block time|largest block latency|MAC start|STATUS after the MAC of frame 3|strobes)

.PHONY: nominal-rate nominal-rate-selftest

nominal-rate:
	@mkdir -p $(NOMINAL_OUT)
	@python3 tests/nominal_rate/gen_case.py --check
	@failed=0; \
	for run in $(NOMINAL_RUNS); do \
	    start=$$SECONDS; \
	    if $(call nominal_run,$$run,,$(NOMINAL_OUT)/$$run.log); then \
	        echo "PASS $$run in $$((SECONDS - start)) s"; \
	    else \
	        echo "FAIL $$run, see $(NOMINAL_OUT)/$$run.log"; failed=1; \
	    fi; \
	    grep -hE '$(NOMINAL_FIGURES)' $(NOMINAL_OUT)/$$run.log | sed 's/^INFO /    /'; \
	done; \
	if [ $$failed -eq 0 ]; then \
	    echo "CHECK PASS nominal_rate: samples every 16 cycles checked against the model, STATUS[16] from late partitions"; \
	else \
	    echo "CHECK FAIL nominal_rate: a run failed"; exit 1; \
	fi

# ============================================================================
# Other spacings
# ============================================================================

# The same case written at other spacings into the build folder and run, each
# expecting a block time of 128 times its spacing. The stored case then runs
# with samples 15 and 17 cycles apart in turn, whose strobes keep the
# 16-cycle frame.
NOMINAL_SWEEP         := 15 17 20 32
NOMINAL_SWEEP_FIGURES := ^INFO (block time|largest block latency)

.PHONY: nominal-rate-sweep

nominal-rate-sweep:
	@failed=0; \
	for spacing in $(NOMINAL_SWEEP); do \
	    dir=$(NOMINAL_OUT)/sweep/$$spacing; rm -rf $$dir; mkdir -p $$dir; \
	    if ! python3 tests/nominal_rate/gen_case.py --spacing $$spacing --out $$dir/case > $$dir/case.log 2>&1; then \
	        echo "FAIL spacing $$spacing: the case was not written, see $$dir/case.log"; failed=1; continue; \
	    fi; \
	    if $(call nominal_run,nominal,+case_dir=$$dir/case +case_spacing=$$spacing,$$dir/nominal.log); then \
	        echo "PASS spacing $$spacing: $$(grep -h -E '$(NOMINAL_SWEEP_FIGURES)' $$dir/nominal.log | sed 's/^INFO //' | paste -sd ';' - | sed 's/;/; /g')"; \
	    else \
	        echo "FAIL spacing $$spacing, see $$dir/nominal.log"; failed=1; \
	    fi; \
	done; \
	dir=$(NOMINAL_OUT)/sweep/jitter; mkdir -p $$dir; \
	if $(call nominal_run,nominal,+jitter,$$dir/nominal.log); then \
	    echo "PASS spacing 15 and 17 in turn: $$(grep -h -E '$(NOMINAL_SWEEP_FIGURES)' $$dir/nominal.log | sed 's/^INFO //' | paste -sd ';' - | sed 's/;/; /g')"; \
	else \
	    echo "FAIL spacing 15 and 17 in turn, see $$dir/nominal.log"; failed=1; \
	fi; \
	if [ $$failed -eq 0 ]; then \
	    echo "CHECK PASS nominal_rate_sweep: spacings $(NOMINAL_SWEEP), and 15 and 17 in turn, checked against the model"; \
	else \
	    echo "CHECK FAIL nominal_rate_sweep: a spacing failed"; exit 1; \
	fi

# ============================================================================
# Failure on bad inputs
# ============================================================================

# Each bad input must fail its run with the error that names it: an expected
# sample changed by one bit, samples 15 cycles apart, a latency limit below
# the measured figure, a stall that drops a block, and a legal spacing in the
# frame that the late_partition run sends early.
NOMINAL_BAD := $(NOMINAL_OUT)/selftest

# $(call nominal_bad,NAME,TEST,PLUSARGS,PATTERN)
define nominal_bad
if $(call nominal_run,$(2),$(3),$(NOMINAL_BAD)/$(1).log); then \
    echo "selftest $(1): the run passed"; failed=1; \
elif first=$$(grep -m 1 -E '$(4)' $(NOMINAL_BAD)/$(1).log); then \
    echo "fails as it must: $(1): $${first#ERROR at cycle *: }"; \
else \
    echo "selftest $(1): failed for another cause, see $(NOMINAL_BAD)/$(1).log"; failed=1; \
fi;
endef

nominal-rate-selftest:
	@rm -rf $(NOMINAL_BAD) && mkdir -p $(NOMINAL_BAD) && cp -r $(NOMINAL_CASE) $(NOMINAL_BAD)/case
	@python3 -c 'import sys; path = sys.argv[1]; lines = open(path).readlines(); line = 1 + 5 * 128 + 58; \
	 lines[line] = f"{int(lines[line], 16) ^ 1:06x}\n"; open(path, "w").writelines(lines)' $(NOMINAL_BAD)/case/exp.hex
	@failed=0; \
	$(call nominal_bad,doctored_sample,nominal,+case_dir=$(NOMINAL_BAD)/case,block 5 sample 58: out_data) \
	$(call nominal_bad,spacing_15,nominal,+spacing=15,block time 1920.00 cycles over 8 intervals. expected 2048) \
	$(call nominal_bad,latency_limit,nominal,+latency_limit=2400,largest block latency 2440 cycles. above 2400) \
	$(call nominal_bad,stall,nominal,+stall=6000,OUT_DROP_COUNT: register 024 reads 00000001) \
	$(call nominal_bad,legal_late_frame,late_partition,+late_spacing=16,STATUS after the MAC of frame 3 reads 0000ff0f) \
	if [ $$failed -eq 0 ]; then \
	    echo "CHECK PASS nominal_rate_selftest: each bad input failed its run"; \
	else \
	    echo "CHECK FAIL nominal_rate_selftest: a bad input passed or failed for another cause"; exit 1; \
	fi
