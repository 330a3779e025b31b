# ----------------------------------------------------------------------------
# eco.mk
# Patched source tree of the antenna-disable ECO
# ----------------------------------------------------------------------------

# ============================================================================
# Patched tree
# ============================================================================

# Release 1.0's sources stay as they are. The ECO's RTL, model and testbench
# changes are patches, applied in this order to a copy under the build
# folder, and the model writes the copy's cases again.
ECO          := eco1
ECO_DIR      := eco/$(ECO)
ECO_PATCHES  := $(ECO_DIR)/rtl.patch $(wildcard $(ECO_DIR)/model.patch) $(wildcard $(ECO_DIR)/tb.patch)
ECO_OUT      := $(BUILD)/eco
ECO_TREE     := $(ECO_OUT)/tree
ECO_COPIED   := rtl tb model tests constraints designs design.json
ECO_SOURCES   = $(shell git ls-files $(ECO_COPIED) 2>/dev/null || find $(ECO_COPIED) -type f)

$(ECO_OUT)/tree.sha256: FORCE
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
	@cd $(ECO_TREE) && python3 model/gen_cases.py > $(abspath $(ECO_OUT))/cases.log 2>&1 \
	 || { tail -n 20 $(ECO_OUT)/cases.log; echo "eco: case generation failed"; exit 1; }
	@python3 -c 'import json, sys; \
	 root = sys.argv[1]; d = json.load(open(root + "/design.json")); \
	 d["files"] = [root + "/" + f for f in d["files"]]; \
	 d["bench"]["files"] = [root + "/" + f for f in d["bench"]["files"]]; \
	 d["bench"]["data"] = [root + "/" + f for f in d["bench"]["data"]]; \
	 json.dump(d, open(root + "/eco_design.json", "w"), indent=2)' $(ECO_TREE)
	@touch $@

.PHONY: eco-tree
eco-tree: $(ECO_TREE)/design.json

# ============================================================================
# Testbench on the patched RTL
# ============================================================================

# Every run of the copy's testbench, from the project's root as sign-off runs
# it. The patched testbench reads the copy's cases.
ECO_DESIGN := $(ECO_TREE)/eco_design.json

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

.PHONY: eco-sim

# ============================================================================
# Sign-off checks of the ECO configuration
# ============================================================================

# CI judges the ECO's configuration, sources and testbench; make signoff runs
# the whole configuration, with coverage and mutants.
.PHONY: bench-fdic_eco1

bench-fdic_eco1: $(ECO_TREE)/design.json
	$(SIGNOFF) run signoff/fdic_eco1.toml --only lock,design,bench -j $(THREADS) --out $(BUILD)/bench/fdic_eco1
