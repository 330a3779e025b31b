# ----------------------------------------------------------------------------
# Makefile
# Build, check and sign-off targets of the canceller
# ----------------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

BUILD := build

# ============================================================================
# Levels
# ============================================================================

# Lists from a design description, one word each
design_list = $(shell python3 -c 'import json, sys; v = json.load(open(sys.argv[1]))$(2); print(*(v if isinstance(v, list) else [v]))' $(1))

LEVELS := fdic_part fdic

RTL_fdic_part    := $(call design_list,designs/fdic_part.json,["files"])
SDC_fdic_part    := constraints/fdic_part_func.sdc
RESETS_fdic_part := rst_n

RTL_fdic         := $(call design_list,design.json,["files"])
SDC_fdic         := constraints/fdic_func.sdc
RESETS_fdic      := rst_n presetn
BOXES_fdic       := fdic_part

# The memories among the macros, since the partition joins that list too
MACROS := $(filter RM_IHPSG13_%,$(call design_list,design.json,["macros"]))

BENCH_TOP   := $(call design_list,design.json,["bench"]["top"])
BENCH_FILES := $(call design_list,design.json,["bench"]["files"])
PERIOD      := $(call design_list,design.json,["clocks"][0]["period_ns"])

# One layout serves both speed grades and is implemented at the faster one's
# period. Each sign-off configuration passes its own period to the same
# constraint files, and every other step takes it from CORE_PERIOD.
grade_period = $(shell python3 -c 'import tomllib, sys; print(tomllib.load(open(sys.argv[1], "rb"))["mode"][0]["vars"]["CORE_PERIOD"])' $(1))
ifeq ($(origin CORE_PERIOD),undefined)
CORE_PERIOD := $(call grade_period,signoff/fdic_part_122m.toml)
endif
export CORE_PERIOD

# Sign-off configurations, each partition before its top, and the top of each
# grade
CONFIGS := fdic_part fdic fdic_part_122m fdic_122m
GRADES  := fdic fdic_122m

config_level = $(patsubst %_122m,%,$(1))
grade_part   = $(patsubst fdic%,fdic_part%,$(1))

# The layout keeps four threads wherever it runs, so that its results repeat
PNR_THREADS := 4

include tools/tools.mk
-include tools/pnr.mk
-include tools/checks.mk
-include tools/flat.mk
-include tools/handoff.mk
include mk/gds.mk
include mk/mutants.mk
include mk/antenna.mk
include mk/rtl_mutants.mk
include mk/sim_checks.mk
include mk/nominal_rate.mk
include mk/same_cycle.mk
include mk/eco.mk
include mk/reset_paths.mk
include mk/proofs.mk

# ============================================================================
# Model and RTL checks
# ============================================================================

model-test:
	python3 -m pytest -q -p no:cacheprovider model/test_model.py
	python3 tests/cases/extra_cases.py --check
	python3 tests/nominal_rate/gen_case.py --check

.PHONY: all model model-test lint sim

all: synth equiv

model:
	python3 model/gen_cases.py
	python3 tests/cases/extra_cases.py
	python3 tests/nominal_rate/gen_case.py

lint: $(BUILD)/lint/models.vlt
	@failed=0; \
	$(call lint,fdic_part,$(RTL_fdic_part)) || failed=1; \
	$(call lint,fdic,$(RTL_fdic)) || failed=1; \
	exit $$failed

# Every run of the testbench, named as sign-off names it, with the period of
# the first clock added last.
sim:
	@mkdir -p $(BUILD)/sim
	@failed=0; \
	while IFS=$$'\t' read -r name words; do \
	    if $(call simulate,$(BENCH_TOP),$(RTL_fdic) $(BENCH_FILES),$$words +period_ns=$(PERIOD),$(BUILD)/sim/$$name.log); then \
	        echo "PASS $$name"; \
	    else \
	        echo "FAIL $$name, see $(BUILD)/sim/$$name.log"; failed=1; \
	    fi; \
	done < <(python3 -c 'import json; [print(run.replace("+", "").replace(" ", ","), run, sep="\t") for run in json.load(open("design.json"))["bench"]["plusargs"]]'); \
	exit $$failed

# ============================================================================
# Sign-off testbench runs
# ============================================================================

.PHONY: bench $(addprefix bench-,$(CONFIGS))

# The faster grade runs the same bench on the same RTL, so its checks leave
# coverage and the mutants to those of the 115.2 MHz grade.
BENCH_GROUPS_fdic_part      := lock,design,bench,coverage,mutants
BENCH_GROUPS_fdic           := lock,design,bench,coverage,mutants
BENCH_GROUPS_fdic_part_122m := lock,design,bench
BENCH_GROUPS_fdic_122m      := lock,design,bench

bench: $(addprefix bench-,$(CONFIGS))

$(addprefix bench-,$(CONFIGS)): bench-%:
	$(SIGNOFF) run signoff/$*.toml --only $(BENCH_GROUPS_$*) -j $(THREADS) --out $(BUILD)/bench/$*

# ============================================================================
# Synthesis and equivalence
# ============================================================================

.PHONY: synth equiv equiv-placed

synth: $(foreach level,$(LEVELS),$(BUILD)/synth/$(level)/synth.v)

equiv: $(foreach level,$(LEVELS),$(BUILD)/equiv/$(level)/pass)

equiv-placed: $(BUILD)/equiv/fdic_part-placed/pass

# ============================================================================
# Layout
# ============================================================================

.PHONY: place early $(addprefix early-,$(CONFIGS))

place: place-fdic_part place-fdic

# A level is judged on its placed DEF once the layout has one, and on its
# synthesized netlist before that. The DEF lies beside the placed netlist
# unless the layout include names it.
placed_def = $(or $(PLACED_DEF_$(1)),$(patsubst %.v,%.def,$(PLACED_NETLIST_$(1))))

early: $(addprefix early-,$(CONFIGS))

# Both grades' configurations judge the same level, each at its own period
.SECONDEXPANSION:
$(addprefix early-,$(CONFIGS)): early-%: $(BUILD)/synth/$$(call config_level,$$*)/synth.v
	$(SIGNOFF) run signoff/$*.toml --early $(or $(wildcard $(call placed_def,$(call config_level,$*))),$<) -j $(THREADS) --out $(BUILD)/early/$*

# ============================================================================
# Continuous integration
# ============================================================================

.PHONY: ci signoff

# A bench check of the 115.2 MHz grade builds its bench three times (plain,
# with coverage and with the mutants), and each build spends most of its time
# on one large file on one core. The bench checks therefore start first, side
# by side, and the other steps run beside them on a few threads of their own.
# Sign-off gives a build four of its cores and starts one only while a core
# is free, so a level needs more than eight for its three builds to start
# together. The faster grade's checks build the bench once and take four.
CI_BENCH        := bench-fdic_part:12 bench-fdic:12 bench-fdic_part_122m:4 bench-fdic_122m:4
CI_STEPS        := model-test sim-checks sim-checks-selftest scheduler-proof place-fdic_part equiv-placed \
                   $(addprefix early-,$(CONFIGS)) reset-paths reset-paths-selftest check-floorplan check-selftest \
                   grade-designs-check grade-designs-selftest nominal-rate nominal-rate-selftest \
                   same-cycle same-cycle-selftest
CI_STEP_THREADS := 4

ci_step = $(firstword $(subst :, ,$(1)))

ci:
	@mkdir -p $(BUILD)/ci
	@rm -f $(foreach job,$(CI_BENCH),$(addprefix $(BUILD)/ci/$(call ci_step,$(job)),.log .status))
	@passed=0; failed=0; \
	for job in $(CI_BENCH); do \
	    step=$${job%:*}; \
	    ( start=$$SECONDS; $(MAKE) --no-print-directory $$step THREADS=$${job#*:} > $(BUILD)/ci/$$step.log 2>&1; \
	      echo "$$? $$((SECONDS - start))" > $(BUILD)/ci/$$step.status ) & \
	done; \
	for step in $(CI_STEPS); do \
	    echo "== $$step"; \
	    start=$$SECONDS; \
	    if $(MAKE) --no-print-directory $$step THREADS=$(CI_STEP_THREADS); then \
	        passed=$$((passed + 1)); echo "== $$step passed in $$((SECONDS - start)) s"; \
	    else \
	        failed=$$((failed + 1)); echo "== $$step FAILED in $$((SECONDS - start)) s"; \
	    fi; \
	done; \
	wait; \
	for job in $(CI_BENCH); do \
	    step=$${job%:*}; \
	    echo "== $$step, beside the steps above"; \
	    cat $(BUILD)/ci/$$step.log; \
	    read -r status seconds < $(BUILD)/ci/$$step.status 2>/dev/null || { status=1; seconds=0; }; \
	    if [ "$$status" = 0 ]; then \
	        passed=$$((passed + 1)); echo "== $$step passed in $$seconds s"; \
	    else \
	        failed=$$((failed + 1)); echo "== $$step FAILED in $$seconds s"; \
	    fi; \
	done; \
	echo "== ci took $$SECONDS s"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Every level from a clean checkout to GDS, the project's own checks on the
# routed netlists, then sign-off of the partition and the top in each grade's
# configurations. Flat timing with the instances' budgets and the grid
# currents follow for each grade. All steps run, and the target fails if any
# of them failed. The strict antenna checks of the partition's GDS and of the
# assembled GDS follow, as each takes about a quarter of an hour. The spare
# plan then maps the two planning cases onto the routed levels, and its
# selftest refuses each doctored input. SIGNOFF_FLAGS=--record writes the
# run's figures into runs/signoff.csv.
SIGNOFF_FLAGS ?=

ROUTED_CHECKS := CHECK_PART_NETLIST=$(BUILD)/pnr/fdic_part/7_route.v \
                 CHECK_TOP_NETLIST=$(BUILD)/pnr/fdic/7_route.v \
                 CHECK_TOP_DEF=$(BUILD)/pnr/fdic/7_route.def

signoff:
	@failed=0; \
	$(MAKE) --no-print-directory model model-test lint sim sim-checks sim-checks-selftest scheduler-proof scheduler-proof-selftest rtl-mutants || failed=1; \
	$(MAKE) --no-print-directory nominal-rate nominal-rate-selftest same-cycle same-cycle-selftest grade-designs-check grade-designs-selftest || failed=1; \
	$(MAKE) --no-print-directory synth equiv reset-paths reset-paths-selftest route-fdic_part route-fdic || failed=1; \
	$(MAKE) --no-print-directory checks $(ROUTED_CHECKS) || failed=1; \
	for gds in $(BUILD)/pnr/fdic_part/fdic_part.gds $(BUILD)/pnr/fdic/fdic.gds; do \
	    $(MAKE) --no-print-directory check-gds-cells GDS_CELLS_LAYOUT=$$gds || failed=1; \
	done; \
	$(MAKE) --no-print-directory check-gds-cells-selftest || failed=1; \
	for config in $(CONFIGS); do \
	    $(SIGNOFF) run signoff/$$config.toml $(SIGNOFF_FLAGS) -j $(THREADS) --out $(BUILD)/signoff/$$config || failed=1; \
	done; \
	for grade in $(GRADES); do \
	    $(MAKE) --no-print-directory flat-grade-$$grade || failed=1; \
	done; \
	$(MAKE) --no-print-directory antenna-strict antenna-strict-part || failed=1; \
	$(MAKE) --no-print-directory eco-plan || failed=1; \
	$(MAKE) --no-print-directory eco-plan-selftest || failed=1; \
	exit $$failed

# Flat timing reads the extraction of the 115.2 MHz runs at either period,
# since both grades share one layout. The grid currents come from each grade's
# own power run.
.PHONY: $(addprefix flat-grade-,$(GRADES))

$(addprefix flat-grade-,$(GRADES)): flat-grade-%:
	@failed=0; \
	$(MAKE) --no-print-directory flat-timing CORE_PERIOD=$(call grade_period,signoff/$*.toml) FLAT_OUT=$(BUILD)/flat/$* || failed=1; \
	$(MAKE) --no-print-directory flat-em FLAT_PART_RUN=$(BUILD)/signoff/$(call grade_part,$*) || failed=1; \
	$(MAKE) --no-print-directory flat-em-top FLAT_TOP_RUN=$(BUILD)/signoff/$* || failed=1; \
	exit $$failed

# ============================================================================
# Speed grades
# ============================================================================

# The design descriptions of the faster grade are the base ones at its
# period, written by a script and committed.
GRADE_DESIGNS := fdic:design.json:designs/fdic_122m.json fdic_part:designs/fdic_part.json:designs/fdic_part_122m.json

.PHONY: grade-designs grade-designs-check grade-designs-selftest

# $(call grade_design,FLAGS)
define grade_design
failed=0; \
for entry in $(GRADE_DESIGNS); do \
    IFS=: read -r level base out <<< "$$entry"; \
    python3 scripts/grades/grade_design.py --base $$base --config signoff/$${level}_122m.toml --out $$out $(1) || failed=1; \
done; \
exit $$failed
endef

grade-designs:
	@$(call grade_design,)

grade-designs-check:
	@$(call grade_design,--check)

# A description with one file more than its base must fail the check
grade-designs-selftest:
	@mkdir -p $(BUILD)/grades
	@python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); d["files"].append("rtl/extra.v"); open(sys.argv[2], "w").write(json.dumps(d, indent=2) + "\n")' \
	    designs/fdic_122m.json $(BUILD)/grades/fdic_122m.json
	@if python3 scripts/grades/grade_design.py --base design.json --config signoff/fdic_122m.toml --out $(BUILD)/grades/fdic_122m.json --check; then \
	    echo "CHECK FAIL grade_design_selftest: a description with an extra file passed"; exit 1; \
	else \
	    echo "CHECK PASS grade_design_selftest: the check refused a description with an extra file"; \
	fi
