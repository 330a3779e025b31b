# ----------------------------------------------------------------------------
# tools.mk
# Tool commands and their make rules
# ----------------------------------------------------------------------------

# ============================================================================
# Commands
# ============================================================================

SYNTHESIS   := gatesyn
EQUIVALENCE := eqcheck
SIMULATOR   := poppy
LINTER      := verilator
SIGNOFF     := signoff

THREADS ?= 4

SYNTH_VERSION = $(shell $(SYNTHESIS) --version 2>&1 | head -n 1)
EQUIV_VERSION = $(shell $(EQUIVALENCE) --version 2>&1 | head -n 1)

# The SDC sources the sign-off helper, which synthesis may only read from a
# folder that it is told about.
SIGNOFF_HOME := $(abspath $(dir $(realpath $(shell command -v $(SIGNOFF))))..)

# ============================================================================
# Kit views
# ============================================================================

KIT         := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_LIB    := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
MACRO_LIBS   = $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
MACRO_MODELS = $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/verilog/$(macro).v) \
               $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
               $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# ============================================================================
# Content stamps
# ============================================================================

# $(call stamp,FILES,WORDS): the stamp is rewritten only when the content of
# the files or the words change, so make follows content and not dates.
# The core period that the constraints read (CORE_PERIOD) is part of every
# stamp, so that a stage is redone for another speed grade.
define stamp
@mkdir -p $(@D)
@sha256sum $(1) > $@.new && echo '$(2) period $(CORE_PERIOD)' >> $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

.PRECIOUS: $(BUILD)/synth/%/inputs.sha256 $(BUILD)/equiv/%/inputs.sha256 $(BUILD)/equiv/%-placed/inputs.sha256

# ============================================================================
# Synthesis
# ============================================================================

$(BUILD)/synth/%/inputs.sha256: FORCE
	$(call stamp,$(RTL_$*) $(SDC_$*) tools/synth.tcl $(CELL_LIB) $(MACRO_LIBS),$* $(BOXES_$*) $(RESETS_$*) $(MACROS) $(SYNTH_VERSION))

$(BUILD)/synth/%/synth.v: $(BUILD)/synth/%/inputs.sha256
	@echo "synthesis: $*"
	@SYNTH_TOP=$* SYNTH_OUT=$(@D) SYNTH_SDC=$(SDC_$*) SYNTH_SOURCES="$(RTL_$*)" \
	 SYNTH_MACROS="$(MACROS)" SYNTH_BLACKBOXES="$(BOXES_$*)" SYNTH_RESETS="$(RESETS_$*)" \
	 SYNTH_THREADS=$(THREADS) SYNTH_SDC_DIR=$(SIGNOFF_HOME) \
	 $(SYNTHESIS) tools/synth.tcl > $(@D)/synth.log 2>&1 \
	 || { tail -n 30 $(@D)/synth.log; echo "synthesis of $* failed, see $(@D)/synth.log"; exit 1; }
	@cat $(@D)/figures.txt
	@grep -h '^Note: \[FLOW-040\]' $(@D)/synth.log | sed 's/^Note: \[FLOW-040\] /estimate: /'

# ============================================================================
# Equivalence
# ============================================================================

# The checker refuses inputs in its working folder and paths through links,
# so each job runs in the real folder with its inputs in in/. The scan outputs
# come off both sides because the chains are stitched after synthesis. Where
# the reference holds an x (a read past an end, say), the netlist may give it
# any value, as the checker cannot otherwise relate the two.

# $(call equivalence,LEVEL,NETLIST,STAGES)
define equivalence
@echo "equivalence: $(1) against $(2)"
@rm -rf $(@D)/in $(@D)/pass
@mkdir -p $(@D)/in
@$(SYNTHESIS) ref --top $(1) --lib $(CELL_LIB) $(foreach lib,$(MACRO_LIBS),--lib $(lib)) \
  $(foreach box,$(BOXES_$(1)),--blackbox $(box)) --remove-port scan_out --findings $(@D)/in/findings.txt \
  -o $(@D)/in/ref.v $(RTL_$(1)) > $(@D)/ref.log 2>&1 \
  || { cat $(@D)/ref.log; exit 1; }
@cp -r $(3) $(@D)/in/stages
@tclsh tools/equiv/drop_ports.tcl $(2) $(@D)/in/net.v $(1) scan_out
@golden_x=free; \
 if grep -E '^(x|undriven|full_case|parallel_case) ' $(@D)/in/findings.txt > $(@D)/in/unknowns.txt; then \
     golden_x=dont_care; echo "note: the RTL leaves values open, so an x of the reference may take any value:"; \
     sed 's/^/    /' $(@D)/in/unknowns.txt; \
 fi; \
 sed -e "s|@LIB@|$(KIT)|g; s|@THREADS@|$(THREADS)|g; s|@GOLDEN_X@|$$golden_x|g" tools/equiv/$(1).yaml > $(@D)/job.yaml
@cd $(realpath $(@D)) && $(EQUIVALENCE) --config job.yaml > equiv.out 2>&1 \
  || { tail -n 20 equiv.out; echo "equivalence of $(1) failed, see $(@D)/equiv.out"; exit 1; }
@tail -n 1 $(@D)/equiv.out
@touch $@
endef

$(BUILD)/equiv/%/inputs.sha256: $(BUILD)/synth/%/synth.v FORCE
	$(call stamp,$< $(RTL_$*) tools/equiv/$*.yaml tools/equiv/drop_ports.tcl,$* $(BOXES_$*) $(EQUIV_VERSION))

$(BUILD)/equiv/%/pass: $(BUILD)/equiv/%/inputs.sha256
	$(call equivalence,$*,$(BUILD)/synth/$*/synth.v,$(BUILD)/synth/$*/stages)

# The layout's netlist of a level, which the layout include names, is proved
# against the RTL with the hints of that level's synthesis.
$(BUILD)/equiv/%-placed/inputs.sha256: $(BUILD)/synth/%/synth.v FORCE
	$(if $(PLACED_NETLIST_$*),,$(error no placed netlist is named for $*))
	$(call stamp,$(PLACED_NETLIST_$*) $(RTL_$*) tools/equiv/$*.yaml tools/equiv/drop_ports.tcl,$* $(BOXES_$*) $(EQUIV_VERSION))

$(BUILD)/equiv/%-placed/pass: $(BUILD)/equiv/%-placed/inputs.sha256
	$(call equivalence,$*,$(PLACED_NETLIST_$*),$(BUILD)/synth/$*/stages)

# ============================================================================
# Simulation and lint
# ============================================================================

SIM_MODELS = +define+FUNCTIONAL $(MACRO_MODELS) tb/cells/sg13g2_slgcp_1.v

# $(call simulate,TOP,FILES,PLUSARGS,LOG)
simulate = $(SIMULATOR) sim $(SIM_MODELS) $(2) --top $(1) --seed 1 --threads $(THREADS) $(3) > $(4) 2>&1 && tail -n 1 $(4) | grep -qx 'BENCH PASS'

# The kit's memory models and the clock gate model are not the project's
# code, so a control file keeps the lint to the RTL.
$(BUILD)/lint/models.vlt: FORCE
	@mkdir -p $(@D)
	@{ echo '`verilator_config'; \
	   echo 'lint_off -file "$(KIT)/sg13g2_sram/verilog/*"'; \
	   echo 'lint_off -file "*tb/cells/*"'; } > $@

# $(call lint,TOP,FILES)
lint = $(LINTER) --lint-only -Wall --top-module $(1) $(BUILD)/lint/models.vlt $(2) +define+FUNCTIONAL $(foreach model,$(MACRO_MODELS) tb/cells/sg13g2_slgcp_1.v,-v $(model))
