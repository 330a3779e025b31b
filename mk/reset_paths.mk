# ----------------------------------------------------------------------------
# reset_paths.mk
# Asynchronous reset paths of the APB bridge
# ----------------------------------------------------------------------------

# ============================================================================
# Check
# ============================================================================

RESET_PATHS_OUT  := $(BUILD)/checks/reset_paths
RESET_PATHS_LIBS  = $(CELL_LIB) $(MACRO_LIBS)
RESET_PATHS_PART := $(BUILD)/synth/fdic_part/synth.v
RESET_PATHS_TOP  := $(BUILD)/synth/fdic/synth.v

# $(call reset_paths,TOP_NETLIST,LOG)
reset_paths = RESET_PATHS_LIBS="$(RESET_PATHS_LIBS)" RESET_PATHS_NETLISTS="$(RESET_PATHS_PART) $(1)" \
              $(RESET_PATHS_TIMER) scripts/reset_paths/check.tcl > $(2) 2>&1; status=$$?; \
              grep -E '^(rst_n|presetn|CHECK)' $(2); \
              grep -q '^CHECK PASS reset_paths' $(2) && [ $$status -eq 0 ]

.PHONY: reset-paths reset-paths-selftest

reset-paths: $(RESET_PATHS_PART) $(RESET_PATHS_TOP)
	@mkdir -p $(RESET_PATHS_OUT)
	@$(call reset_paths,$(RESET_PATHS_TOP),$(RESET_PATHS_OUT)/reset_paths.log)

# Each doctored copy of the top's netlist must fail: the bridge's view of the
# core reset as a buffer, and acc_valid reset by the APB reset. The netlists
# as built must fail too when no core period is given.
reset-paths-selftest: $(RESET_PATHS_PART) $(RESET_PATHS_TOP)
	@mkdir -p $(RESET_PATHS_OUT)/selftest
	@failed=0; \
	 for fault in core_up core_side; do \
	     python3 scripts/reset_paths/doctor.py --fault $$fault $(RESET_PATHS_TOP) -o $(RESET_PATHS_OUT)/selftest/$$fault.v > /dev/null || { failed=1; continue; }; \
	     if ( $(call reset_paths,$(RESET_PATHS_OUT)/selftest/$$fault.v,$(RESET_PATHS_OUT)/selftest/$$fault.log) ) > /dev/null; then \
	         echo "$$fault: passed, but must fail"; failed=1; \
	     else \
	         echo "$$fault: $$(grep '^CHECK' $(RESET_PATHS_OUT)/selftest/$$fault.log || echo no verdict)"; \
	         grep -q '^CHECK FAIL reset_paths: \(rst_n\|presetn\) reaches' $(RESET_PATHS_OUT)/selftest/$$fault.log || failed=1; \
	     fi; \
	 done; \
	 if ( unset CORE_PERIOD; $(call reset_paths,$(RESET_PATHS_TOP),$(RESET_PATHS_OUT)/selftest/no_period.log) ) > /dev/null; then \
	     echo "no_period: passed, but must fail"; failed=1; \
	 else \
	     echo "no_period: $$(grep '^CHECK' $(RESET_PATHS_OUT)/selftest/no_period.log || echo no verdict)"; \
	     grep -q '^CHECK FAIL reset_paths: no core period' $(RESET_PATHS_OUT)/selftest/no_period.log || failed=1; \
	 fi; \
	 if [ $$failed -eq 0 ]; then echo "CHECK PASS reset_paths_selftest: both doctored netlists and the run without a period failed"; \
	 else echo "CHECK FAIL reset_paths_selftest: a bad input did not fail as it must"; exit 1; fi
