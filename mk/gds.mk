# ----------------------------------------------------------------------------
# gds.mk
# Library cells of the assembled GDS against the kit
# ----------------------------------------------------------------------------

# ============================================================================
# Inputs
# ============================================================================

GDS_PYTHON        ?= $(or $(PYTHON_EXE),python3)
GDS_CELLS_LAYOUT  ?= $(BUILD)/pnr/fdic/fdic.gds
GDS_SELFTEST_OUT  ?= $(BUILD)/checks/gds_selftest
GDS_SELFTEST_PART ?= $(BUILD)/pnr/fdic_part/fdic_part.gds
GDS_SELFTEST_TOP  ?= $(BUILD)/pnr/fdic/stream/fdic_def.gds

# The kit's GDS in the copies that the stream reads
GDS_PLATFORM  := $(FLOW_HOME)/platforms/ihp-sg13g2/gds
GDS_SRAM_GDS   = $(foreach macro,$(MACROS),$(firstword $(wildcard $(GDS_PLATFORM)/$(macro).gds) $(KIT)/sg13g2_sram/gds/$(macro).gds))
GDS_KIT_FILES  = $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(GDS_SRAM_GDS)

# The most placed cells of both levels and every SRAM. Every other cell that
# the kit defines is compared as well, without a line in the table.
GDS_CELLS = sg13g2_fill_8 sg13g2_fill_1 sg13g2_sdfrbpq_1 sg13g2_buf_1 sg13g2_inv_1 sg13g2_nand2_1 $(MACROS)

# $(call gds_cells,LAYOUT)
gds_cells = $(GDS_PYTHON) scripts/gds/cell_shapes.py $(addprefix --kit ,$(GDS_KIT_FILES)) \
            $(addprefix --cell ,$(GDS_CELLS)) $(1)

# ============================================================================
# Targets
# ============================================================================

.PHONY: check-gds-cells check-gds-cells-selftest

check-gds-cells:
	@$(call gds_cells,$(GDS_CELLS_LAYOUT))

# $(call gds_expect,LABEL,PATTERN,COMMAND): the command must fail, and its
# last verdict line must match the pattern
define gds_expect
{ $(3); } > $(GDS_SELFTEST_OUT)/$(1).log 2>&1; status=$$?; \
verdict=$$(grep -E '^(CHECK |\[ERROR\])' $(GDS_SELFTEST_OUT)/$(1).log | tail -n 1); \
if [ $$status -ne 0 ] && echo "$$verdict" | grep -q -E '$(2)'; then \
    echo "fails as it must: $$verdict"; \
else \
    echo "selftest $(1): status $$status, $${verdict:-no verdict}, see $(GDS_SELFTEST_OUT)/$(1).log"; failed=1; \
fi;
endef

# A doubled cell and a missing layout for the check, and for the merge a
# partition whose inverter lacks a shape that the top's own has
check-gds-cells-selftest:
	@rm -rf $(GDS_SELFTEST_OUT); mkdir -p $(GDS_SELFTEST_OUT)
	@$(GDS_PYTHON) scripts/gds/spoil_cell.py --cell sg13g2_inv_1 --mode double \
	    -o $(GDS_SELFTEST_OUT)/doubled.gds $(GDS_CELLS_LAYOUT)
	@$(GDS_PYTHON) scripts/gds/spoil_cell.py --cell sg13g2_inv_1 --mode drop \
	    -o $(GDS_SELFTEST_OUT)/fdic_part.gds $(GDS_SELFTEST_PART)
	@failed=0; \
	$(call gds_expect,doubled,^CHECK FAIL gds_cells: 1 of [0-9]+ kit cells differ from the kit. first sg13g2_inv_1 ,$(call gds_cells,$(GDS_SELFTEST_OUT)/doubled.gds)) \
	$(call gds_expect,missing,^CHECK FAIL gds_cells: no layout $(GDS_SELFTEST_OUT)/missing.gds$$,$(call gds_cells,$(GDS_SELFTEST_OUT)/missing.gds)) \
	$(call gds_expect,merge,^\[ERROR\] sg13g2_inv_1 of .* differs,$(GDS_PYTHON) scripts/gds/merge.py \
	    $(addprefix --library ,$(GDS_SRAM_GDS)) --block $(GDS_SELFTEST_OUT)/fdic_part.gds \
	    -o $(GDS_SELFTEST_OUT)/merged.gds $(GDS_SELFTEST_TOP)) \
	if [ $$failed -eq 0 ]; then \
	    echo "CHECK PASS gds_cells_selftest: the check and the merge failed on their bad inputs"; \
	else \
	    echo "CHECK FAIL gds_cells_selftest: a bad input passed or failed for another cause"; exit 1; \
	fi
