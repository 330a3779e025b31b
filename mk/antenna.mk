# ----------------------------------------------------------------------------
# antenna.mk
# Strict antenna check of the assembled top GDS
# ----------------------------------------------------------------------------

# ============================================================================
# Inputs
# ============================================================================

ANTENNA_OUT     ?= $(BUILD)/antenna
ANTENNA_GDS     ?= $(BUILD)/pnr/fdic/fdic.gds
ANTENNA_TOP     ?= fdic
ANTENNA_THREADS ?= 4
ANTENNA_TIMEOUT ?= 3600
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

# ============================================================================
# Targets
# ============================================================================

.PHONY: antenna-strict antenna-strict-selftest

antenna-strict:
	@mkdir -p $(ANTENNA_OUT)/$(ANTENNA_TOP)
	@$(call antenna_strict,$(ANTENNA_GDS),$(ANTENNA_TOP),$(ANTENNA_OUT)/$(ANTENNA_TOP),$(antenna_trace),$(ANTENNA_TIMEOUT)) \
	    | tee $(ANTENNA_OUT)/$(ANTENNA_TOP)/check.log

# ============================================================================
# Failure on a bad input
# ============================================================================

ANTENNA_SELFTEST := $(ANTENNA_OUT)/selftest

antenna_comma := ,

# $(call antenna_expect,CASE,STATUS,PATTERN,GDS,TOP): the check must end with
# that status and a closing line that matches the pattern
define antenna_expect
$(call antenna_strict,$(4),$(5),$(ANTENNA_SELFTEST)/$(1),,120) > $(ANTENNA_SELFTEST)/$(1).log 2>&1; status=$$?; \
verdict=$$(grep '^CHECK ' $(ANTENNA_SELFTEST)/$(1).log | tail -n 1); \
if [ $$status -eq $(2) ] && echo "$$verdict" | grep -q -E '$(3)'; then \
    echo "$(1): $$verdict"; \
else \
    echo "$(1): status $$status, $${verdict:-no verdict}, see $(ANTENNA_SELFTEST)/$(1).log"; failed=1; \
fi;
endef

# The diode joined only on Metal3 must fail at Metal2, with the doubled wire
# counted once. The same wire with its diode on Metal1 must pass, and a
# missing file or top cell must fail.
antenna-strict-selftest:
	@rm -rf $(ANTENNA_SELFTEST); mkdir -p $(ANTENNA_SELFTEST)
	@$(ANTENNA_PYTHON) scripts/antenna/selftest_gds.py --out $(ANTENNA_SELFTEST)
	@failed=0; \
	$(call antenna_expect,high,1,^CHECK FAIL antenna_strict: 1 gate on 1 net part over a limit$(antenna_comma) worst Metal2 240.36 against 200 \(no diode\),$(ANTENNA_SELFTEST)/high.gds,antenna_selftest) \
	$(call antenna_expect,low,0,^CHECK PASS antenna_strict:,$(ANTENNA_SELFTEST)/low.gds,antenna_selftest) \
	$(call antenna_expect,no_gds,1,^CHECK FAIL antenna_strict: no input,$(ANTENNA_SELFTEST)/absent.gds,antenna_selftest) \
	$(call antenna_expect,no_top,1,^CHECK FAIL antenna_strict: KLayout,$(ANTENNA_SELFTEST)/high.gds,absent_top) \
	if [ $$failed -eq 0 ]; then \
	    echo "CHECK PASS antenna_strict_selftest: the high diode failed, the low diode passed, bad inputs failed"; \
	else \
	    echo "CHECK FAIL antenna_strict_selftest: a case ended otherwise than it must"; exit 1; \
	fi
