# ----------------------------------------------------------------------------
# eco_mutants.mk
# Hand-written mutants of the antenna-disable ECO
# ----------------------------------------------------------------------------

# ============================================================================
# Mutants
# ============================================================================

ECO_MUTANT_DIR     := $(ECO_DIR)/mutants
ECO_MUTANT_PATCHES := $(sort $(wildcard $(ECO_MUTANT_DIR)/*.patch))
ECO_MUTANT_OUT     := $(ECO_OUT)/mutants

# Each mutant is a patch on its own copy of the patched tree, and every bench
# run of the copy is made. A mutant is caught when some run fails. The copy
# without a patch comes first, and every run must pass on it, or a failure
# would count as a catch. A run whose log lacks the bench's first INFO line
# never started, so the mutant is broken and not caught. ECO_MUTANTS=regex
# takes a subset by name.
.PHONY: eco-mutants

eco-mutants: $(ECO_TREE)/design.json
	@test -n "$(ECO_MUTANT_PATCHES)" || { echo "eco-mutants: no patch in $(ECO_MUTANT_DIR)"; exit 1; }
	@rm -rf $(ECO_MUTANT_OUT) && mkdir -p $(ECO_MUTANT_OUT)
	@start=$$(date +%s); \
	 for patch in none $(ECO_MUTANT_PATCHES); do \
	     name=$$(basename $$patch .patch); \
	     if [ $$name = none ]; then name=unmutated; \
	     elif ! grep -qE '$(or $(ECO_MUTANTS),.)' <<< "$$name"; then continue; fi; \
	     dir=$(ECO_MUTANT_OUT)/$$name; \
	     mkdir -p $$dir/sim && cp -r $(ECO_TREE)/. $$dir/ && rm -f $$dir/eco_design.json; \
	     if [ $$patch != none ]; then \
	         if ! patch -d $$dir -p1 --forward --no-backup-if-mismatch -s < $$patch > $$dir/sim/patch.log 2>&1; then \
	             printf '%-9s %-22s %s\n' "NO PATCH" $$name "$$patch does not apply, see $$dir/sim/patch.log"; \
	             continue; \
	         fi; \
	     fi; \
	     files="$$(python3 -c 'import json, sys; root = sys.argv[1]; d = json.load(open(root + "/design.json")); print(*(root + "/" + f for f in d["files"] + d["bench"]["files"]))' $$dir)"; \
	     failed=""; started=1; \
	     while IFS=$$'\t' read -r -u 3 run words; do \
	         log=$$dir/sim/$$run.log; \
	         if $(call simulate,$(BENCH_TOP),$$files,$$words +period_ns=$(PERIOD),$$log); then \
	             :; \
	         else \
	             failed="$$failed$${failed:+,}$$run"; \
	             grep -q '^INFO test ' $$log || started=0; \
	         fi; \
	     done 3< <(python3 -c 'import json, sys; [print(run.replace("+", "").replace(" ", ","), run, sep="\t") for run in json.load(open(sys.argv[1]))["bench"]["plusargs"]]' $$dir/design.json); \
	     if [ $$name = unmutated ]; then \
	         if [ -n "$$failed" ]; then \
	             echo "eco-mutants: the unmutated tree fails $$failed, see $$dir/sim"; exit 1; \
	         fi; \
	     elif [ $$started = 0 ]; then \
	         printf '%-9s %-22s %s\n' BROKEN $$name "the bench did not start in $$failed, see $$dir/sim"; \
	     elif [ -n "$$failed" ]; then \
	         printf '%-9s %-22s %s\n' CAUGHT $$name "$$failed"; \
	     else \
	         printf '%-9s %-22s %s\n' SURVIVED $$name "$$(head -n 1 $$patch | sed 's/^Deliberate test fault: //')"; \
	     fi; \
	 done | tee $(ECO_MUTANT_OUT)/results.txt; \
	 [ $${PIPESTATUS[0]} = 0 ] || exit 1; \
	 count() { grep -cE "^($$1) " $(ECO_MUTANT_OUT)/results.txt; }; \
	 total=$$(count 'CAUGHT|SURVIVED|BROKEN|NO PATCH'); caught=$$(count CAUGHT); \
	 echo "eco-mutants: $$caught of $$total caught, $$(count SURVIVED) survived, $$(count 'NO PATCH') not applied," \
	      "$$(count BROKEN) broken, $$(( $$(date +%s) - start )) s" | tee -a $(ECO_MUTANT_OUT)/results.txt; \
	 [ $$total -gt 0 ] && [ $$caught = $$total ]
