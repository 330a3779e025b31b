# ----------------------------------------------------------------------------
# flat.mk
# Flat timing and electromigration checks, run in laypnr
# ----------------------------------------------------------------------------

# ============================================================================
# Inputs
# ============================================================================

FLAT_OUT      ?= $(BUILD)/flat
FLAT_TIMER    ?= laypnr
FLAT_THREADS  ?= 4
FLAT_PYTHON   ?= python3
FLAT_CORNERS  ?= slow_1p08V_125C fast_1p32V_m40C

FLAT_PART_NETLIST ?= $(BUILD)/pnr/fdic_part/7_route.v
FLAT_TOP_NETLIST  ?= $(BUILD)/pnr/fdic/7_route.v
FLAT_INSTANCES    ?= u_part0 u_part1 u_part2 u_part3
FLAT_MODES        ?= func constraints/fdic_func.sdc shift constraints/fdic_shift.sdc
FLAT_PART_SDC     ?= constraints/fdic_part_func.sdc

# Sign-off runs of make signoff, whose extraction the SPEF files come from
FLAT_PART_RUN ?= $(BUILD)/signoff/fdic_part
FLAT_TOP_RUN  ?= $(BUILD)/signoff/fdic

# Cell and memory libraries of each corner; the memories have no -40 C view
FLAT_CELLS_slow_1p08V_125C  := slow_1p08V_125C
FLAT_MEMORY_slow_1p08V_125C := slow_1p08V_125C
FLAT_CELLS_fast_1p32V_m40C  := fast_1p32V_m40C
FLAT_MEMORY_fast_1p32V_m40C := fast_1p32V_m55C

flat_liberty = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_$(FLAT_CELLS_$(1)).lib \
               $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_$(FLAT_MEMORY_$(1)).lib)

EM_LEF ?= $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
EM_NETS ?= VDD VSS

# ============================================================================
# Flat timing
# ============================================================================

# $(call flat_corner,OUT,CORNER,PART_SPEFS,EXTRA): one session, its log and result in OUT
define flat_corner
mkdir -p $(1); \
FLAT_CORNER=$(2) FLAT_RESULT=$(1)/$(2).result FLAT_TOP=fdic FLAT_INSTANCES="$(FLAT_INSTANCES)" \
FLAT_LIBERTY="$(call flat_liberty,$(2))" FLAT_PART_NETLIST=$(FLAT_PART_NETLIST) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
FLAT_TOP_SPEF=$(FLAT_TOP_RUN)/parasitics/$(2).spef FLAT_PART_SPEFS="$(3)" FLAT_MODES="$(FLAT_MODES)" FLAT_PART_SDC=$(FLAT_PART_SDC) $(4) \
$(FLAT_TIMER) -exit -no_init -threads $(FLAT_THREADS) scripts/flat_timing.tcl > $(1)/$(2).log 2>&1; \
grep -E '^(setup|hold|worst) |^Insertion|^Flat skew|^u_part[0-9] |^FAIL' $(1)/$(2).log;
endef

flat_part_spefs = $(foreach instance,$(FLAT_INSTANCES),$(FLAT_PART_RUN)/parasitics/$(1).spef)

# $(call flat_timing,OUT,EXTRA)
define flat_timing
rm -f $(1)/*.result; \
$(foreach corner,$(FLAT_CORNERS),$(call flat_corner,$(1),$(corner),$(call flat_part_spefs,$(corner)),$(2))) \
tclsh scripts/flat_timing.tcl $(foreach corner,$(FLAT_CORNERS),$(1)/$(corner).result)
endef

# ============================================================================
# Electromigration
# ============================================================================

# $(call em_check,RUN,LABEL)
em_check = $(FLAT_PYTHON) scripts/em_check.py --lef $(EM_LEF) --def $(1)/layout/final.def --label $(2) \
           $(foreach net,$(EM_NETS),$(net)=$(1)/ir/$(net).current.csv)

# ============================================================================
# Targets
# ============================================================================

.PHONY: flat-timing flat-em flat-em-top flat-selftest

flat-timing:
	@$(call flat_timing,$(FLAT_OUT)/timing)

flat-em:
	@$(call em_check,$(FLAT_PART_RUN),fdic_part)

flat-em-top:
	@$(call em_check,$(FLAT_TOP_RUN),fdic)

# ============================================================================
# Failure of each check on a bad input
# ============================================================================

FLAT_SELFTEST := $(FLAT_OUT)/selftest

# $(call flat_expect,NAME,CHECK,PATTERN,COMMAND): the command must fail, and
# its closing line must name the fault that was put in
define flat_expect
{ $(4); } > $(FLAT_SELFTEST)/$(1).log 2>&1; status=$$?; \
verdict=$$(grep '^CHECK ' $(FLAT_SELFTEST)/$(1).log | tail -n 1); \
if [ $$status -ne 0 ] && echo "$$verdict" | grep -q -E '^CHECK FAIL $(2): .*$(3)'; then \
    echo "$(1) fails as it must: $$(echo "$$verdict" | cut -c1-160)"; \
else \
    echo "selftest $(1): status $$status, $${verdict:-no verdict}, see $(FLAT_SELFTEST)/$(1).log"; failed=1; \
fi;
endef

# One corner is enough to see each fault
flat_one_corner = $(call flat_corner,$(1),slow_1p08V_125C,$(2),$(3)) \
                  tclsh scripts/flat_timing.tcl $(1)/slow_1p08V_125C.result

flat-selftest:
	@rm -rf $(FLAT_SELFTEST); mkdir -p $(FLAT_SELFTEST)/scaled/ir
	@ln -s $(abspath $(FLAT_PART_RUN)/layout) $(FLAT_SELFTEST)/scaled/layout
	@for net in $(EM_NETS); do \
	    $(FLAT_PYTHON) scripts/selftest/scale_current.py --factor 10 -o $(FLAT_SELFTEST)/scaled/ir/$$net.current.csv \
	        $(FLAT_PART_RUN)/ir/$$net.current.csv; \
	done
	@failed=0; \
	$(call flat_expect,flat_derate,flat_timing,setup WNS,$(call flat_one_corner,$(FLAT_SELFTEST)/derate,$(call flat_part_spefs,slow_1p08V_125C),FLAT_EXTRA_SDC=scripts/selftest/flat_derate.sdc)) \
	$(call flat_expect,flat_budget,flat_timing,budget slack,$(call flat_one_corner,$(FLAT_SELFTEST)/budget,$(call flat_part_spefs,slow_1p08V_125C),FLAT_BUDGET_SHARE=0.02)) \
	$(call flat_expect,flat_spef,flat_timing,unreadable input,$(call flat_one_corner,$(FLAT_SELFTEST)/spef,$(wordlist 2,9,$(call flat_part_spefs,slow_1p08V_125C)) $(FLAT_SELFTEST)/missing.spef,)) \
	$(call flat_expect,em_tenfold,em,Metal1 at,$(call em_check,$(FLAT_SELFTEST)/scaled,fdic_part)) \
	if [ $$failed -eq 0 ]; then \
	    echo "CHECK PASS flat_selftest: each check failed on its bad input"; \
	else \
	    echo "CHECK FAIL flat_selftest: a check passed a bad input or failed for another cause"; exit 1; \
	fi
