# ----------------------------------------------------------------------------
# eco.mk
# Antenna-disable ECO: synthesis, layout stage, stream and equivalence
# ----------------------------------------------------------------------------

# ============================================================================
# Synthesis of the patched RTL
# ============================================================================

# The patched top is synthesized again with release 1.0's script and
# constraints. Sign-off proves the ECO netlist against this netlist.
ECO_RTL   = $(addprefix $(ECO_TREE)/,$(call design_list,$(ECO_TREE)/design.json,["files"]))
ECO_SYNTH := $(ECO_OUT)/synth/fdic

$(ECO_SYNTH)/inputs.sha256: $(ECO_TREE)/design.json FORCE
	$(call stamp,$(ECO_RTL) $(SDC_fdic) tools/synth.tcl $(CELL_LIB) $(MACRO_LIBS),fdic $(BOXES_fdic) $(RESETS_fdic) $(MACROS) $(SYNTH_VERSION))

$(ECO_SYNTH)/synth.v: $(ECO_SYNTH)/inputs.sha256
	@echo "synthesis: fdic with the ECO"
	@SYNTH_TOP=fdic SYNTH_OUT=$(@D) SYNTH_SDC=$(SDC_fdic) SYNTH_SOURCES="$(ECO_RTL)" \
	 SYNTH_MACROS="$(MACROS)" SYNTH_BLACKBOXES="$(BOXES_fdic)" SYNTH_RESETS="$(RESETS_fdic)" \
	 SYNTH_THREADS=$(THREADS) SYNTH_SDC_DIR=$(SIGNOFF_HOME) \
	 $(SYNTHESIS) tools/synth.tcl > $(@D)/synth.log 2>&1 \
	 || { tail -n 30 $(@D)/synth.log; echo "synthesis of the ECO failed, see $(@D)/synth.log"; exit 1; }
	@cat $(@D)/figures.txt

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH)/synth.v

# ============================================================================
# Layout
# ============================================================================

# The ECO stage starts from the routed release 1.0 top, which it never
# writes, and keeps its results in a folder of its own.
ECO_PNR   := $(ECO_OUT)/pnr
ECO_RUN   := $(ECO_PNR)/fdic
ECO_START := $(TOP_RUN)/7_route.odb

ECO_STAGE = $(call pnr_stage,fdic,$(1),$(TOP_NETLIST),$(TOP_SDC),$(2),BLOCK_LEF=$(VIEWS)/fdic_part.lef BLOCK_LIB=$(VIEWS)/fdic_part_CORNER.lib ECO_START=$(ECO_START) $(3))

$(ECO_RUN)/eco.sha256: $(ECO_START) FORCE
	$(call stamp,$(ECO_START) $(PART_VIEWS) $(TOP_INPUTS) flow/fdic/clock.tcl flow/fdic/eco.tcl,$(PNR_VERSION))

$(ECO_RUN)/eco.odb: PNR_OUT := $(ECO_PNR)
$(ECO_RUN)/eco.odb: $(ECO_RUN)/eco.sha256
	$(call ECO_STAGE,flow/fdic/eco.tcl,eco)

.PHONY: eco-layout
eco-layout: $(ECO_RUN)/eco.odb

# ============================================================================
# Stream
# ============================================================================

# As for release 1.0: the stream reads the standard cells alone, and the
# merge takes the SRAMs and the partition once each.
$(ECO_RUN)/gds.sha256: $(ECO_RUN)/eco.odb $(PART_RUN)/fdic_part.gds FORCE
	$(call stamp,$(ECO_RUN)/eco.def $(TOP_LEFS) $(TOP_GDS) $(KLAYOUT_TECH)/sg13g2.lyt $(KLAYOUT_TECH)/sg13g2.map $(FLOW_HOME)/util/def2stream.py scripts/gds/merge.py,$(STREAM_VERSION) $(MERGE_VERSION))

$(ECO_RUN)/fdic.gds: $(ECO_RUN)/gds.sha256
	@echo "stream: fdic with the ECO"
	@mkdir -p $(ECO_RUN)/stream $(ECO_RUN)/logs
	@sed -e 's|<lef-files>.*</lef-files>|$(foreach lef,$(TOP_LEFS),<lef-files>$(abspath $(lef))</lef-files>)|' \
	     -e 's|<map-file>.*</map-file>|<map-file>$(KLAYOUT_TECH)/sg13g2.map</map-file>|' \
	     $(KLAYOUT_TECH)/sg13g2.lyt > $(ECO_RUN)/stream/sg13g2.lyt
	@start=$$(date +%s); \
	 GDS_ALLOW_EMPTY='$(TOP_STREAM_EMPTY)' $(STREAMER) -zz -rd design_name=fdic \
	     -rd in_def=$(ECO_RUN)/eco.def -rd in_files="$(TOP_CELL_GDS)" -rd seal_file= -rd layer_map= \
	     -rd tech_file=$(ECO_RUN)/stream/sg13g2.lyt -rd out_file=$(ECO_RUN)/stream/fdic_def.gds \
	     -r $(FLOW_HOME)/util/def2stream.py > $(ECO_RUN)/logs/stream.log 2>&1 \
	 && ! grep -E '^\[ERROR\]|^ERROR' $(ECO_RUN)/logs/stream.log \
	 && $(MERGE_PYTHON) scripts/gds/merge.py $(addprefix --library ,$(TOP_SRAM_GDS)) --block $(PART_RUN)/fdic_part.gds \
	     --allow-empty '$(SRAM_EMPTY_CELLS)' -o $@ $(ECO_RUN)/stream/fdic_def.gds >> $(ECO_RUN)/logs/stream.log 2>&1 \
	 || { rm -f $@; tail -n 20 $(ECO_RUN)/logs/stream.log; echo "stream of the ECO failed, see $(ECO_RUN)/logs/stream.log"; exit 1; }; \
	 grep -h -E '^(merged|note)' $(ECO_RUN)/logs/stream.log; \
	 echo "stream: $@ in $$(( $$(date +%s) - start )) s"

.PHONY: eco-gds
eco-gds: $(ECO_RUN)/fdic.gds
