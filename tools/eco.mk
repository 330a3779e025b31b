# ----------------------------------------------------------------------------
# eco.mk
# Synthesis and equivalence of the user-disable change
# ----------------------------------------------------------------------------

# ============================================================================
# Synthesis of the patched RTL
# ============================================================================

# The patched top is synthesized again with release 2.0's script and
# constraints. It is the netlist that a change in spare cells is proved
# against, and its count is the size of the change.
ECO_SYNTH := $(ECO_OUT)/synth/fdic

$(ECO_SYNTH)/inputs.sha256: $(ECO_TREE)/design.json FORCE
	$(call stamp,$(ECO_RTL) $(SDC_fdic) tools/synth.tcl $(CELL_LIB) $(MACRO_LIBS),fdic $(BOXES_fdic) $(RESETS_fdic) $(MACROS) $(SYNTH_VERSION))

$(ECO_SYNTH)/synth.v: $(ECO_SYNTH)/inputs.sha256
	@echo "synthesis: fdic with the change"
	@SYNTH_TOP=fdic SYNTH_OUT=$(@D) SYNTH_SDC=$(SDC_fdic) SYNTH_SOURCES="$(ECO_RTL)" \
	 SYNTH_MACROS="$(MACROS)" SYNTH_BLACKBOXES="$(BOXES_fdic)" SYNTH_RESETS="$(RESETS_fdic)" \
	 SYNTH_THREADS=$(THREADS) SYNTH_SDC_DIR=$(SIGNOFF_HOME) \
	 $(SYNTHESIS) tools/synth.tcl > $(@D)/synth.log 2>&1 \
	 || { tail -n 30 $(@D)/synth.log; echo "synthesis of the change failed, see $(@D)/synth.log"; exit 1; }
	@cat $(@D)/figures.txt

.PHONY: eco-synth eco-equiv

eco-synth: $(ECO_SYNTH)/synth.v

# ============================================================================
# Equivalence
# ============================================================================

# The resynthesized netlist against the patched RTL, with the hints of its own
# synthesis
ECO_EQUIV := $(ECO_OUT)/equiv/fdic

$(ECO_EQUIV)/inputs.sha256: $(ECO_SYNTH)/synth.v FORCE
	$(call stamp,$< $(ECO_RTL) tools/equiv/fdic.yaml tools/equiv/drop_ports.tcl,fdic $(BOXES_fdic) $(EQUIV_VERSION))

$(ECO_EQUIV)/pass: RTL_fdic = $(ECO_RTL)
$(ECO_EQUIV)/pass: $(ECO_EQUIV)/inputs.sha256
	$(call equivalence,fdic,$(ECO_SYNTH)/synth.v,$(ECO_SYNTH)/stages)

eco-equiv: $(ECO_EQUIV)/pass
