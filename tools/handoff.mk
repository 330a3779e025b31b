# ----------------------------------------------------------------------------
# handoff.mk
# Views of the canceller for chip integration
# ----------------------------------------------------------------------------

# ============================================================================
# Inputs
# ============================================================================

# Every view is made again on each run, and no rule names a layout, sign-off
# or flat-timing file as a prerequisite. A prerequisite would let make rebuild
# the layout from the stamps of another include before the hand-off reads it.
# The age of each view against its databases is checked at the end instead.

BUILD           ?= build
HANDOFF_OUT     ?= $(BUILD)/handoff
HANDOFF_DEV     ?= $(BUILD)/handoff_dev
HANDOFF_RUN     ?=
HANDOFF_TIMER   ?= laypnr
HANDOFF_THREADS ?= 4
HANDOFF_PYTHON  ?= $(or $(PYTHON_EXE),python3)

# ============================================================================
# Releases
# ============================================================================

# Releases 4.0 and 4.1 serve both speed grades from one layout, which lies
# where release 3.0's did. Earlier releases are built from their own release
# commits.
HANDOFF_RELEASE ?= 4.1

HANDOFF_TOP_RUN_4.1   = $(BUILD)/pnr/fdic
HANDOFF_TOP_STAGE_4.1 = 7_route
HANDOFF_RTL_4.1       = $(RTL_fdic)
HANDOFF_CHANGE_4.1    = release 4.1 as routed

HANDOFF_TOP_RUN_4.0   = $(BUILD)/pnr/fdic
HANDOFF_TOP_STAGE_4.0 = 7_route
HANDOFF_RTL_4.0       = $(RTL_fdic)
HANDOFF_CHANGE_4.0    = release 4.0 as routed

HANDOFF_TOP_RUN_3.0   = $(BUILD)/pnr/fdic
HANDOFF_TOP_STAGE_3.0 = 7_route
HANDOFF_RTL_3.0       = $(RTL_fdic)
HANDOFF_CHANGE_3.0    = release 3.0 as routed

# ============================================================================
# Speed grades
# ============================================================================

# Each grade has its own sign-off configurations, whose modes pass its core
# period to the constraints, and its own flat timing run at that period.
HANDOFF_GRADES := 115m 122m

HANDOFF_GRADE_115m       := 115.2 MHz
HANDOFF_TOP_CONFIG_115m  := fdic
HANDOFF_PART_CONFIG_115m := fdic_part
HANDOFF_FLAT_115m        ?= $(BUILD)/flat/fdic/timing

HANDOFF_GRADE_122m       := 122.88 MHz
HANDOFF_TOP_CONFIG_122m  := fdic_122m
HANDOFF_PART_CONFIG_122m := fdic_part_122m
HANDOFF_FLAT_122m        ?= $(BUILD)/flat/fdic_122m/timing

handoff_period = $(shell python3 -B scripts/handoff/grade_period.py \
                 signoff/$(HANDOFF_TOP_CONFIG_$(1)).toml signoff/$(HANDOFF_PART_CONFIG_$(1)).toml)
$(foreach grade,$(HANDOFF_GRADES),$(eval HANDOFF_PERIOD_$(grade) := $(call handoff_period,$(grade))))

# The views that both grades share come from this grade's sign-off runs,
# and their sessions read the block constraints at its period. The period
# moves no arc or arrival of theirs beyond the last digit.
HANDOFF_VIEW_GRADE  ?= 115m
HANDOFF_VIEW_PERIOD  = $(HANDOFF_PERIOD_$(HANDOFF_VIEW_GRADE))

HANDOFF_PART_RUN     ?= $(BUILD)/pnr/fdic_part
HANDOFF_PART_CONFIG  ?= $(HANDOFF_PART_CONFIG_$(HANDOFF_VIEW_GRADE))
HANDOFF_PART_SIGNOFF ?= $(BUILD)/signoff/$(HANDOFF_PART_CONFIG)
HANDOFF_TOP_RUN      ?= $(HANDOFF_TOP_RUN_$(HANDOFF_RELEASE))
HANDOFF_TOP_STAGE    ?= $(HANDOFF_TOP_STAGE_$(HANDOFF_RELEASE))
HANDOFF_TOP_CONFIG   ?= $(HANDOFF_TOP_CONFIG_$(HANDOFF_VIEW_GRADE))
HANDOFF_TOP_SIGNOFF  ?= $(BUILD)/signoff/$(HANDOFF_TOP_CONFIG)
HANDOFF_RTL          ?= $(HANDOFF_RTL_$(HANDOFF_RELEASE))
HANDOFF_FLAT_CORNERS ?= $(or $(FLAT_CORNERS),slow_1p08V_125C fast_1p32V_m40C)
HANDOFF_INSTANCES    ?= u_part0 u_part1 u_part2 u_part3

# $(call handoff_flat_results,GRADE)
handoff_flat_results = $(foreach corner,$(HANDOFF_FLAT_CORNERS),$(HANDOFF_FLAT_$(1))/$(corner).result)

# Routed database, DEF and netlist of the top
HANDOFF_TOP = $(HANDOFF_TOP_RUN)/$(HANDOFF_TOP_STAGE)

# The flat run must give every side of every budget; auto also takes a result
# that gives the worst figure alone
HANDOFF_SIDES ?= required

HANDOFF_OUTLINE := 3100x2480
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_VIEWS   = $(HANDOFF_PART_RUN)/views

HO = $(HANDOFF_OUT)

# Session settings that the flow's setup and the block constraints read
HANDOFF_SESSION = RESULTS_DIR=$(HANDOFF_DEV)/session REPORTS_DIR=$(HANDOFF_DEV)/session NUM_CORES=$(HANDOFF_THREADS) \
                  BLOCK_LEF=$(HANDOFF_VIEWS)/fdic_part.lef BLOCK_LIB=$(HANDOFF_VIEWS)/fdic_part_CORNER.lib \
                  CORE_PERIOD=$(HANDOFF_VIEW_PERIOD)

# $(call handoff_copy,SOURCE)
define handoff_copy
@[ -s $(1) ] || { echo "hand-off: no input $(1)"; exit 1; }
@mkdir -p $(@D)
@cp $(1) $@.new && mv $@.new $@
@echo "hand-off: $@"
endef

# $(call handoff_session,SCRIPT,LOG,SETTINGS)
define handoff_session
@mkdir -p $(HANDOFF_DEV)/session $(HANDOFF_DEV)/logs $(@D)
@$(HANDOFF_SESSION) $(3) $(HANDOFF_TIMER) -exit -no_init -threads $(HANDOFF_THREADS) $(1) \
    > $(HANDOFF_DEV)/logs/$(2).log 2>&1; status=$$?; \
 grep -h -E '^(Netlist|Abstract|SDC read|H-tree at|FAIL|Error)' $(HANDOFF_DEV)/logs/$(2).log; \
 [ $$status -eq 0 ] || { echo "hand-off step $(2) failed, see $(HANDOFF_DEV)/logs/$(2).log"; exit 1; }
endef

# ============================================================================
# GDS
# ============================================================================

$(HO)/gds/fdic.gds: FORCE
	$(call handoff_copy,$(HANDOFF_TOP_RUN)/fdic.gds)

# ============================================================================
# Netlists
# ============================================================================

$(HO)/netlist/fdic_flat.v: FORCE
	$(call handoff_session,scripts/handoff/netlist.tcl,netlist_flat,NETLIST_MODE=flat NETLIST_PART=$(HANDOFF_PART_RUN)/7_route.v NETLIST_TOP=$(HANDOFF_TOP).v NETLIST_OUT=$@)

# The partition module first, then the top that places it four times
$(HO)/netlist/fdic_hier.v: $(HO)/netlist/fdic_flat.v FORCE
	$(call handoff_session,scripts/handoff/netlist.tcl,netlist_part,NETLIST_MODE=part NETLIST_DATABASE=$(HANDOFF_PART_RUN)/7_route.odb NETLIST_OUT=$(HANDOFF_DEV)/session/fdic_part.v)
	$(call handoff_session,scripts/handoff/netlist.tcl,netlist_top,NETLIST_MODE=top NETLIST_DATABASE=$(HANDOFF_TOP).odb NETLIST_OUT=$(HANDOFF_DEV)/session/fdic_top.v)
	@cat $(HANDOFF_DEV)/session/fdic_part.v $(HANDOFF_DEV)/session/fdic_top.v > $@.new
	@python3 -B scripts/handoff/netlist_check.py --flat $(HO)/netlist/fdic_flat.v --hier $@.new --instances "$(HANDOFF_INSTANCES)" \
	    || { rm -f $@.new; exit 1; }
	@mv $@.new $@

# ============================================================================
# Abstract
# ============================================================================

$(HO)/lef/fdic.lef $(HO)/lef/fdic_notes.txt &: FORCE
	$(call handoff_session,scripts/handoff/abstract.tcl,abstract,ABSTRACT_DATABASE=$(HANDOFF_TOP).odb ABSTRACT_OUT=$(HANDOFF_DEV)/session/fdic.lef ABSTRACT_NOTES=$(HANDOFF_DEV)/session/fdic_notes.txt)
	@python3 -B scripts/handoff/lef_pins.py --lef $(HANDOFF_DEV)/session/fdic.lef --doc doc/interface.rst --outline $(HANDOFF_OUTLINE)
	@$(HANDOFF_PYTHON) -B scripts/handoff/gds_upper.py --gds $(HANDOFF_TOP_RUN)/fdic.gds --lef $(HANDOFF_DEV)/session/fdic.lef
	@mv $(HANDOFF_DEV)/session/fdic_notes.txt $(HO)/lef/fdic_notes.txt
	@mv $(HANDOFF_DEV)/session/fdic.lef $(HO)/lef/fdic.lef

# ============================================================================
# Parasitics
# ============================================================================

# $(call spef_copy,DESIGN,SOURCE): the file must describe the level it is named for
define spef_copy
@head -n 5 $(2) | grep -q -x '\*DESIGN "$(1)"' || { echo "$(2) does not describe $(1)"; exit 1; }
$(call handoff_copy,$(2))
endef

$(HO)/spef/fdic_part_%.spef: FORCE
	$(call spef_copy,fdic_part,$(HANDOFF_PART_SIGNOFF)/parasitics/$*.spef)

$(HO)/spef/fdic_%.spef: FORCE
	$(call spef_copy,fdic,$(HANDOFF_TOP_SIGNOFF)/parasitics/$*.spef)

$(HO)/spef/joining.txt: FORCE
	@mkdir -p $(@D)
	@{ echo "Each corner has two files: fdic_CORNER.spef holds the top's own nets and ends at"; \
	   echo "the partition pins, and fdic_part_CORNER.spef holds one partition. Read the top's"; \
	   echo "file with -path set to the fdic instance, then the partition's file once for each"; \
	   echo "of $(HANDOFF_INSTANCES), with -path set to that instance below the fdic"; \
	   echo "instance (read_spef -path FDIC/u_part0, and so on)."; \
	   echo "Corners: $(HANDOFF_CORNERS)."; } > $@

# ============================================================================
# Constraints
# ============================================================================

HANDOFF_SDC_CORNERS := slow typ fast
HANDOFF_SDC_MODES   := func shift

HANDOFF_LATENCY   = $(foreach corner,$(HANDOFF_SDC_CORNERS),$(HO)/liberty/latency_$(corner).txt)
HANDOFF_SDC_NAMES = $(foreach mode,$(HANDOFF_SDC_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS),fdic_$(mode)_$(corner).sdc))
HANDOFF_SDC       = $(foreach grade,$(HANDOFF_GRADES),$(addprefix $(HO)/sdc/$(grade)/,$(HANDOFF_SDC_NAMES)))

# $(call handoff_sdc_files,CORNER,GRADE): both modes of one corner, as written in the session folder
handoff_sdc_files = $(foreach mode,$(HANDOFF_SDC_MODES),$(HANDOFF_DEV)/session/$(2)/fdic_$(mode)_$(1).sdc)

# $(call handoff_sdc_model,CORNER,GRADE): both modes of the corner on its model
handoff_sdc_model = $(call handoff_session,scripts/handoff/sdc_read.tcl,sdc_model_$(2)_$(1),SDC_CORNER=$(1) \
                    SDC_MODEL=$(HO)/liberty/fdic_$(1).lib SDC_WRAPPER=$(HO)/liberty/check/$(1)_model_wrapper.v \
                    SDC_FILES="$(call handoff_sdc_files,$(1),$(2))")

# Mean register arrival of each clock, loaded and constrained as for the
# timing model of the same corner
$(HO)/liberty/latency_%.txt: FORCE
	@mkdir -p $(@D)/logs
	@$(call liberty_session,$*,scripts/handoff/latency.tcl,$(@D)/logs/latency_$*.log,LATENCY_OUT=$@) \
	 || { rm -f $@; tail -n 5 $(@D)/logs/latency_$*.log; echo "clock latency of fdic at $* failed, see $(@D)/logs/latency_$*.log"; exit 1; }
	@grep -h '^Clock latency' $(@D)/logs/latency_$*.log

# The views run before the Liberty step, so the abstract and the models are
# read here and not named as prerequisites, which would make them again. A
# grade's files are made together, with its period in place of the
# environment's. Each is read by the timer on the routed top and held to the
# port budgets of the interface document and to the grade's period, and each
# corner's model, through the wrapper of the model check, must meet setup and
# hold on every port path in both modes.
$(addprefix $(HO)/sdc/%/,$(HANDOFF_SDC_NAMES)): $(HANDOFF_LATENCY) FORCE
	@[ -n '$(HANDOFF_PERIOD_$*)' ] || { echo "CHECK FAIL handoff_sdc: no core period of grade $*"; exit 1; }
	@rm -rf $(HANDOFF_DEV)/session/$*; mkdir -p $(HANDOFF_DEV)/session/$* $(HO)/sdc/$*
	@for corner in $(HANDOFF_SDC_CORNERS); do \
	     for mode in $(HANDOFF_SDC_MODES); do \
	         python3 -B scripts/handoff/sdc.py write --mode $$mode --corner $$corner --latency $(HO)/liberty/latency_$$corner.txt \
	             --period $(HANDOFF_PERIOD_$*) --grade '$(HANDOFF_GRADE_$*)' \
	             -o $(HANDOFF_DEV)/session/$*/fdic_$${mode}_$$corner.sdc constraints/fdic_$$mode.sdc || exit 1; \
	     done; \
	 done
	$(call handoff_session,scripts/handoff/sdc_read.tcl,sdc_read_$*,SDC_DATABASE=$(HANDOFF_TOP).odb \
	    SDC_FILES="$(foreach corner,$(HANDOFF_SDC_CORNERS),$(call handoff_sdc_files,$(corner),$*))")
	@python3 -B scripts/handoff/sdc.py check --lef $(HO)/lef/fdic.lef --doc doc/interface.rst --period $(HANDOFF_PERIOD_$*) \
	    $(foreach corner,$(HANDOFF_SDC_CORNERS),--corner $(corner) $(call handoff_sdc_files,$(corner),$*) $(HO)/liberty/latency_$(corner).txt)
	$(call handoff_sdc_model,slow,$*)
	$(call handoff_sdc_model,typ,$*)
	$(call handoff_sdc_model,fast,$*)
	@$(foreach name,$(HANDOFF_SDC_NAMES),mv $(HANDOFF_DEV)/session/$*/$(name) $(HO)/sdc/$*/ &&) true

# ============================================================================
# Partition
# ============================================================================

$(HO)/partition/fdic_part%: FORCE
	$(call handoff_copy,$(HANDOFF_VIEWS)/fdic_part$*)

# A grade's budgets come from its own flat run, which must have split the
# boundary paths at half of the grade's period.
HANDOFF_BUDGET_NAMES = $(addsuffix .txt,$(HANDOFF_INSTANCES))

$(addprefix $(HO)/partition/budgets/%/,$(HANDOFF_BUDGET_NAMES)): FORCE
	@[ -n '$(HANDOFF_PERIOD_$*)' ] || { echo "CHECK FAIL handoff_budgets: no core period of grade $*"; exit 1; }
	@python3 -B scripts/handoff/budgets.py --lef $(HANDOFF_VIEWS)/fdic_part.lef \
	    --func constraints/fdic_part_func.sdc --shift constraints/fdic_part_shift.sdc \
	    --period $(HANDOFF_PERIOD_$*) --grade '$(HANDOFF_GRADE_$*)' \
	    --instances "$(HANDOFF_INSTANCES)" --sides $(HANDOFF_SIDES) --out $(HO)/partition/budgets/$* \
	    $(foreach corner,$(HANDOFF_FLAT_CORNERS),$(corner)=$(HANDOFF_FLAT_$*)/$(corner).result)

# ============================================================================
# H-tree
# ============================================================================

$(HO)/htree/htree.tcl: FORCE
	$(call handoff_copy,flow/fdic/htree.tcl)

HANDOFF_SPEF_slow := slow_1p08V_125C
HANDOFF_SPEF_fast := fast_1p32V_m40C

# One corner a session, with the sign-off constraints that the layout was
# closed to
htree_report = $(call handoff_session,scripts/handoff/htree_report.tcl,htree_$(1),HTREE_CORNER=$(1) \
               HTREE_DATABASE=$(HANDOFF_TOP).odb HTREE_SPEF=$(HANDOFF_TOP_SIGNOFF)/parasitics/$(HANDOFF_SPEF_$(1)).spef \
               SDC_FILE=constraints/fdic_func.sdc HTREE_REPORT=$@)

$(HO)/htree/htree_%.rpt: FORCE
	$(call htree_report,$*)

# ============================================================================
# Spare cells
# ============================================================================

# The top's spares are fixed where placement put them, so its report stands
# for the routed top. The partition's comes from the routed partition, beside
# its abstract.
$(HO)/spares/fdic_spares.rpt: FORCE
	$(call handoff_copy,$(HANDOFF_TOP_RUN)/reports/spares.rpt)

# ============================================================================
# Views and their databases
# ============================================================================

# Each view with the files it is made from. The check also holds the copied
# sign-off and layout files to the databases that they come from.
HANDOFF_PAIRS = \
    $(HO)/gds/fdic.gds=$(HANDOFF_TOP_RUN)/fdic.gds \
    $(HANDOFF_TOP_RUN)/fdic.gds=$(HANDOFF_TOP).def,$(HANDOFF_PART_RUN)/fdic_part.gds \
    $(HANDOFF_PART_RUN)/fdic_part.gds=$(HANDOFF_PART_RUN)/7_route.def \
    $(HO)/netlist/fdic_flat.v=$(HANDOFF_PART_RUN)/7_route.v,$(HANDOFF_TOP).v \
    $(HO)/netlist/fdic_hier.v=$(HANDOFF_PART_RUN)/7_route.odb,$(HANDOFF_TOP).odb \
    $(HO)/lef/fdic.lef=$(HANDOFF_TOP).odb,$(HANDOFF_VIEWS)/fdic_part.lef \
    $(HO)/lef/fdic_notes.txt=$(HANDOFF_TOP).odb,$(HANDOFF_TOP_RUN)/fdic.gds \
    $(foreach corner,$(HANDOFF_CORNERS), \
        $(HO)/spef/fdic_$(corner).spef=$(HANDOFF_TOP_SIGNOFF)/parasitics/$(corner).spef \
        $(HO)/spef/fdic_part_$(corner).spef=$(HANDOFF_PART_SIGNOFF)/parasitics/$(corner).spef \
        $(HANDOFF_TOP_SIGNOFF)/parasitics/$(corner).spef=$(HANDOFF_TOP).def \
        $(HANDOFF_PART_SIGNOFF)/parasitics/$(corner).spef=$(HANDOFF_PART_RUN)/7_route.def) \
    $(HO)/spef/joining.txt=tools/handoff.mk \
    $(foreach corner,$(HANDOFF_SDC_CORNERS), \
        $(HO)/liberty/latency_$(corner).txt=$(HANDOFF_PART_RUN)/7_route.v,$(HANDOFF_TOP).v,$(word 1,$(call liberty_spefs,$(corner))),$(word 2,$(call liberty_spefs,$(corner))) \
        $(foreach grade,$(HANDOFF_GRADES),$(foreach mode,$(HANDOFF_SDC_MODES), \
            $(HO)/sdc/$(grade)/fdic_$(mode)_$(corner).sdc=constraints/fdic_$(mode).sdc,$(HO)/liberty/latency_$(corner).txt,$(HO)/liberty/fdic_$(corner).lib,signoff/$(HANDOFF_TOP_CONFIG_$(grade)).toml))) \
    $(HO)/spares/fdic_spares.rpt=$(HANDOFF_TOP_RUN)/reports/spares.rpt \
    $(foreach view,fdic_part.lef fdic_part_slow.lib fdic_part_typ.lib fdic_part_fast.lib fdic_part_spares.rpt, \
        $(HO)/partition/$(view)=$(HANDOFF_VIEWS)/$(view) \
        $(HANDOFF_VIEWS)/$(view)=$(HANDOFF_PART_RUN)/7_route.odb) \
    $(foreach grade,$(HANDOFF_GRADES), \
        $(foreach instance,$(HANDOFF_INSTANCES), \
            $(HO)/partition/budgets/$(grade)/$(instance).txt=$(subst $(space),$(comma),$(strip $(call handoff_flat_results,$(grade)))),signoff/$(HANDOFF_PART_CONFIG_$(grade)).toml) \
        $(foreach result,$(call handoff_flat_results,$(grade)), \
            $(result)=$(HANDOFF_PART_RUN)/7_route.v,$(HANDOFF_TOP).v,$(BUILD)/signoff/$(HANDOFF_TOP_CONFIG_$(grade))/parasitics/$(notdir $(basename $(result))).spef,$(BUILD)/signoff/$(HANDOFF_PART_CONFIG_$(grade))/parasitics/$(notdir $(basename $(result))).spef)) \
    $(HO)/htree/htree.tcl=flow/fdic/htree.tcl \
    $(foreach corner,slow fast,$(HO)/htree/htree_$(corner).rpt=$(HANDOFF_TOP).odb,$(HANDOFF_TOP_SIGNOFF)/parasitics/$(HANDOFF_SPEF_$(corner)).spef) \
    $(HANDOFF_SOURCES_$(HANDOFF_RELEASE)) \
    $(HANDOFF_LIBERTY_PAIRS)

empty :=
space := $(empty) $(empty)
comma := ,

HANDOFF_FILES = $(foreach pair,$(HANDOFF_PAIRS),$(if $(filter $(HO)/%,$(firstword $(subst =, ,$(pair)))),$(firstword $(subst =, ,$(pair)))))

# ============================================================================
# Liberty and equivalence
# ============================================================================

# The Liberty of fdic and the proof of the flat netlist have their own
# include, which names its views in HANDOFF_LIBERTY_PAIRS. Without it the
# hand-off is incomplete and fails.
-include tools/handoff_liberty.mk

ifeq ($(wildcard tools/handoff_liberty.mk),)
.PHONY: handoff-liberty handoff-equiv
handoff-liberty handoff-equiv:
	@echo "CHECK FAIL handoff: no tools/handoff_liberty.mk, so $@ has no rule"; exit 1
endif

# ============================================================================
# Targets
# ============================================================================

.PHONY: handoff handoff-views handoff-sdc handoff-check handoff-manifest handoff-selftest

HANDOFF_COMMIT = $(shell git rev-parse HEAD 2>/dev/null)$(if $(shell git status --porcelain 2>/dev/null | head -n 1),+)

handoff-views: $(filter-out $(HO)/liberty/% $(HO)/equiv/% $(HO)/sdc/%,$(HANDOFF_FILES))

handoff-sdc: $(HANDOFF_SDC)

handoff-check:
	@python3 -B scripts/handoff/manifest.py check $(HANDOFF_PAIRS)

handoff-manifest:
	@python3 -B scripts/handoff/manifest.py write --root $(HO) --run '$(HANDOFF_RUN)' --commit '$(HANDOFF_COMMIT)' \
	    --release '$(HANDOFF_RELEASE)' --top '$(HANDOFF_TOP).odb' --change '$(HANDOFF_CHANGE_$(HANDOFF_RELEASE))' \
	    $(foreach grade,$(HANDOFF_GRADES),$(foreach config,$(HANDOFF_TOP_CONFIG_$(grade)) $(HANDOFF_PART_CONFIG_$(grade)), \
	        --signoff signoff/$(config).toml=$(BUILD)/signoff/$(config)/report.json)) \
	    $(foreach grade,$(HANDOFF_GRADES),--grade $(grade) '$(HANDOFF_GRADE_$(grade))' '$(HANDOFF_PERIOD_$(grade))' $(HANDOFF_FLAT_$(grade))) \
	    -o $(HO)/manifest.txt

# Every step runs in order, and the first failure ends the hand-off before
# the manifest is written. The constraints are checked on the models of the
# Liberty step, so they come after it.
handoff:
	@[ -n '$(HANDOFF_RUN)' ] || { echo "CHECK FAIL handoff: give the run label as HANDOFF_RUN"; exit 1; }
	@[ -n '$(HANDOFF_TOP_STAGE)' ] || { echo "CHECK FAIL handoff: no release $(HANDOFF_RELEASE), give 4.1, 4.0 or 3.0"; exit 1; }
	@$(foreach grade,$(HANDOFF_GRADES),[ -n '$(HANDOFF_PERIOD_$(grade))' ] \
	     || { echo "CHECK FAIL handoff: no core period of grade $(grade) in its sign-off configurations"; exit 1; };)
	@echo "hand-off: release $(HANDOFF_RELEASE), top $(HANDOFF_TOP).odb, shared views from $(HANDOFF_TOP_SIGNOFF)"
	@$(foreach grade,$(HANDOFF_GRADES),echo "hand-off: grade $(grade), $(HANDOFF_GRADE_$(grade)), clk $(HANDOFF_PERIOD_$(grade)) ns, flat timing $(HANDOFF_FLAT_$(grade))";)
	@rm -rf $(HO)
	@$(MAKE) --no-print-directory handoff-views
	@$(MAKE) --no-print-directory handoff-liberty handoff-equiv
	@$(MAKE) --no-print-directory handoff-sdc
	@$(MAKE) --no-print-directory handoff-check
	@$(MAKE) --no-print-directory handoff-manifest
	@echo "CHECK PASS handoff: $(HO) for run $(HANDOFF_RUN)"

# ============================================================================
# Failure of each check on a bad input
# ============================================================================

HANDOFF_SELFTEST = $(HANDOFF_DEV)/selftest

# $(call handoff_expect,NAME,CHECK,PATTERN,COMMAND): the command must fail,
# and its closing verdict must name the fault that was put in
define handoff_expect
{ $(4); } > $(HANDOFF_SELFTEST)/$(1).log 2>&1; status=$$?; \
verdict=$$(grep -E '^(CHECK|FAIL) ' $(HANDOFF_SELFTEST)/$(1).log | tail -n 1); \
if [ $$status -ne 0 ] && echo "$$verdict" | grep -q -E '^(CHECK FAIL|FAIL) $(2): .*$(3)'; then \
    echo "$(1) fails as it must: $$(echo "$$verdict" | cut -c1-160)"; \
else \
    echo "selftest $(1): status $$status, $${verdict:-no verdict}, see $(HANDOFF_SELFTEST)/$(1).log"; failed=1; \
fi;
endef

HANDOFF_SCRATCH_RESULT = $(HANDOFF_SELFTEST)/$(firstword $(HANDOFF_FLAT_CORNERS)).result

# Most cases take the first grade's views. The grade cases give the second
# grade's period to files or flat figures of the first.
HANDOFF_FIRST   = $(word 1,$(HANDOFF_GRADES))
HANDOFF_SECOND  = $(word 2,$(HANDOFF_GRADES))
HANDOFF_TEST_SDC = $(HO)/sdc/$(HANDOFF_FIRST)
HANDOFF_SDC_CHECK = python3 -B scripts/handoff/sdc.py check --lef $(HO)/lef/fdic.lef --doc doc/interface.rst
HANDOFF_BUDGET_CHECK = python3 -B scripts/handoff/budgets.py --lef $(HANDOFF_VIEWS)/fdic_part.lef \
                       --func constraints/fdic_part_func.sdc --shift constraints/fdic_part_shift.sdc --instances "$(HANDOFF_INSTANCES)"

# Bad inputs: a view made before its database was touched, an empty and a
# missing view, two pins swapped, an antenna budget moved, a clock latency
# moved, budgets counted from the clock pin, a pin inside the block left in
# the constraints, a partition's flat figures dropped, a cell without VDD, a
# VDD strap left out of the abstract, a spread limit below the layout's
# spread, a grade's constraints with the other grade's period, a flat run
# that held the partition outputs longer than their constraints, and budgets
# from flat timing at the other grade's period.
handoff-selftest:
	@[ -n '$(HANDOFF_SECOND)' ] && [ -n '$(HANDOFF_PERIOD_$(HANDOFF_FIRST))' ] && [ -n '$(HANDOFF_PERIOD_$(HANDOFF_SECOND))' ] \
	 || { echo "CHECK FAIL handoff_selftest: two grades with their periods are needed"; exit 1; }
	@rm -rf $(HANDOFF_SELFTEST); mkdir -p $(HANDOFF_SELFTEST)
	@cp $(HANDOFF_TEST_SDC)/fdic_func_slow.sdc $(HANDOFF_SELFTEST)/stale.sdc
	@touch -d '1 minute ago' $(HANDOFF_SELFTEST)/stale.sdc
	@cp constraints/fdic_func.sdc $(HANDOFF_SELFTEST)/database.sdc
	@: > $(HANDOFF_SELFTEST)/empty.sdc
	@sed -e 's/RECT  51.98 0 53.62 4 ;/RECT  first ;/' -e 's/RECT  60.14 0 61.78 4 ;/RECT  51.98 0 53.62 4 ;/' \
	     -e 's/RECT  first ;/RECT  60.14 0 61.78 4 ;/' $(HO)/lef/fdic.lef > $(HANDOFF_SELFTEST)/swapped.lef
	@sed -e 's/-max 3.9 \[get_ports ant\*\]/-max 4.4 [get_ports ant*]/' $(HANDOFF_TEST_SDC)/fdic_func_slow.sdc > $(HANDOFF_SELFTEST)/moved.sdc
	@awk '$$1 == "clk" { $$2 += 0.1 } { print }' $(HO)/liberty/latency_slow.txt > $(HANDOFF_SELFTEST)/latency_moved.txt
	@for mode in $(HANDOFF_SDC_MODES); do \
	     sed -e 's/^set core {-clock clk_io}$$/set core {-clock clk}/' -e 's/^set apb  {-clock pclk_io}$$/set apb  {-clock pclk}/' \
	         $(HANDOFF_TEST_SDC)/fdic_$${mode}_slow.sdc > $(HANDOFF_SELFTEST)/fdic_$${mode}_pin.sdc; \
	 done
	@sed -e 's/^set core_period $(HANDOFF_PERIOD_$(HANDOFF_SECOND))$$/set core_period $(HANDOFF_PERIOD_$(HANDOFF_FIRST))/' \
	     $(HO)/sdc/$(HANDOFF_SECOND)/fdic_func_slow.sdc > $(HANDOFF_SELFTEST)/other_period.sdc
	@grep -v ' u_part2_' $(HANDOFF_FLAT_$(HANDOFF_FIRST))/$(firstword $(HANDOFF_FLAT_CORNERS)).result > $(HANDOFF_SCRATCH_RESULT)
	@cp $(HANDOFF_FLAT_$(HANDOFF_FIRST))/$(firstword $(HANDOFF_FLAT_CORNERS)).log $(HANDOFF_SELFTEST)/
	@mkdir -p $(HANDOFF_SELFTEST)/held
	@sed -e 's/ u_part1_func_hold_out_top .*/ u_part1_func_hold_out_top 0.050/' \
	     $(HANDOFF_FLAT_$(HANDOFF_FIRST))/$(firstword $(HANDOFF_FLAT_CORNERS)).result > $(HANDOFF_SELFTEST)/held/$(notdir $(HANDOFF_SCRATCH_RESULT))
	@sed -e 's/^\(Partition budgets in func, .*hold 0 ns in and \)[0-9.]* ns out/\10.420 ns out/' \
	     $(HANDOFF_FLAT_$(HANDOFF_FIRST))/$(firstword $(HANDOFF_FLAT_CORNERS)).log > $(HANDOFF_SELFTEST)/held/$(firstword $(HANDOFF_FLAT_CORNERS)).log
	@awk '!done && /^ sg13g2_.* \\u_part1\// { cell = 1 } cell && $$0 == "    .VDD(VDD)," { done = 1; cell = 0; next } { print }' \
	     $(HO)/netlist/fdic_flat.v > $(HANDOFF_SELFTEST)/unpowered.v
	@grep -v -x '        RECT  0 2372.56 3100 2382.56 ;' $(HO)/lef/fdic.lef > $(HANDOFF_SELFTEST)/strapless.lef
	@sed -e 's/^set_load .*/&\nset_disable_timing [get_pins u_part0\/frame]/' constraints/fdic_func.sdc > $(HANDOFF_SELFTEST)/inner_pin.sdc
	@failed=0; \
	$(call handoff_expect,views_stale,handoff_views,older than,python3 -B scripts/handoff/manifest.py check $(HANDOFF_SELFTEST)/stale.sdc=$(HANDOFF_SELFTEST)/database.sdc) \
	$(call handoff_expect,views_empty,handoff_views,is empty,python3 -B scripts/handoff/manifest.py check $(HANDOFF_SELFTEST)/empty.sdc=constraints/fdic_func.sdc) \
	$(call handoff_expect,views_missing,handoff_views,is missing,python3 -B scripts/handoff/manifest.py check $(HANDOFF_SELFTEST)/none.sdc=constraints/fdic_func.sdc) \
	$(call handoff_expect,pins,handoff_pins,pin 0 from the west is ant0_data\[1\],python3 -B scripts/handoff/lef_pins.py --lef $(HANDOFF_SELFTEST)/swapped.lef --doc doc/interface.rst --outline $(HANDOFF_OUTLINE)) \
	$(call handoff_expect,sdc,handoff_sdc,ant0_data\[0\] has input delay 4.4,$(HANDOFF_SDC_CHECK) --period $(HANDOFF_PERIOD_$(HANDOFF_FIRST)) --corner slow $(HANDOFF_SELFTEST)/moved.sdc $(HANDOFF_TEST_SDC)/fdic_shift_slow.sdc $(HO)/liberty/latency_slow.txt) \
	$(call handoff_expect,sdc_inner,sdc,get_pins. is left,python3 -B scripts/handoff/sdc.py write --mode func --corner slow --latency $(HO)/liberty/latency_slow.txt --period $(HANDOFF_PERIOD_$(HANDOFF_FIRST)) --grade '$(HANDOFF_GRADE_$(HANDOFF_FIRST))' -o $(HANDOFF_SELFTEST)/inner_pin_out.sdc $(HANDOFF_SELFTEST)/inner_pin.sdc) \
	$(call handoff_expect,sdc_latency,handoff_sdc,clk_io min latency,$(HANDOFF_SDC_CHECK) --period $(HANDOFF_PERIOD_$(HANDOFF_FIRST)) --corner slow $(HANDOFF_TEST_SDC)/fdic_func_slow.sdc $(HANDOFF_TEST_SDC)/fdic_shift_slow.sdc $(HANDOFF_SELFTEST)/latency_moved.txt) \
	$(call handoff_expect,sdc_model,sdc_model,fdic_func_pin.sdc: antennas hold slack -,$(HANDOFF_SESSION) SDC_CORNER=slow SDC_MODEL=$(HO)/liberty/fdic_slow.lib SDC_WRAPPER=$(HO)/liberty/check/slow_model_wrapper.v SDC_FILES="$(HANDOFF_SELFTEST)/fdic_func_pin.sdc $(HANDOFF_SELFTEST)/fdic_shift_pin.sdc" $(HANDOFF_TIMER) -exit -no_init -threads $(HANDOFF_THREADS) scripts/handoff/sdc_read.tcl) \
	$(call handoff_expect,sdc_grade,handoff_sdc,clock clk period $(HANDOFF_PERIOD_$(HANDOFF_FIRST))$(comma) the grade $(HANDOFF_PERIOD_$(HANDOFF_SECOND)),$(HANDOFF_SDC_CHECK) --period $(HANDOFF_PERIOD_$(HANDOFF_SECOND)) --corner slow $(HANDOFF_SELFTEST)/other_period.sdc $(HO)/sdc/$(HANDOFF_SECOND)/fdic_shift_slow.sdc $(HO)/liberty/latency_slow.txt) \
	$(call handoff_expect,budgets,handoff_budgets,no figure u_part2_budget,$(HANDOFF_BUDGET_CHECK) --period $(HANDOFF_PERIOD_$(HANDOFF_FIRST)) --grade '$(HANDOFF_GRADE_$(HANDOFF_FIRST))' --out $(HANDOFF_SELFTEST)/budgets $(firstword $(HANDOFF_FLAT_CORNERS))=$(HANDOFF_SCRATCH_RESULT)) \
	$(call handoff_expect,budgets_hold,handoff_budgets,u_part1 [^;]* hold out_top slack -0.070 ns at the partition,$(HANDOFF_BUDGET_CHECK) --period $(HANDOFF_PERIOD_$(HANDOFF_FIRST)) --grade '$(HANDOFF_GRADE_$(HANDOFF_FIRST))' --out $(HANDOFF_SELFTEST)/budgets_hold $(firstword $(HANDOFF_FLAT_CORNERS))=$(HANDOFF_SELFTEST)/held/$(notdir $(HANDOFF_SCRATCH_RESULT))) \
	$(call handoff_expect,budgets_grade,handoff_budgets,flat timing split the boundary at,$(HANDOFF_BUDGET_CHECK) --period $(HANDOFF_PERIOD_$(HANDOFF_SECOND)) --grade '$(HANDOFF_GRADE_$(HANDOFF_SECOND))' --out $(HANDOFF_SELFTEST)/budgets_grade $(foreach corner,$(HANDOFF_FLAT_CORNERS),$(corner)=$(HANDOFF_FLAT_$(HANDOFF_FIRST))/$(corner).result)) \
	$(call handoff_expect,netlist,handoff_netlist,u_part1/.* lacks a supply pin,python3 -B scripts/handoff/netlist_check.py --flat $(HANDOFF_SELFTEST)/unpowered.v --hier $(HO)/netlist/fdic_hier.v --instances "$(HANDOFF_INSTANCES)") \
	$(call handoff_expect,upper,handoff_upper,outside the abstract,$(HANDOFF_PYTHON) -B scripts/handoff/gds_upper.py --gds $(HO)/gds/fdic.gds --lef $(HANDOFF_SELFTEST)/strapless.lef) \
	$(call handoff_expect,htree,htree slow,tap spread,$(HANDOFF_SESSION) HTREE_CORNER=slow HTREE_DATABASE=$(HANDOFF_TOP).odb HTREE_SPEF=$(HANDOFF_TOP_SIGNOFF)/parasitics/$(HANDOFF_SPEF_slow).spef SDC_FILE=constraints/fdic_func.sdc HTREE_REPORT=$(HANDOFF_SELFTEST)/htree_slow.rpt HTREE_SPREAD_LIMIT=0.0001 $(HANDOFF_TIMER) -exit -no_init -threads $(HANDOFF_THREADS) scripts/handoff/htree_report.tcl) \
	if [ $$failed -eq 0 ]; then \
	    echo "CHECK PASS handoff_selftest: each check failed on its bad input"; \
	else \
	    echo "CHECK FAIL handoff_selftest: a check passed a bad input or failed for another cause"; exit 1; \
	fi
