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

# ============================================================================
# Equivalence
# ============================================================================

# The ECO netlist against the patched RTL. Apart from the ECO's cells it is
# release 1.0's routed netlist, so the hints come from release 1.0's
# synthesis.
ECO_EQUIV := $(ECO_OUT)/equiv/fdic

$(ECO_EQUIV)/inputs.sha256: $(ECO_RUN)/eco.odb FORCE
	$(call stamp,$(ECO_RUN)/eco.v $(ECO_RTL) tools/equiv/fdic.yaml tools/equiv/drop_ports.tcl,fdic $(BOXES_fdic) $(EQUIV_VERSION))

$(ECO_EQUIV)/pass: $(ECO_EQUIV)/inputs.sha256 $(BUILD)/synth/fdic/synth.v
	@echo "equivalence: fdic with the ECO against the patched RTL"
	@rm -rf $(@D)/in $(@D)/pass
	@mkdir -p $(@D)/in
	@$(SYNTHESIS) ref --top fdic --lib $(CELL_LIB) $(foreach lib,$(MACRO_LIBS),--lib $(lib)) \
	  $(foreach box,$(BOXES_fdic),--blackbox $(box)) --remove-port scan_out --findings $(@D)/in/findings.txt \
	  -o $(@D)/in/ref.v $(ECO_RTL) > $(@D)/ref.log 2>&1 \
	  || { cat $(@D)/ref.log; exit 1; }
	@cp -r $(BUILD)/synth/fdic/stages $(@D)/in/stages
	@tclsh tools/equiv/drop_ports.tcl $(ECO_RUN)/eco.v $(@D)/in/net.v fdic scan_out
	@golden_x=free; \
	 if grep -E '^(x|undriven|full_case|parallel_case) ' $(@D)/in/findings.txt > $(@D)/in/unknowns.txt; then \
	     golden_x=dont_care; echo "note: the RTL leaves values open, so an x of the reference may take any value"; \
	 fi; \
	 sed -e "s|@LIB@|$(KIT)|g; s|@THREADS@|$(THREADS)|g; s|@GOLDEN_X@|$$golden_x|g" tools/equiv/fdic.yaml > $(@D)/job.yaml
	@cd $(realpath $(@D)) && $(EQUIVALENCE) --config job.yaml > equiv.out 2>&1 \
	  || { tail -n 20 equiv.out; echo "equivalence of the ECO failed, see $(@D)/equiv.out"; exit 1; }
	@tail -n 1 $(@D)/equiv.out
	@touch $@

.PHONY: eco-equiv
eco-equiv: $(ECO_EQUIV)/pass

# ============================================================================
# Project checks on the ECO top
# ============================================================================

# The checks of release 1.0, on the ECO's netlist, DEF and GDS. The hold
# cells of the ECO carry names of their own, and the ECO stage's log counts
# them beside release 1.0's stage logs.
ECO_CHECKS := $(ECO_OUT)/checks

ECO_CHECK_VARS := CHECKS_OUT=$(ECO_CHECKS) \
                  CHECK_PART_NETLIST=$(PART_RUN)/7_route.v \
                  CHECK_TOP_NETLIST=$(ECO_RUN)/eco.v \
                  CHECK_TOP_DEF=$(ECO_RUN)/eco.def \
                  CHECK_SYNTH_TOP=$(ECO_SYNTH)/synth.v \
                  HOLD_LOGS_fdic=$(ECO_CHECKS)/hold_logs \
                  'HOLD_NAME=hold[0-9]+|hold_eco1_[0-9]+' \
                  'HOLD_LOG_COUNT=Inserted ([0-9]+) hold buffers|ECO hold cells added: ([0-9]+)'

.PHONY: eco-checks eco-flat eco-antenna

eco-checks: $(ECO_RUN)/fdic.gds $(ECO_SYNTH)/synth.v
	@rm -rf $(ECO_CHECKS)/hold_logs && mkdir -p $(ECO_CHECKS)/hold_logs
	@for log in $(TOP_RUN)/logs/[0-9]*.log; do cp $$log $(ECO_CHECKS)/hold_logs/; done
	@cp $(ECO_RUN)/logs/eco.log $(ECO_CHECKS)/hold_logs/8_eco.log
	@failed=0; \
	 $(MAKE) --no-print-directory checks $(ECO_CHECK_VARS) || failed=1; \
	 $(MAKE) --no-print-directory check-gds-cells GDS_CELLS_LAYOUT=$(ECO_RUN)/fdic.gds || failed=1; \
	 exit $$failed

# Flat timing with the four instances' budgets and the grid's current
# density, from the ECO's sign-off run
eco-flat:
	@$(MAKE) --no-print-directory flat-timing flat-em-top FLAT_TOP_NETLIST=$(ECO_RUN)/eco.v \
	    FLAT_TOP_RUN=$(BUILD)/signoff/fdic_eco1 FLAT_OUT=$(ECO_OUT)/flat

eco-antenna:
	@$(MAKE) --no-print-directory antenna-strict ANTENNA_GDS=$(ECO_RUN)/fdic.gds ANTENNA_OUT=$(ECO_OUT)/antenna \
	    ANTENNA_DEFS="fdic=$(ECO_RUN)/eco.def fdic_part=$(PART_RUN)/7_route.def"

# ============================================================================
# Picture
# ============================================================================

# The ECO's cells highlighted on the routed top, drawn by the open tool
doc/images/fdic_eco1.png: $(ECO_RUN)/eco.odb flow/fdic/eco_image.tcl
	@mkdir -p $(@D) $(ECO_RUN)/logs
	@DEF_FILE=$(ECO_RUN)/eco.def IMAGE_FILE=$@ BLOCK_LEF=$(VIEWS)/fdic_part.lef \
	 RESULTS_DIR=$(ECO_RUN) REPORTS_DIR=$(ECO_RUN)/reports NUM_CORES=$(PNR_THREADS) \
	 QT_QPA_PLATFORM=offscreen $(IMAGER) -exit -no_init -no_splash flow/fdic/eco_image.tcl > $(ECO_RUN)/logs/image_eco.log 2>&1 \
	 || { tail -n 20 $(ECO_RUN)/logs/image_eco.log; exit 1; }
	@grep -h '^ECO cells in the picture' $(ECO_RUN)/logs/image_eco.log
	@echo "picture: $@"

.PHONY: eco-image
eco-image: doc/images/fdic_eco1.png
