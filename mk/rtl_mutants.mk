# ----------------------------------------------------------------------------
# rtl_mutants.mk
# Hand-written mutants of the registers and disable logic
# ----------------------------------------------------------------------------

# ============================================================================
# Mutants
# ============================================================================

MUTANT_PATCH_DIR := tests/mutants
MUTANT_PATCHES   := $(sort $(wildcard $(MUTANT_PATCH_DIR)/*.patch))
MUTANT_OUT       := $(BUILD)/rtl_mutants
MUTANT_COPIED    := rtl tb tests/cases tests/same_cycle design.json
MUTANT_SOURCES    = $(shell git ls-files $(MUTANT_COPIED) 2>/dev/null || find $(MUTANT_COPIED) -type f)

# Each mutant is a patch on its own copy of the sources, and every bench run
# of the copy is made in the copy's folder, where the bench finds its cases. A mutant is caught when some run fails. The copy
# without a patch comes first, and every run must pass on it, or a failure
# would count as a catch. A run whose log lacks the bench's first INFO line
# never started, so the mutant is broken and not caught. A caught mutant's
# line names the runs that failed and the first error of the first of them,
# which tells the check that caught it. RTL_MUTANTS=regex takes a subset by
# name.
#
# The two runs of the same-cycle bench follow the testbench's runs in every
# copy, as same_cycle.NAME. They add about a second to each copy, and they
# alone catch the mutants that restore the registered counter clear and the
# hold's exception of release 4.0.
.PHONY: rtl-mutants

rtl-mutants:
	@test -n "$(MUTANT_PATCHES)" || { echo "rtl-mutants: no patch in $(MUTANT_PATCH_DIR)"; exit 1; }
	@rm -rf $(MUTANT_OUT) && mkdir -p $(MUTANT_OUT)/source
	@tar cf - $(MUTANT_SOURCES) | tar xf - -C $(MUTANT_OUT)/source
	@start=$$(date +%s); \
	 for patch in none $(MUTANT_PATCHES); do \
	     name=$$(basename $$patch .patch); \
	     if [ $$name = none ]; then name=unmutated; \
	     elif ! grep -qE '$(or $(RTL_MUTANTS),.)' <<< "$$name"; then continue; fi; \
	     dir=$(MUTANT_OUT)/$$name; \
	     mkdir -p $$dir/sim && cp -r $(MUTANT_OUT)/source/. $$dir/; \
	     if [ $$patch != none ]; then \
	         if ! patch -d $$dir -p1 --forward --no-backup-if-mismatch -s < $$patch > $$dir/sim/patch.log 2>&1; then \
	             printf '%-9s %-22s %s\n' "NO PATCH" $$name "$$patch does not apply, see $$dir/sim/patch.log"; \
	             continue; \
	         fi; \
	     fi; \
	     rtl="$$(python3 -c 'import json, sys; print(*json.load(open(sys.argv[1] + "/design.json"))["files"])' $$dir)"; \
	     failed=""; first=""; started=1; \
	     while IFS=$$'\t' read -r -u 3 run top files words; do \
	         log=$$dir/sim/$$run.log; \
	         if (cd $$dir && $(call simulate,$$top,$$rtl $$files,$$words +period_ns=$(PERIOD),$(abspath $$dir)/sim/$$run.log)); then \
	             :; \
	         else \
	             failed="$$failed$${failed:+,}$$run"; \
	             [ -n "$$first" ] || first=$$log; \
	             grep -q '^INFO test ' $$log || started=0; \
	         fi; \
	     done 3< <(python3 -c 'import json, sys; bench = json.load(open(sys.argv[1]))["bench"]; [print(run.replace("+", "").replace(" ", ","), bench["top"], " ".join(bench["files"]), run, sep="\t") for run in bench["plusargs"]]' $$dir/design.json; \
	               for run in $(SAME_CYCLE_RUNS); do printf 'same_cycle.%s\t%s\t%s\t+test=%s\n' $$run $(SAME_CYCLE_TOP) "$(SAME_CYCLE_FILES)" $$run; done); \
	     if [ $$name = unmutated ]; then \
	         if [ -n "$$failed" ]; then \
	             echo "rtl-mutants: the unmutated copy fails $$failed, see $$dir/sim"; exit 1; \
	         fi; \
	     elif [ $$started = 0 ]; then \
	         printf '%-9s %-22s %s\n' BROKEN $$name "the bench did not start in $$failed, see $$dir/sim"; \
	     elif [ -n "$$failed" ]; then \
	         error=$$(grep -m 1 '^ERROR' $$first || grep -v '^ *$$' $$first | tail -n 1); \
	         printf '%-9s %-22s %s: %s\n' CAUGHT $$name "$$failed" "$$(sed -E 's/^ERROR at ([0-9.]+ ns, )?cycle [0-9]+: //' <<< "$$error")"; \
	     else \
	         printf '%-9s %-22s %s\n' SURVIVED $$name "$$(head -n 1 $$patch | sed 's/^Deliberate test fault: //')"; \
	     fi; \
	 done | tee $(MUTANT_OUT)/results.txt; \
	 [ $${PIPESTATUS[0]} = 0 ] || exit 1; \
	 count() { grep -cE "^($$1) " $(MUTANT_OUT)/results.txt; }; \
	 total=$$(count 'CAUGHT|SURVIVED|BROKEN|NO PATCH'); caught=$$(count CAUGHT); \
	 echo "rtl-mutants: $$caught of $$total caught, $$(count SURVIVED) survived, $$(count 'NO PATCH') not applied," \
	      "$$(count BROKEN) broken, $$(( $$(date +%s) - start )) s" | tee -a $(MUTANT_OUT)/results.txt; \
	 [ $$total -gt 0 ] && [ $$caught = $$total ]
