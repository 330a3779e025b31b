# ----------------------------------------------------------------------------
# eco.mk
# Patched tree, plan and checks of the user-disable change
# ----------------------------------------------------------------------------

# ============================================================================
# Patched tree
# ============================================================================

# Release 2.0's sources stay as they are, so that make rebuilds its
# databases. The change's RTL, model and testbench are patches, applied in
# this order to a copy under the build folder, and the copy's model writes
# its cases again.
ECO          := eco2
ECO_DIR      := eco/$(ECO)
ECO_PATCHES  := $(wildcard $(ECO_DIR)/rtl.patch) $(wildcard $(ECO_DIR)/model.patch) $(wildcard $(ECO_DIR)/tb.patch)
ECO_OUT      := $(BUILD)/$(ECO)
ECO_TREE     := $(ECO_OUT)/tree
ECO_COPIED   := rtl tb model tests constraints designs design.json
ECO_SOURCES   = $(shell git ls-files $(ECO_COPIED) 2>/dev/null || find $(ECO_COPIED) -type f)
ECO_DESIGN   := $(ECO_TREE)/eco_design.json

$(ECO_OUT)/tree.sha256: FORCE
	$(if $(ECO_PATCHES),,$(error no patch in $(ECO_DIR)))
	$(call stamp,$(ECO_SOURCES) $(ECO_PATCHES),$(ECO_PATCHES))

# The sign-off configuration reads the copy's design description, whose file
# names count from the project's root.
$(ECO_TREE)/design.json: $(ECO_OUT)/tree.sha256
	@echo "eco: patched tree in $(ECO_TREE)"
	@rm -rf $(ECO_TREE) && mkdir -p $(ECO_TREE)
	@tar cf - $(ECO_SOURCES) | tar xf - -C $(ECO_TREE)
	@for patch in $(ECO_PATCHES); do \
	     patch -d $(ECO_TREE) -p1 --forward --no-backup-if-mismatch -s < $$patch \
	     || { echo "eco: $$patch does not apply"; rm -rf $(ECO_TREE); exit 1; }; \
	 done
	@cd $(ECO_TREE) && { python3 model/gen_cases.py && python3 tests/cases/extra_cases.py; } > $(abspath $(ECO_OUT))/cases.log 2>&1 \
	 || { tail -n 20 $(ECO_OUT)/cases.log; echo "eco: case generation failed"; exit 1; }
	@python3 -c 'import json, sys; \
	 root = sys.argv[1]; d = json.load(open(root + "/design.json")); \
	 d["files"] = [root + "/" + f for f in d["files"]]; \
	 d["bench"]["files"] = [root + "/" + f for f in d["bench"]["files"]]; \
	 d["bench"]["data"] = [root + "/" + f for f in d["bench"]["data"]]; \
	 json.dump(d, open(root + "/eco_design.json", "w"), indent=2)' $(ECO_TREE)
	@touch $@

.PHONY: eco-tree eco-model-test eco-sim eco-lint

eco-tree: $(ECO_TREE)/design.json

# The copy's model tests, from inside the copy
eco-model-test: $(ECO_TREE)/design.json
	cd $(ECO_TREE) && python3 -m pytest -q -p no:cacheprovider model/test_model.py && python3 tests/cases/extra_cases.py --check

ECO_RTL = $(call design_list,$(ECO_DESIGN),["files"])

eco-lint: $(ECO_TREE)/design.json $(BUILD)/lint/models.vlt
	@$(call lint,fdic,$(ECO_RTL))

# ============================================================================
# Testbench on the patched RTL
# ============================================================================

# Every run of the copy's testbench, from the project's root as sign-off runs
# it. The patched testbench reads the copy's cases. ECO_RUNS picks runs by a
# pattern.
eco-sim: $(ECO_TREE)/design.json
	@mkdir -p $(ECO_OUT)/sim
	@failed=0; \
	 files="$$(python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(*(d["files"] + d["bench"]["files"]))' $(ECO_DESIGN))"; \
	 while IFS=$$'\t' read -r name words; do \
	     if $(call simulate,$(BENCH_TOP),$$files,$$words +period_ns=$(PERIOD),$(ECO_OUT)/sim/$$name.log); then \
	         echo "PASS $$name"; \
	     else \
	         echo "FAIL $$name, see $(ECO_OUT)/sim/$$name.log"; failed=1; \
	     fi; \
	 done < <(python3 -c 'import json, sys; [print(run.replace("+", "").replace(" ", ","), run, sep="\t") for run in json.load(open(sys.argv[1]))["bench"]["plusargs"]]' $(ECO_DESIGN) | grep -E '$(or $(ECO_RUNS),.)'); \
	 exit $$failed

# The scheduler checks bound into every run of the copy, as make sim-checks
# does for release 2.0. The copy's bench reads its cases from the build
# folder, so it runs from the project's root, as sign-off runs it.
.PHONY: eco-sim-checks

eco-sim-checks: $(ECO_TREE)/design.json
	@$(call sim_checks,.,$(ECO_OUT)/sim_checks,$(ECO_DESIGN)) && echo "CHECK PASS eco_sim_checks: every run of the patched copy with the scheduler checks bound in" \
	 || { echo "CHECK FAIL eco_sim_checks: a run failed or was not checked"; exit 1; }

# ============================================================================
# Hand-written mutants of the change
# ============================================================================

ECO_MUTANT_DIR     := $(ECO_DIR)/mutants
ECO_MUTANT_PATCHES := $(sort $(wildcard $(ECO_MUTANT_DIR)/*.patch))
ECO_MUTANT_OUT     := $(ECO_OUT)/rtl_mutants

# Each mutant is a patch on its own copy of the patched RTL and testbench.
# Its runs are made from the project's root, where the patched bench reads
# the cases of the patched tree. A mutant is caught when some run fails. The
# copy without a patch comes first, and every run must pass on it, or a
# failure would count as a catch. A run whose log lacks the bench's first
# INFO line never started, so the mutant is broken and not caught.
# ECO_MUTANTS=regex takes a subset of the mutants, ECO_MUTANT_RUNS=regex a
# subset of the runs.
.PHONY: eco-rtl-mutants

eco-rtl-mutants: $(ECO_TREE)/design.json
	@test -n "$(ECO_MUTANT_PATCHES)" || { echo "eco-rtl-mutants: no patch in $(ECO_MUTANT_DIR)"; exit 1; }
	@rm -rf $(ECO_MUTANT_OUT) && mkdir -p $(ECO_MUTANT_OUT)
	@start=$$(date +%s); \
	 for patch in none $(ECO_MUTANT_PATCHES); do \
	     name=$$(basename $$patch .patch); \
	     if [ $$name = none ]; then name=unmutated; \
	     elif ! grep -qE '$(or $(ECO_MUTANTS),.)' <<< "$$name"; then continue; fi; \
	     dir=$(ECO_MUTANT_OUT)/$$name; \
	     mkdir -p $$dir/sim && (cd $(ECO_TREE) && tar cf - rtl tb design.json) | tar xf - -C $$dir; \
	     if [ $$patch != none ]; then \
	         if ! patch -d $$dir -p1 --forward --no-backup-if-mismatch -s < $$patch > $$dir/sim/patch.log 2>&1; then \
	             printf '%-9s %-26s %s\n' "NO PATCH" $$name "$$patch does not apply, see $$dir/sim/patch.log"; \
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
	     done 3< <(python3 -c 'import json, sys; [print(run.replace("+", "").replace(" ", ","), run, sep="\t") for run in json.load(open(sys.argv[1]))["bench"]["plusargs"]]' $$dir/design.json \
	               | grep -E '$(or $(ECO_MUTANT_RUNS),.)'); \
	     if [ $$name = unmutated ]; then \
	         if [ -n "$$failed" ]; then \
	             echo "eco-rtl-mutants: the unmutated copy fails $$failed, see $$dir/sim"; exit 1; \
	         fi; \
	     elif [ $$started = 0 ]; then \
	         printf '%-9s %-26s %s\n' BROKEN $$name "the bench did not start in $$failed, see $$dir/sim"; \
	     elif [ -n "$$failed" ]; then \
	         printf '%-9s %-26s %s\n' CAUGHT $$name "$$failed"; \
	     else \
	         printf '%-9s %-26s %s\n' SURVIVED $$name "$$(head -n 1 $$patch | sed 's/^Deliberate test fault: //')"; \
	     fi; \
	 done | tee $(ECO_MUTANT_OUT)/results.txt; \
	 [ $${PIPESTATUS[0]} = 0 ] || exit 1; \
	 count() { grep -cE "^($$1) " $(ECO_MUTANT_OUT)/results.txt; }; \
	 total=$$(count 'CAUGHT|SURVIVED|BROKEN|NO PATCH'); caught=$$(count CAUGHT); \
	 echo "eco-rtl-mutants: $$caught of $$total caught, $$(count SURVIVED) survived, $$(count 'NO PATCH') not applied," \
	      "$$(count BROKEN) broken, $$(( $$(date +%s) - start )) s" | tee -a $(ECO_MUTANT_OUT)/results.txt; \
	 [ $$total -gt 0 ] && [ $$caught = $$total ]

# ============================================================================
# Sign-off checks of the change's configuration
# ============================================================================

# CI judges the configuration, the patched sources and the testbench. make
# signoff adds coverage and mutants.
.PHONY: bench-fdic_eco2 bench-fdic_eco2-full

bench-fdic_eco2: $(ECO_TREE)/design.json
	$(SIGNOFF) run signoff/fdic_eco2.toml --only lock,design,bench -j $(THREADS) --out $(BUILD)/bench/fdic_eco2

bench-fdic_eco2-full: $(ECO_TREE)/design.json
	$(SIGNOFF) run signoff/fdic_eco2.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/bench/fdic_eco2

# ============================================================================
# Spare-cell plan
# ============================================================================

# The change mapped onto the routed release 2.0 top's spare cells before any
# layout run, with the distance of each spare to the logic that it joins. The
# plan fails where the change cannot be made in those cells on Metal1 to
# Metal4, and names each cause. Its edits, pin by pin, and the nets to route
# again are the layout stage's input.
ECO_PLAN     := $(ECO_OUT)/plan/spare_plan.rpt
ECO_EDITS    := $(ECO_OUT)/plan/edits.txt
ECO_CELL_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
ECO_PLAN_ARGS = --netlist $(BUILD)/pnr/fdic/7_route.v --def $(BUILD)/pnr/fdic/7_route.def --liberty $(CELL_LIB) \
                --lef $(ECO_CELL_LEF) --spares $(BUILD)/pnr/fdic/reports/spares.rpt

$(ECO_OUT)/plan/inputs.sha256: $(BUILD)/pnr/fdic/7_route.odb FORCE
	$(call stamp,$(BUILD)/pnr/fdic/7_route.v $(BUILD)/pnr/fdic/7_route.def $(CELL_LIB) $(ECO_CELL_LEF) \
	    $(BUILD)/pnr/fdic/reports/spares.rpt scripts/eco/spare_plan.py,plan)

$(ECO_EDITS): $(ECO_OUT)/plan/inputs.sha256
	@rm -f $@
	python3 scripts/eco/spare_plan.py $(ECO_PLAN_ARGS) -o $(ECO_PLAN) --edits $@

.PHONY: eco-plan

eco-plan: $(ECO_EDITS)

# Release 2.0's spare report with each spare that the change uses marked with
# its new function and nets, and what stays free in each group
ECO_SPARES := $(ECO_OUT)/pnr/fdic/reports/spares.rpt

$(ECO_SPARES): $(ECO_EDITS) scripts/eco/spare_report.py
	@mkdir -p $(@D)
	python3 scripts/eco/spare_report.py --spares $(BUILD)/pnr/fdic/reports/spares.rpt --plan $(ECO_PLAN) --edits $(ECO_EDITS) -o $@

# The plan on doctored copies of its inputs: Metal4 stubs at the four ports
# (no blocker left), no spare multiplexer, and a netlist without the
# registers that it looks for
.PHONY: eco-plan-selftest

eco-plan-selftest: $(BUILD)/pnr/fdic/7_route.odb
	python3 scripts/eco/plan_selftest.py $(ECO_PLAN_ARGS) --out $(ECO_OUT)/plan/selftest

# ============================================================================
# Project checks of the changed top
# ============================================================================

# The layout stage of the change writes the routed top, its netlist and the
# assembled GDS, and sign-off of the change extracts its parasitics.
ECO_TOP_NETLIST ?= $(ECO_OUT)/pnr/fdic/eco.v
ECO_TOP_DEF     ?= $(ECO_OUT)/pnr/fdic/eco.def
ECO_TOP_GDS     ?= $(ECO_OUT)/pnr/fdic/fdic.gds
ECO_SIGNOFF_RUN ?= $(BUILD)/signoff/fdic_eco2

ECO_PART_NETLIST := $(BUILD)/pnr/fdic_part/7_route.v
ECO_PART_DEF     := $(BUILD)/pnr/fdic_part/7_route.def

# The checks of make signoff, on the changed top, with results under the
# change's own folder. The partition is unchanged, so its own checks are not
# repeated. The change adds no cell, so its hold cells are those that release
# 2.0's layout logs count, and the changed layout's logs are not read for them.
# The static drop of each rail and the clock slew at every clock pin and
# corner are judged by sign-off of the change itself.
ECO_CHECK_STEPS := checks check-gds-cells flat-timing flat-em-top antenna-strict

ECO_CHECK_VARIABLES = CHECKS_OUT=$(ECO_OUT)/checks CHECK_CELL_MODELS=$(ECO_OUT)/checks/cells/sg13g2_stdcell.v \
                      SCAN_LEVELS=fdic X_RUNS=placed HOLD_LEVELS=fdic \
                      CHECK_PART_NETLIST=$(ECO_PART_NETLIST) CHECK_TOP_NETLIST=$(ECO_TOP_NETLIST) \
                      CHECK_TOP_DEF=$(ECO_TOP_DEF) HOLD_LOGS_fdic=$(BUILD)/pnr/fdic/logs \
                      GDS_CELLS_LAYOUT=$(ECO_TOP_GDS) \
                      FLAT_OUT=$(ECO_OUT)/flat FLAT_PART_NETLIST=$(ECO_PART_NETLIST) \
                      FLAT_TOP_NETLIST=$(ECO_TOP_NETLIST) FLAT_TOP_RUN=$(ECO_SIGNOFF_RUN) \
                      ANTENNA_OUT=$(ECO_OUT)/antenna ANTENNA_GDS=$(ECO_TOP_GDS) ANTENNA_TOP=fdic \
                      'ANTENNA_DEFS=fdic=$(ECO_TOP_DEF) fdic_part=$(ECO_PART_DEF)'

.PHONY: eco-checks

# Every step runs, even when one before it failed
eco-checks:
	@failed=0; \
	 for step in $(ECO_CHECK_STEPS); do \
	     start=$$SECONDS; \
	     if $(MAKE) --no-print-directory $$step $(ECO_CHECK_VARIABLES); then \
	         echo "eco-checks: $$step passed in $$((SECONDS - start)) s"; \
	     else \
	         echo "eco-checks: $$step FAILED in $$((SECONDS - start)) s"; failed=$$((failed + 1)); \
	     fi; \
	 done; \
	 echo "eco-checks: $$failed of $(words $(ECO_CHECK_STEPS)) steps failed"; \
	 [ $$failed -eq 0 ]

# ============================================================================
# Masks of the change
# ============================================================================

# The change may redraw these layers alone, and only in the top cell. Release
# 2.0's assembled top and partition GDS are those of the same build, and the
# change's top takes its partition from there.
ECO_MASK_LAYERS   := Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4
ECO_LAYER_NAMES   := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
ECO_BASE_TOP_GDS  ?= $(BUILD)/pnr/fdic/fdic.gds
ECO_BASE_PART_GDS ?= $(BUILD)/pnr/fdic_part/fdic_part.gds
ECO_PART_GDS      ?= $(BUILD)/pnr/fdic_part/fdic_part.gds
ECO_GDS_OUT       := $(ECO_OUT)/gds_compare

# $(call gds_compare,BASE,CHANGED,PART_BASE,PART)
gds_compare = $(GDS_PYTHON) scripts/eco/gds_compare.py --top fdic --layers $(ECO_LAYER_NAMES) \
              $(addprefix --allow ,$(ECO_MASK_LAYERS)) --part $(3) $(4) $(1) $(2)

.PHONY: eco-gds-compare eco-gds-compare-selftest

eco-gds-compare:
	@mkdir -p $(ECO_GDS_OUT)
	@$(call gds_compare,$(ECO_BASE_TOP_GDS),$(ECO_TOP_GDS),$(ECO_BASE_PART_GDS),$(ECO_PART_GDS)) \
	    | tee $(ECO_GDS_OUT)/compare.log

# Doctored copies of release 2.0's GDS against the file itself
ECO_GDS_SELFTEST      := $(ECO_GDS_OUT)/selftest
ECO_GDS_SELFTEST_BASE ?= $(BUILD)/pnr/fdic/fdic.gds
ECO_GDS_SELFTEST_PART ?= $(BUILD)/pnr/fdic_part/fdic_part.gds

eco_comma := ,

# $(call eco_gds_expect,CASE,STATUS,PATTERN,CHANGED,PART): the comparison
# must end with that status and a closing line that matches the pattern
define eco_gds_expect
$(call gds_compare,$(ECO_GDS_SELFTEST_BASE),$(4),$(ECO_GDS_SELFTEST_PART),$(5)) > $(ECO_GDS_SELFTEST)/$(1).log 2>&1; status=$$?; \
verdict=$$(grep '^CHECK ' $(ECO_GDS_SELFTEST)/$(1).log | tail -n 1); \
if [ $$status -eq $(2) ] && echo "$$verdict" | grep -q -E '$(3)'; then \
    echo "$(1): $$verdict"; \
else \
    echo "$(1): status $$status, $${verdict:-no verdict}, see $(ECO_GDS_SELFTEST)/$(1).log"; failed=1; \
fi;
endef

# A square on Metal5 in the top must fail, a Metal2 wire moved in the top
# must pass with Metal2 alone in the mask list, and a Metal1 shape moved in a
# standard cell must fail. The file against a copy of itself must pass with
# no mask, and a partition GDS longer by one byte or a missing file must fail.
eco-gds-compare-selftest:
	@rm -rf $(ECO_GDS_SELFTEST); mkdir -p $(ECO_GDS_SELFTEST)
	@cp $(ECO_GDS_SELFTEST_BASE) $(ECO_GDS_SELFTEST)/copy.gds
	@cp $(ECO_GDS_SELFTEST_PART) $(ECO_GDS_SELFTEST)/fdic_part.gds && printf '\0' >> $(ECO_GDS_SELFTEST)/fdic_part.gds
	@$(GDS_PYTHON) scripts/gds/spoil_cell.py --cell fdic --mode add --layer 67/0 \
	    -o $(ECO_GDS_SELFTEST)/metal5.gds $(ECO_GDS_SELFTEST_BASE)
	@$(GDS_PYTHON) scripts/gds/spoil_cell.py --cell fdic --mode move --layer 10/0 \
	    -o $(ECO_GDS_SELFTEST)/metal2.gds $(ECO_GDS_SELFTEST_BASE)
	@$(GDS_PYTHON) scripts/gds/spoil_cell.py --cell sg13g2_nand2_1 --mode move --layer 8/0 \
	    -o $(ECO_GDS_SELFTEST)/cell.gds $(ECO_GDS_SELFTEST_BASE)
	@failed=0; \
	$(call eco_gds_expect,metal5,1,^CHECK FAIL gds_compare: Metal5 outside .*; masks Metal5$$,$(ECO_GDS_SELFTEST)/metal5.gds,$(ECO_GDS_SELFTEST_PART)) \
	$(call eco_gds_expect,metal2,0,^CHECK PASS gds_compare: masks Metal2;,$(ECO_GDS_SELFTEST)/metal2.gds,$(ECO_GDS_SELFTEST_PART)) \
	$(call eco_gds_expect,cell,1,^CHECK FAIL gds_compare: 1 cell other than fdic differs$(eco_comma) first sg13g2_nand2_1;,$(ECO_GDS_SELFTEST)/cell.gds,$(ECO_GDS_SELFTEST_PART)) \
	$(call eco_gds_expect,identical,0,^CHECK PASS gds_compare: masks none;,$(ECO_GDS_SELFTEST)/copy.gds,$(ECO_GDS_SELFTEST_PART)) \
	$(call eco_gds_expect,partition,1,^CHECK FAIL gds_compare: partition GDS .* differs,$(ECO_GDS_SELFTEST)/copy.gds,$(ECO_GDS_SELFTEST)/fdic_part.gds) \
	$(call eco_gds_expect,missing,1,^CHECK FAIL gds_compare: no layout,$(ECO_GDS_SELFTEST)/absent.gds,$(ECO_GDS_SELFTEST_PART)) \
	if [ $$failed -eq 0 ]; then \
	    echo "CHECK PASS eco_gds_compare_selftest: Metal5 and the standard cell failed, Metal2 and the copy passed with their masks, bad partition and missing files failed"; \
	else \
	    echo "CHECK FAIL eco_gds_compare_selftest: a case ended otherwise than it must"; exit 1; \
	fi
