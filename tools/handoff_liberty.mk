# ----------------------------------------------------------------------------
# handoff_liberty.mk
# Timing models of the top and the flat netlist proof
# ----------------------------------------------------------------------------

# ============================================================================
# Inputs
# ============================================================================

# Like the rest of the hand-off, every product is made again on each run and
# no rule names a layout or sign-off file as a prerequisite. The top's
# database (HANDOFF_TOP), its sign-off run and its RTL come from the release
# that handoff.mk selects.
HANDOFF_OUT          ?= $(BUILD)/handoff
HANDOFF_DEV          ?= $(BUILD)/handoff_dev
HANDOFF_TIMER        ?= laypnr
HANDOFF_THREADS      ?= 4
HANDOFF_PART_RUN     ?= $(BUILD)/pnr/fdic_part
HANDOFF_PART_SIGNOFF ?= $(BUILD)/signoff/fdic_part
HANDOFF_INSTANCES    ?= u_part0 u_part1 u_part2 u_part3

LIBERTY_OUT      := $(HANDOFF_OUT)/liberty
LIBERTY_SDC      := constraints/fdic_func.sdc
LIBERTY_SELFTEST := $(HANDOFF_DEV)/selftest/liberty

# ============================================================================
# Corners
# ============================================================================

# Cell and memory libraries of each corner; the memories have no -40 C view
LIBERTY_CORNERS := slow typ fast

LIBERTY_CELLS_slow  := slow_1p08V_125C
LIBERTY_MEMORY_slow := slow_1p08V_125C
LIBERTY_CELLS_typ   := typ_1p20V_25C
LIBERTY_MEMORY_typ  := typ_1p20V_25C
LIBERTY_CELLS_fast  := fast_1p32V_m40C
LIBERTY_MEMORY_fast := fast_1p32V_m55C

liberty_kit = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_$(LIBERTY_CELLS_$(1)).lib \
              $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_$(LIBERTY_MEMORY_$(1)).lib)

liberty_spefs = $(HANDOFF_TOP_SIGNOFF)/parasitics/$(LIBERTY_CELLS_$(1)).spef \
                $(HANDOFF_PART_SIGNOFF)/parasitics/$(LIBERTY_CELLS_$(1)).spef

# ============================================================================
# Sessions
# ============================================================================

# A session takes seconds, so one that runs for ten minutes has hung
LIBERTY_TIME_LIMIT := 600

# $(call liberty_session,CORNER,SCRIPT,LOG,SETTINGS): one corner a session,
# because a session with several gives the fast model the slow outputs. The
# block constraints take the period of the grade whose sign-off runs give the
# parasitics.
liberty_session = CORE_PERIOD=$(HANDOFF_VIEW_PERIOD) \
                  LIBERTY_CORNER=$(LIBERTY_CELLS_$(1)) LIBERTY_LIBS="$(call liberty_kit,$(1))" \
                  LIBERTY_PART_NETLIST=$(HANDOFF_PART_RUN)/7_route.v LIBERTY_TOP_NETLIST=$(HANDOFF_TOP).v \
                  LIBERTY_TOP_SPEF=$(word 1,$(call liberty_spefs,$(1))) LIBERTY_PART_SPEF=$(word 2,$(call liberty_spefs,$(1))) \
                  LIBERTY_INSTANCES="$(HANDOFF_INSTANCES)" LIBERTY_SDC=$(LIBERTY_SDC) $(4) \
                  timeout $(LIBERTY_TIME_LIMIT) $(HANDOFF_TIMER) -exit -no_init -threads $(HANDOFF_THREADS) $(2) > $(3) 2>&1

LIBERTY_MODELS := $(foreach corner,$(LIBERTY_CORNERS),$(LIBERTY_OUT)/fdic_$(corner).lib)

# Timer settings of the model sessions alone; handoff_model.tcl gives the reason
LIBERTY_SETUP := tools/handoff_model.tcl

$(LIBERTY_OUT)/fdic_%.lib: FORCE
	@mkdir -p $(@D)/logs
	@$(call liberty_session,$*,scripts/handoff/liberty.tcl,$(@D)/logs/fdic_$*.log,LIBERTY_NAME=fdic_$* LIBERTY_MODEL=$@ LIBERTY_SETUP=$(LIBERTY_SETUP)) \
	 || { rm -f $@; tail -n 20 $(@D)/logs/fdic_$*.log; echo "timing model of fdic at $* failed, see $(@D)/logs/fdic_$*.log"; exit 1; }
	@echo "timing model: $@"

# ============================================================================
# Check against flat timing
# ============================================================================

# $(call liberty_figures,OUT,CORNER,MODEL): the flat and the model session
# each write their figures, and a failed session leaves its result unfinished
define liberty_figures
$(call liberty_session,$(2),scripts/handoff/liberty_check.tcl,$(1)/$(2)_flat.log,CHECK_SIDE=flat CHECK_RESULT=$(1)/$(2)_flat.result); \
$(call liberty_session,$(2),scripts/handoff/liberty_check.tcl,$(1)/$(2)_model.log,CHECK_SIDE=model CHECK_RESULT=$(1)/$(2)_model.result LIBERTY_MODEL=$(3)); \
grep -h '^FAIL' $(1)/$(2)_flat.log $(1)/$(2)_model.log;
endef

# $(call liberty_judge,OUT,CORNERS)
liberty_judge = tclsh scripts/handoff/liberty_check.tcl \
                $(foreach corner,$(2),$(LIBERTY_CELLS_$(corner)) $(1)/$(corner)_flat.result $(1)/$(corner)_model.result)

.PHONY: handoff-liberty handoff-liberty-selftest

handoff-liberty: $(LIBERTY_MODELS)
	@rm -rf $(LIBERTY_OUT)/check; mkdir -p $(LIBERTY_OUT)/check
	@$(foreach corner,$(LIBERTY_CORNERS),$(call liberty_figures,$(LIBERTY_OUT)/check,$(corner),$(LIBERTY_OUT)/fdic_$(corner).lib)) \
	 $(call liberty_judge,$(LIBERTY_OUT)/check,$(LIBERTY_CORNERS)) | tee $(LIBERTY_OUT)/check.log

# The coefficients' setup arcs of a copy of the slow model are made 100 ps
# longer, and the check must fail on that group.
handoff-liberty-selftest: $(LIBERTY_OUT)/fdic_slow.lib
	@rm -rf $(LIBERTY_SELFTEST); mkdir -p $(LIBERTY_SELFTEST)
	@tclsh scripts/handoff/shift_arcs.tcl $< $(LIBERTY_SELFTEST)/fdic_slow_shifted.lib 'coef_*' setup_rising 0.100
	@{ $(call liberty_figures,$(LIBERTY_SELFTEST),slow,$(LIBERTY_SELFTEST)/fdic_slow_shifted.lib) \
	   $(call liberty_judge,$(LIBERTY_SELFTEST),slow); } > $(LIBERTY_SELFTEST)/check.log 2>&1; status=$$?; \
	 verdict=$$(grep '^CHECK ' $(LIBERTY_SELFTEST)/check.log | tail -n 1); \
	 if [ $$status -ne 0 ] && echo "$$verdict" | grep -q -E '^CHECK FAIL liberty_flat: .*coefficients setup on clk off by \+0\.1'; then \
	     echo "liberty_flat fails as it must: $$(echo "$$verdict" | cut -c1-160)"; \
	 else \
	     echo "CHECK FAIL liberty_selftest: status $$status, $${verdict:-no verdict}, see $(LIBERTY_SELFTEST)/check.log"; exit 1; \
	 fi
	@echo "CHECK PASS liberty_selftest: the check failed on the shifted coefficient arcs"

# ============================================================================
# Equivalence of the flat netlist
# ============================================================================

FLAT_EQUIV_NETLIST  ?= $(HANDOFF_OUT)/netlist/fdic_flat.v
FLAT_EQUIV_OUT      := $(HANDOFF_OUT)/equiv
FLAT_EQUIV_SELFTEST := $(HANDOFF_DEV)/selftest/equiv

# The reference is the whole RTL of the release with no box but the SRAMs.
# The checker refuses links and inputs in its working folder, so the job runs in
# the real folder with its inputs in in/, and its exit code is kept in status.
# $(call flat_equivalence,NETLIST,OUT)
define flat_equivalence
[ -s $(1) ] || { echo "equivalence: no netlist $(1)"; exit 1; }; \
[ -n '$(strip $(HANDOFF_RTL))' ] || { echo "equivalence: no RTL of release $(HANDOFF_RELEASE)"; exit 1; }; \
for file in $(HANDOFF_RTL); do [ -s $$file ] || { echo "equivalence: no RTL file $$file"; exit 1; }; done; \
rm -rf $(2); mkdir -p $(2)/in; \
$(SYNTHESIS) ref --top fdic --lib $(CELL_LIB) $(foreach lib,$(MACRO_LIBS),--lib $(lib)) \
    --remove-port scan_out --findings $(2)/in/findings.txt -o $(2)/in/ref.v $(HANDOFF_RTL) > $(2)/ref.log 2>&1 \
    || { cat $(2)/ref.log; exit 1; }; \
tclsh tools/equiv/drop_ports.tcl $(1) $(2)/in/net.v fdic scan_out || exit 1; \
golden_x=free; \
if grep -E '^(x|undriven|full_case|parallel_case) ' $(2)/in/findings.txt > $(2)/in/unknowns.txt; then \
    golden_x=dont_care; echo "note: the RTL leaves values open, so an x of the reference may take any value:"; \
    sed 's/^/    /' $(2)/in/unknowns.txt; \
fi; \
sed -e "s|@LIB@|$(KIT)|g; s|@THREADS@|$(HANDOFF_THREADS)|g; s|@GOLDEN_X@|$$golden_x|g" tools/equiv/fdic_flat.yaml > $(2)/job.yaml; \
start=$$(date +%s); \
( cd "$$(realpath $(2))" && $(EQUIVALENCE) --config job.yaml > equiv.out 2>&1 ); status=$$?; \
echo $$status > $(2)/status; \
echo "equivalence: $(1) against the RTL of release $(HANDOFF_RELEASE), exit $$status in $$(( $$(date +%s) - start )) s"; \
grep -h 'Verdict:' $(2)/equiv.out | tail -n 1 | cut -c1-400
endef

.PHONY: handoff-equiv handoff-equiv-selftest

handoff-equiv:
	@$(call flat_equivalence,$(FLAT_EQUIV_NETLIST),$(FLAT_EQUIV_OUT)); \
	 if [ "$$(cat $(FLAT_EQUIV_OUT)/status)" = 0 ]; then \
	     echo "CHECK PASS flat_equivalence: $(FLAT_EQUIV_NETLIST) equals the RTL of fdic, release $(HANDOFF_RELEASE)" | tee $(FLAT_EQUIV_OUT)/pass; \
	 else \
	     tail -n 20 $(FLAT_EQUIV_OUT)/equiv.out; \
	     echo "CHECK FAIL flat_equivalence: exit $$(cat $(FLAT_EQUIV_OUT)/status), see $(FLAT_EQUIV_OUT)/equiv.out"; exit 1; \
	 fi

# One and-gate in u_part2 becomes an or-gate, and the proof must find the
# difference (exit 1) rather than give no answer.
handoff-equiv-selftest:
	@rm -rf $(FLAT_EQUIV_SELFTEST); mkdir -p $(FLAT_EQUIV_SELFTEST)
	@tclsh scripts/handoff/swap_cell.tcl $(FLAT_EQUIV_NETLIST) $(FLAT_EQUIV_SELFTEST)/swapped.v \
	    sg13g2_and2_1 sg13g2_or2_1 'u_part2*'
	@$(call flat_equivalence,$(FLAT_EQUIV_SELFTEST)/swapped.v,$(FLAT_EQUIV_SELFTEST)/run); \
	 if [ "$$(cat $(FLAT_EQUIV_SELFTEST)/run/status)" = 1 ]; then \
	     echo "CHECK PASS equiv_selftest: the swapped gate was found"; \
	 else \
	     echo "CHECK FAIL equiv_selftest: exit $$(cat $(FLAT_EQUIV_SELFTEST)/run/status) on the swapped gate"; exit 1; \
	 fi

# ============================================================================
# Views and their inputs
# ============================================================================

HANDOFF_LIBERTY_PAIRS = \
    $(foreach corner,$(LIBERTY_CORNERS), \
        $(LIBERTY_OUT)/fdic_$(corner).lib=$(HANDOFF_PART_RUN)/7_route.v,$(HANDOFF_TOP).v,$(LIBERTY_SETUP),$(subst $(space),$(comma),$(strip $(call liberty_spefs,$(corner))))) \
    $(LIBERTY_OUT)/check.log=$(subst $(space),$(comma),$(strip $(LIBERTY_MODELS))) \
    $(FLAT_EQUIV_OUT)/pass=$(FLAT_EQUIV_NETLIST),$(subst $(space),$(comma),$(strip $(HANDOFF_RTL)))
