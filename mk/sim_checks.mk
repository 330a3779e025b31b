# ----------------------------------------------------------------------------
# sim_checks.mk
# Bench runs with the scheduler checks bound in
# ----------------------------------------------------------------------------

# ============================================================================
# Scheduler checks
# ============================================================================

# Sign-off's bench may not reach inside the design, so the checks of the
# scheduler's internal prediction and restart hold are bound in here, on the
# same runs. A run passes with BENCH PASS, exit 0 and a summary line that
# counts decisions and no error, so a check that was not bound fails.
SIM_CHECKS_OUT   := $(BUILD)/sim_checks
SIM_CHECKS_FILES := tb/checks/fdic_scheduler_checks.sv

# $(call sim_checks,ROOT,OUT[,DESIGN]): every bench run of the sources under
# ROOT, run from ROOT, as the design description DESIGN (ROOT/design.json
# unless given) lists them
define sim_checks
failed=0; mkdir -p $(2); \
files="$$(python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(*(d["files"] + d["bench"]["files"]))' $(or $(3),$(1)/design.json))"; \
while IFS=$$'\t' read -r -u 3 name words; do \
    log=$(abspath $(2))/$$name.log; \
    (cd $(1) && $(SIMULATOR) sim $(SIM_MODELS) $$files $(abspath $(SIM_CHECKS_FILES)) --top $(BENCH_TOP) --seed 1 \
        --threads $(THREADS) $$words +period_ns=$(PERIOD)) > $$log 2>&1; status=$$?; \
    summary=$$(grep -h '^CHECK scheduler:' $$log | tail -n 1); \
    if [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $$log && echo "$$summary" | grep -qE ' [1-9][0-9]* decisions, .* 0 errors$$'; then \
        echo "PASS $$name: $${summary#CHECK scheduler: }"; \
    else \
        echo "FAIL $$name: exit $$status, $${summary:-no summary}, see $$log"; failed=1; \
    fi; \
done 3< <(python3 -c 'import json, sys; [print(run.replace("+", "").replace(" ", ","), run, sep="\t") for run in json.load(open(sys.argv[1]))["bench"]["plusargs"]]' $(or $(3),$(1)/design.json)); \
[ $$failed -eq 0 ]
endef

.PHONY: sim-checks sim-checks-selftest

sim-checks:
	@$(call sim_checks,.,$(SIM_CHECKS_OUT)) && echo "CHECK PASS sim_checks: every run with the scheduler checks bound in" \
	 || { echo "CHECK FAIL sim_checks: a run failed or was not checked"; exit 1; }

# The restart run on a copy whose restart does not wait for the owed MAC
# must fail.
SIM_CHECKS_BAD := $(SIM_CHECKS_OUT)/selftest

sim-checks-selftest:
	@rm -rf $(SIM_CHECKS_BAD) && mkdir -p $(SIM_CHECKS_BAD)/source
	@tar cf - $(MUTANT_SOURCES) | tar xf - -C $(SIM_CHECKS_BAD)/source
	@patch -d $(SIM_CHECKS_BAD)/source -p1 -s < tests/mutants/restart_not_owed.patch
	@python3 -c 'import json, sys; p = sys.argv[1] + "/design.json"; d = json.load(open(p)); \
	 d["bench"]["plusargs"] = [run for run in d["bench"]["plusargs"] if run == "+test=restart"]; json.dump(d, open(p, "w"))' $(SIM_CHECKS_BAD)/source
	@if ( $(call sim_checks,$(SIM_CHECKS_BAD)/source,$(SIM_CHECKS_BAD)/sim) ) > $(SIM_CHECKS_BAD)/result.txt 2>&1; then \
	     cat $(SIM_CHECKS_BAD)/result.txt; echo "CHECK FAIL sim_checks_selftest: the restart that does not wait passed"; exit 1; \
	 elif grep -q 'errors' $(SIM_CHECKS_BAD)/sim/*.log && grep -qh 'scheduler check: restart strobe' $(SIM_CHECKS_BAD)/sim/*.log; then \
	     echo "CHECK PASS sim_checks_selftest: the restart that does not wait failed the check"; \
	 else \
	     cat $(SIM_CHECKS_BAD)/result.txt; echo "CHECK FAIL sim_checks_selftest: the bad copy failed for another reason"; exit 1; \
	 fi
