# ----------------------------------------------------------------------------
# antenna.mk
# Strict antenna check of the partition and top GDS
# ----------------------------------------------------------------------------

# ============================================================================
# Inputs
# ============================================================================

ANTENNA_OUT     ?= $(BUILD)/antenna
ANTENNA_GDS     ?= $(BUILD)/pnr/fdic/fdic.gds
ANTENNA_TOP     ?= fdic
ANTENNA_THREADS ?= 4
ANTENNA_TIMEOUT ?= 3600

# The layout repairs antennas with a margin of 15 %, and no net part may
# come closer than 90 % to its limit.
ANTENNA_BAR ?= 0.9
ANTENNA_PYTHON  ?= $(or $(PYTHON_EXE),python3)

ANTENNA_KIT   := $(PDK_ROOT)/ihp-sg13g2
ANTENNA_RULES := $(ANTENNA_KIT)/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json

# Gates over a limit are traced to their cell and partition pin in the DEF
ANTENNA_DEFS ?= fdic=$(BUILD)/pnr/fdic/7_route.def fdic_part=$(BUILD)/pnr/fdic_part/7_route.def
ANTENNA_LEFS ?= $(ANTENNA_KIT)/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
                $(foreach macro,$(MACROS),$(ANTENNA_KIT)/libs.ref/sg13g2_sram/lef/$(macro).lef) \
                $(BUILD)/pnr/fdic_part/views/fdic_part.lef

# $(call antenna_strict,GDS,TOP,OUT,TRACE,TIMEOUT)
antenna_strict = python3 scripts/antenna/check.py --gds $(1) --top $(2) --rules $(ANTENNA_RULES) \
                 --out $(3) --threads $(ANTENNA_THREADS) --timeout $(5) $(4)

antenna_trace = $(addprefix --def ,$(ANTENNA_DEFS)) $(addprefix --lef ,$(ANTENNA_LEFS))

# The partition's own GDS, traced in its DEF
ANTENNA_PART_GDS  ?= $(BUILD)/pnr/fdic_part/fdic_part.gds
ANTENNA_PART_DEF  ?= $(BUILD)/pnr/fdic_part/7_route.def
ANTENNA_PART_LEFS := $(ANTENNA_KIT)/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
                     $(foreach macro,$(MACROS),$(ANTENNA_KIT)/libs.ref/sg13g2_sram/lef/$(macro).lef)

antenna_part_trace = --def fdic_part=$(ANTENNA_PART_DEF) $(addprefix --lef ,$(ANTENNA_PART_LEFS))

# ============================================================================
# Targets
# ============================================================================

.PHONY: antenna-strict antenna-strict-part antenna-strict-selftest

antenna-strict:
	@mkdir -p $(ANTENNA_OUT)/$(ANTENNA_TOP)
	@$(call antenna_strict,$(ANTENNA_GDS),$(ANTENNA_TOP),$(ANTENNA_OUT)/$(ANTENNA_TOP),$(antenna_trace) --bar $(ANTENNA_BAR),$(ANTENNA_TIMEOUT)) \
	    | tee $(ANTENNA_OUT)/$(ANTENNA_TOP)/check.log

antenna-strict-part:
	@mkdir -p $(ANTENNA_OUT)/fdic_part
	@$(call antenna_strict,$(ANTENNA_PART_GDS),fdic_part,$(ANTENNA_OUT)/fdic_part,$(antenna_part_trace) --bar $(ANTENNA_BAR),$(ANTENNA_TIMEOUT)) \
	    | tee $(ANTENNA_OUT)/fdic_part/check.log

# ============================================================================
# Failure on a bad input
# ============================================================================

ANTENNA_SELFTEST := $(ANTENNA_OUT)/selftest

antenna_comma := ,

# $(call antenna_expect,CASE,STATUS,PATTERN,GDS,TOP,OPTIONS): the check must
# end with that status and a closing line that matches the pattern
define antenna_expect
$(call antenna_strict,$(4),$(5),$(ANTENNA_SELFTEST)/$(1),$(6),120) > $(ANTENNA_SELFTEST)/$(1).log 2>&1; status=$$?; \
verdict=$$(grep '^CHECK ' $(ANTENNA_SELFTEST)/$(1).log | tail -n 1); \
if [ $$status -eq $(2) ] && echo "$$verdict" | grep -q -E '$(3)'; then \
    echo "$(1): $$verdict"; \
else \
    echo "$(1): status $$status, $${verdict:-no verdict}, see $(ANTENNA_SELFTEST)/$(1).log"; failed=1; \
fi;
endef

# The diode joined only on Metal3 must fail at Metal2, with the doubled wire
# counted once. The same wire with its diode on Metal1 must pass, and a
# missing file or top cell must fail. The shorter wire, at 95 % of the limit,
# must pass without a bar and fail the bar of 90 %, and a bar outside 0 to 1
# must fail.
antenna-strict-selftest:
	@rm -rf $(ANTENNA_SELFTEST); mkdir -p $(ANTENNA_SELFTEST)
	@$(ANTENNA_PYTHON) scripts/antenna/selftest_gds.py --out $(ANTENNA_SELFTEST)
	@failed=0; \
	$(call antenna_expect,high,1,^CHECK FAIL antenna_strict: 1 gate on 1 net part over a limit$(antenna_comma) worst Metal2 240.36 against 200 \(no diode\),$(ANTENNA_SELFTEST)/high.gds,antenna_selftest) \
	$(call antenna_expect,low,0,^CHECK PASS antenna_strict:,$(ANTENNA_SELFTEST)/low.gds,antenna_selftest) \
	$(call antenna_expect,no_gds,1,^CHECK FAIL antenna_strict: no input,$(ANTENNA_SELFTEST)/absent.gds,antenna_selftest) \
	$(call antenna_expect,no_top,1,^CHECK FAIL antenna_strict: KLayout,$(ANTENNA_SELFTEST)/high.gds,absent_top) \
	$(call antenna_expect,near,0,^CHECK PASS antenna_strict: .* closest without a diode 189.96 against 200 at Metal2$$,$(ANTENNA_SELFTEST)/near.gds,antenna_selftest) \
	$(call antenna_expect,near_bar,1,^CHECK FAIL antenna_strict: closest net part Metal2 189.96 against 200 \(no diode\) at .* is 94.98 % of its limit$(antenna_comma) over the bar of 90 %$$,$(ANTENNA_SELFTEST)/near.gds,antenna_selftest,--bar 0.9) \
	$(call antenna_expect,low_bar,0,^CHECK PASS antenna_strict: .* every net part within 90 % of its limit,$(ANTENNA_SELFTEST)/low.gds,antenna_selftest,--bar 0.9) \
	$(call antenna_expect,bad_bar,1,^CHECK FAIL antenna_strict: bar 1.5 is not a share,$(ANTENNA_SELFTEST)/low.gds,antenna_selftest,--bar 1.5) \
	if [ $$failed -eq 0 ]; then \
	    echo "CHECK PASS antenna_strict_selftest: the high diode failed, the low diode passed, the near wire passed the limit and failed the bar, bad inputs failed"; \
	else \
	    echo "CHECK FAIL antenna_strict_selftest: a case ended otherwise than it must"; exit 1; \
	fi
