# ----------------------------------------------------------------------------
# eco.mk
# Spare-cell plans and mask comparison for metal-only changes
# ----------------------------------------------------------------------------

# ============================================================================
# Spare-cell plans
# ============================================================================

# Each planning case is mapped onto its routed level's spare cells before
# any layout run. The plan fails where the case cannot be made in those
# cells on Metal1 to Metal4, and names each cause. Its edits, pin by pin,
# and the nets to route are the input of a change's layout stage.
ECO_PLANS     := eco/plans/fdic_align.toml eco/plans/fdic_part_quiet.toml
ECO_PLAN_OUT  := $(BUILD)/eco/plan
ECO_CELL_LEF  := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
ECO_TECH_LEF  := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
ECO_RULES     := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json

# The partition's views hold no cells, so its routed spare report lies beside
# them
ECO_NETLIST_fdic      := $(BUILD)/pnr/fdic/7_route.v
ECO_DEF_fdic          := $(BUILD)/pnr/fdic/7_route.def
ECO_SPARES_fdic       := $(BUILD)/pnr/fdic/reports/spares.rpt
ECO_NETLIST_fdic_part := $(BUILD)/pnr/fdic_part/7_route.v
ECO_DEF_fdic_part     := $(BUILD)/pnr/fdic_part/7_route.def
ECO_SPARES_fdic_part  := $(BUILD)/pnr/fdic_part/views/fdic_part_spares.rpt

# $(call eco_plan_args,LEVEL)
eco_plan_args = --netlist $(ECO_NETLIST_$(1)) --def $(ECO_DEF_$(1)) --spares $(ECO_SPARES_$(1)) \
                --liberty $(CELL_LIB) --lef $(ECO_CELL_LEF) --tech-lef $(ECO_TECH_LEF) --rules $(ECO_RULES)

.PHONY: eco-plan eco-plan-selftest

# Each case's report, edits and spare report with the used spares marked
eco-plan:
	@failed=0; \
	for change in $(ECO_PLANS); do \
	    name=$$(basename $$change .toml); level=$$(sed -n 's/^level *= *"\(.*\)"/\1/p' $$change); \
	    mkdir -p $(ECO_PLAN_OUT)/$$name; \
	    echo "plan: $$name on $$level"; \
	    case $$level in \
	        fdic) inputs="$(call eco_plan_args,fdic)"; spares=$(ECO_SPARES_fdic) ;; \
	        fdic_part) inputs="$(call eco_plan_args,fdic_part)"; spares=$(ECO_SPARES_fdic_part) ;; \
	        *) echo "plan: $$change names no level of the design"; failed=1; continue ;; \
	    esac; \
	    python3 scripts/eco/spare_plan.py --change $$change $$inputs -o $(ECO_PLAN_OUT)/$$name/spare_plan.rpt \
	        --edits $(ECO_PLAN_OUT)/$$name/edits.txt || { failed=1; continue; }; \
	    python3 scripts/eco/spare_report.py --spares $$spares --plan $(ECO_PLAN_OUT)/$$name/spare_plan.rpt \
	        --edits $(ECO_PLAN_OUT)/$$name/edits.txt -o $(ECO_PLAN_OUT)/$$name/spares.rpt || failed=1; \
	done; \
	exit $$failed

# The plan on doctored copies of its inputs: each rule must refuse its case
eco-plan-selftest:
	python3 scripts/eco/plan_selftest.py --change eco/plans/fdic_align.toml --part-change eco/plans/fdic_part_quiet.toml \
	    --netlist $(ECO_NETLIST_fdic) --def $(ECO_DEF_fdic) --spares $(ECO_SPARES_fdic) \
	    --part-netlist $(ECO_NETLIST_fdic_part) --part-def $(ECO_DEF_fdic_part) --part-spares $(ECO_SPARES_fdic_part) \
	    --liberty $(CELL_LIB) --lef $(ECO_CELL_LEF) --tech-lef $(ECO_TECH_LEF) --rules $(ECO_RULES) \
	    --out $(ECO_PLAN_OUT)/selftest

# ============================================================================
# Masks of the change
# ============================================================================

# A metal-only change may redraw these layers alone, and only in the top
# cell. The base top and partition GDS are those of the same build, and the
# changed top takes its partition from there. ECO_TOP_GDS names the changed
# top.
ECO_MASK_LAYERS   := Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4
ECO_LAYER_NAMES   := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
ECO_BASE_TOP_GDS  ?= $(BUILD)/pnr/fdic/fdic.gds
ECO_BASE_PART_GDS ?= $(BUILD)/pnr/fdic_part/fdic_part.gds
ECO_PART_GDS      ?= $(BUILD)/pnr/fdic_part/fdic_part.gds
ECO_TOP_GDS       ?= $(BUILD)/eco/pnr/fdic/fdic.gds
ECO_GDS_OUT       := $(BUILD)/eco/gds_compare

# $(call gds_compare,BASE,CHANGED,PART_BASE,PART)
gds_compare = $(GDS_PYTHON) scripts/eco/gds_compare.py --top fdic --layers $(ECO_LAYER_NAMES) \
              $(addprefix --allow ,$(ECO_MASK_LAYERS)) --part $(3) $(4) $(1) $(2)

.PHONY: eco-gds-compare eco-gds-compare-selftest

eco-gds-compare:
	@mkdir -p $(ECO_GDS_OUT)
	@$(call gds_compare,$(ECO_BASE_TOP_GDS),$(ECO_TOP_GDS),$(ECO_BASE_PART_GDS),$(ECO_PART_GDS)) \
	    | tee $(ECO_GDS_OUT)/compare.log

# Doctored copies of the base GDS against the file itself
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
