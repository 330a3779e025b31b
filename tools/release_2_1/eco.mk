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

# ============================================================================
# Layout of the change
# ============================================================================

# The spare plan's pin edits made on the routed release 2.0 top, with the
# touched nets routed again on Metal1 to Metal4 and every other wire held.
ECO_PNR := $(ECO_OUT)/pnr/fdic

$(ECO_PNR)/eco.sha256: $(ECO_EDITS) $(TOP_RUN)/7_route.odb FORCE
	$(call stamp,$(ECO_EDITS) $(TOP_RUN)/7_route.odb $(PART_VIEWS) $(TOP_INPUTS) flow/fdic/clock.tcl flow/fdic/eco.tcl,$(PNR_VERSION))

$(ECO_PNR)/eco.odb: $(ECO_PNR)/eco.sha256
	@echo "layout: fdic eco"
	@mkdir -p $(@D)/logs $(@D)/reports
	@start=$$(date +%s); \
	 ECO_START=$(TOP_RUN)/7_route.odb ECO_EDITS=$(ECO_EDITS) SDC_FILE=$(TOP_SDC) RESULTS_DIR=$(@D) REPORTS_DIR=$(@D)/reports \
	 NUM_CORES=$(PNR_THREADS) DESIGN=fdic BLOCK_LEF=$(VIEWS)/fdic_part.lef BLOCK_LIB=$(VIEWS)/fdic_part_CORNER.lib \
	 $(PNR) -exit -no_init -threads $(PNR_THREADS) flow/fdic/eco.tcl > $(@D)/logs/eco.log 2>&1 \
	 || { rm -f $@; tail -n 25 $(@D)/logs/eco.log; echo "layout stage eco of fdic failed, see $(@D)/logs/eco.log"; exit 1; }; \
	 grep -h -E '^(ECO |Timing at|Routing at|Antennas at|Clock network|Hold buffers)' $(@D)/logs/eco.log || true; \
	 echo "layout: fdic eco took $$(( $$(date +%s) - start )) s"

$(ECO_PNR)/gds.sha256: $(ECO_PNR)/eco.odb $(PART_RUN)/fdic_part.gds FORCE
	$(call stamp,$(ECO_PNR)/eco.def $(TOP_LEFS) $(TOP_GDS) $(KLAYOUT_TECH)/sg13g2.lyt $(KLAYOUT_TECH)/sg13g2.map $(FLOW_HOME)/util/def2stream.py scripts/gds/merge.py,$(STREAM_VERSION) $(MERGE_VERSION))

$(ECO_PNR)/fdic.gds: $(ECO_PNR)/gds.sha256
	$(call top_stream,$(ECO_PNR)/eco.def,$@)

doc/images/fdic_eco2.png: $(ECO_PNR)/eco.odb flow/fdic/eco_image.tcl
	@mkdir -p $(@D)
	@DEF_FILE=$(ECO_PNR)/eco.def ECO_EDITS=$(ECO_EDITS) IMAGE_FILE=$@ BLOCK_LEF=$(VIEWS)/fdic_part.lef \
	 RESULTS_DIR=$(ECO_PNR) REPORTS_DIR=$(ECO_PNR)/reports NUM_CORES=$(PNR_THREADS) \
	 QT_QPA_PLATFORM=offscreen $(IMAGER) -exit -no_init -no_splash flow/fdic/eco_image.tcl > $(ECO_PNR)/logs/image.log 2>&1 \
	 || { tail -n 20 $(ECO_PNR)/logs/image.log; exit 1; }
	@echo "picture: $@"

.PHONY: eco-layout

eco-layout: $(ECO_PNR)/eco.odb $(ECO_PNR)/fdic.gds $(ECO_SPARES) doc/images/fdic_eco2.png

# The layout's netlist of the change against the patched RTL, with the hints
# of the patched synthesis
ECO_EQUIV_LAYOUT := $(ECO_OUT)/equiv/fdic-layout

$(ECO_EQUIV_LAYOUT)/inputs.sha256: $(ECO_PNR)/eco.odb $(ECO_SYNTH)/synth.v FORCE
	$(call stamp,$(ECO_PNR)/eco.v $(ECO_RTL) tools/equiv/fdic.yaml tools/equiv/drop_ports.tcl,fdic $(BOXES_fdic) $(EQUIV_VERSION))

$(ECO_EQUIV_LAYOUT)/pass: RTL_fdic = $(ECO_RTL)
$(ECO_EQUIV_LAYOUT)/pass: $(ECO_EQUIV_LAYOUT)/inputs.sha256
	$(call equivalence,fdic,$(ECO_PNR)/eco.v,$(ECO_SYNTH)/stages)

.PHONY: eco-equiv-layout

eco-equiv-layout: $(ECO_EQUIV_LAYOUT)/pass
