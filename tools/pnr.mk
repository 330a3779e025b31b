# ----------------------------------------------------------------------------
# pnr.mk
# Layout of both levels with laypnr, streamed by KLayout
# ----------------------------------------------------------------------------

# ============================================================================
# Commands and inputs
# ============================================================================

BUILD       ?= build
PNR         := laypnr
PNR_THREADS ?= 8
PNR_OUT     := $(BUILD)/pnr
IMAGER      := openroad
STREAMER    := klayout

# The reset path check is a timing query on the synthesized netlists
RESET_PATHS_TIMER ?= $(PNR) -exit -no_init -threads 1

PNR_VERSION    = $(shell $(PNR) -version 2>&1 | head -n 1)
STREAM_VERSION = $(shell $(STREAMER) -v 2>&1 | head -n 1)

PART_NETLIST ?= $(BUILD)/synth/fdic_part/synth.v
TOP_NETLIST  ?= $(BUILD)/synth/fdic/synth.v
PART_SDC     ?= constraints/fdic_part_func.sdc
TOP_SDC      ?= constraints/fdic_func.sdc

PART_RUN := $(PNR_OUT)/fdic_part
TOP_RUN  := $(PNR_OUT)/fdic
VIEWS    := $(PART_RUN)/views

PLACED_NETLIST_fdic_part := $(PART_RUN)/4_place.v
PLACED_NETLIST_fdic      := $(TOP_RUN)/4_place.v

COMMON_FLOW := flow/common.tcl

# Files that every stage of a level reads
PART_INPUTS := $(PART_SDC) $(COMMON_FLOW) flow/fdic_part/setup.tcl $(SIGNOFF_HOME)/sdc.tcl
TOP_INPUTS  := $(TOP_SDC) $(COMMON_FLOW) flow/fdic/setup.tcl $(SIGNOFF_HOME)/sdc.tcl

# $(call pnr_stage,LEVEL,SCRIPT,NETLIST,SDC,LOG,EXTRA)
define pnr_stage
@echo "layout: $(1) $(5)"
@mkdir -p $(PNR_OUT)/$(1)/logs
@start=$$(date +%s); \
 NETLIST=$(3) SDC_FILE=$(4) RESULTS_DIR=$(PNR_OUT)/$(1) REPORTS_DIR=$(PNR_OUT)/$(1)/reports \
 NUM_CORES=$(PNR_THREADS) DESIGN=$(1) $(6) \
 $(PNR) -exit -no_init -threads $(PNR_THREADS) $(2) > $(PNR_OUT)/$(1)/logs/$(5).log 2>&1 \
 || { tail -n 25 $(PNR_OUT)/$(1)/logs/$(5).log; echo "layout stage $(5) of $(1) failed, see $(PNR_OUT)/$(1)/logs/$(5).log"; exit 1; }; \
 grep -h -E '^(Timing at|Utilization|Macros:|Supplies:|Scan|Spares|Channel|Hold buffers|Clock network|Overflow|Antennas|Routing at|H-tree (leg|taps)|Top branch)' \
     $(PNR_OUT)/$(1)/logs/$(5).log || true; \
 echo "layout: $(1) $(5) took $$(( $$(date +%s) - start )) s"
endef

# ============================================================================
# Partition
# ============================================================================

PART_STAGE = $(call pnr_stage,fdic_part,$(1),$(PART_NETLIST),$(PART_SDC),$(2),$(3))

# Each stage follows a stamp of its inputs' content, so that make redoes it
# when they change and not when they are only touched.
$(PART_RUN)/1_floorplan.sha256: $(PART_NETLIST) FORCE
	$(call stamp,$(PART_NETLIST) $(PART_INPUTS) flow/fdic_part/floorplan.tcl,$(PNR_VERSION))

$(PART_RUN)/1_floorplan.odb: $(PART_RUN)/1_floorplan.sha256
	$(call PART_STAGE,flow/fdic_part/floorplan.tcl,1_floorplan)

$(PART_RUN)/2_scan.sha256: $(PART_RUN)/1_floorplan.odb FORCE
	$(call stamp,$< $(PART_INPUTS) flow/scan/swap.tcl,$(PNR_VERSION))

$(PART_RUN)/2_scan.odb: $(PART_RUN)/2_scan.sha256
	$(call PART_STAGE,flow/scan/swap.tcl,2_scan)

$(PART_RUN)/3_grid.sha256: $(PART_RUN)/2_scan.odb FORCE
	$(call stamp,$< $(PART_INPUTS) flow/fdic_part/grid.tcl,$(PNR_VERSION))

$(PART_RUN)/3_grid.odb: $(PART_RUN)/3_grid.sha256
	$(call PART_STAGE,flow/fdic_part/grid.tcl,3_grid)

$(PART_RUN)/4_place.sha256: $(PART_RUN)/3_grid.odb FORCE
	$(call stamp,$< $(PART_INPUTS) flow/fdic_part/place.tcl flow/scan/stitch.tcl flow/spares.tcl,$(PNR_VERSION))

$(PART_RUN)/4_place.odb: $(PART_RUN)/4_place.sha256
	$(call PART_STAGE,flow/fdic_part/place.tcl,4_place)

# Insertion delay and skew, one corner a session
# $(call clock_report,STAGE)
define clock_report
@for corner in slow fast; do \
     STAGE=$(1) CORNER=$$corner SDC_FILE=$(PART_SDC) RESULTS_DIR=$(PART_RUN) REPORTS_DIR=$(PART_RUN)/reports \
     NUM_CORES=$(PNR_THREADS) DESIGN=fdic_part \
     $(PNR) -exit -no_init -threads $(PNR_THREADS) flow/fdic_part/clock_report.tcl \
     > $(PART_RUN)/logs/clock_$(1)_$$corner.log 2>&1; status=$$?; \
     grep -h -E '^(Clock at|FLOW-FAIL)' $(PART_RUN)/logs/clock_$(1)_$$corner.log; \
     [ $$status -eq 0 ] || { echo "clock report of $(1) failed, see $(PART_RUN)/logs/clock_$(1)_$$corner.log"; exit 1; }; \
 done
endef

$(PART_RUN)/5_cts.sha256: $(PART_RUN)/4_place.odb FORCE
	$(call stamp,$< $(PART_INPUTS) flow/fdic_part/cts.tcl flow/fdic_part/clock_report.tcl,$(PNR_VERSION))

$(PART_RUN)/5_cts.odb: $(PART_RUN)/5_cts.sha256
	$(call PART_STAGE,flow/fdic_part/cts.tcl,5_cts)
	$(call clock_report,5_cts)

$(PART_RUN)/6_groute.sha256: $(PART_RUN)/5_cts.odb FORCE
	$(call stamp,$< $(PART_INPUTS) flow/fdic_part/groute.tcl,$(PNR_VERSION))

$(PART_RUN)/6_groute.odb: $(PART_RUN)/6_groute.sha256
	$(call PART_STAGE,flow/fdic_part/groute.tcl,6_groute)

# The routed stage also writes the DEF that sign-off and the stream read
$(PART_RUN)/7_route.sha256: $(PART_RUN)/6_groute.odb FORCE
	$(call stamp,$< $(PART_INPUTS) flow/fdic_part/route.tcl flow/fdic_part/clock_report.tcl,$(PNR_VERSION))

$(PART_RUN)/7_route.odb: $(PART_RUN)/7_route.sha256
	$(call PART_STAGE,flow/fdic_part/route.tcl,7_route)
	$(call clock_report,7_route)

# ============================================================================
# Partition stream
# ============================================================================

# The layout reads the flow platform's copies of the kit's LEF where it has
# them, and the stream takes the GDS from the same place.
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
KLAYOUT_TECH := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech
PART_SRAMS   := $(call design_list,designs/fdic_part.json,["macros"])

platform_copy = $(firstword $(wildcard $(PLATFORM_DIR)/$(1)) $(2))

PART_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
             $(foreach sram,$(PART_SRAMS),$(call platform_copy,lef/$(sram).lef,$(KIT)/sg13g2_sram/lef/$(sram).lef))
PART_CELL_GDS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
PART_SRAM_GDS := $(foreach sram,$(PART_SRAMS),$(call platform_copy,gds/$(sram).gds,$(KIT)/sg13g2_sram/gds/$(sram).gds))
PART_GDS      := $(PART_CELL_GDS) $(PART_SRAM_GDS)

# The SRAM views carry bit-cell placeholders with no layout
SRAM_EMPTY_CELLS := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

MERGE_PYTHON  := $(or $(PYTHON_EXE),python3)
MERGE_VERSION  = $(shell $(MERGE_PYTHON) -c 'import klayout; print("klayout module", klayout.__version__)' 2>&1)

# The stream leaves the SRAMs empty for the merge to fill
empty             :=
space             := $(empty) $(empty)
PART_STREAM_EMPTY := $(SRAM_EMPTY_CELLS)|($(subst $(space),|,$(strip $(PART_SRAMS))))$$

$(PART_RUN)/gds.sha256: $(PART_RUN)/7_route.odb FORCE
	$(call stamp,$(PART_RUN)/7_route.def $(PART_LEFS) $(PART_GDS) $(KLAYOUT_TECH)/sg13g2.lyt $(KLAYOUT_TECH)/sg13g2.map $(FLOW_HOME)/util/def2stream.py scripts/gds/merge.py,$(STREAM_VERSION) $(MERGE_VERSION))

# The kit's technology file names no LEF and counts its paths from the DEF's
# folder, so a copy under the build folder gets the absolute paths. The SRAM
# files share sub-cells, which several files read into one layout would hold
# more than once, so the merge takes each from the first file that has it.
$(PART_RUN)/fdic_part.gds: $(PART_RUN)/gds.sha256
	@echo "stream: fdic_part"
	@mkdir -p $(PART_RUN)/stream $(PART_RUN)/logs
	@sed -e 's|<lef-files>.*</lef-files>|$(foreach lef,$(PART_LEFS),<lef-files>$(abspath $(lef))</lef-files>)|' \
	     -e 's|<map-file>.*</map-file>|<map-file>$(KLAYOUT_TECH)/sg13g2.map</map-file>|' \
	     $(KLAYOUT_TECH)/sg13g2.lyt > $(PART_RUN)/stream/sg13g2.lyt
	@start=$$(date +%s); \
	 GDS_ALLOW_EMPTY='$(PART_STREAM_EMPTY)' $(STREAMER) -zz -rd design_name=fdic_part \
	     -rd in_def=$(PART_RUN)/7_route.def -rd in_files="$(PART_CELL_GDS)" -rd seal_file= -rd layer_map= \
	     -rd tech_file=$(PART_RUN)/stream/sg13g2.lyt -rd out_file=$(PART_RUN)/stream/fdic_part_def.gds \
	     -r $(FLOW_HOME)/util/def2stream.py > $(PART_RUN)/logs/stream.log 2>&1 \
	 && ! grep -E '^\[ERROR\]|^ERROR' $(PART_RUN)/logs/stream.log \
	 && $(MERGE_PYTHON) scripts/gds/merge.py $(addprefix --library ,$(PART_SRAM_GDS)) \
	     --allow-empty '$(SRAM_EMPTY_CELLS)' -o $@ $(PART_RUN)/stream/fdic_part_def.gds >> $(PART_RUN)/logs/stream.log 2>&1 \
	 || { rm -f $@; tail -n 20 $(PART_RUN)/logs/stream.log; echo "stream of fdic_part failed, see $(PART_RUN)/logs/stream.log"; exit 1; }; \
	 grep -h -E '^(merged|note)' $(PART_RUN)/logs/stream.log; \
	 echo "stream: $@ in $$(( $$(date +%s) - start )) s"

# ============================================================================
# Partition views
# ============================================================================

$(PART_RUN)/abstract.sha256: $(PART_RUN)/7_route.odb FORCE
	$(call stamp,$< $(PART_INPUTS) flow/fdic_part/abstract.tcl flow/spares.tcl,$(PNR_VERSION))

$(VIEWS)/fdic_part.lef: $(PART_RUN)/abstract.sha256
	$(call PART_STAGE,flow/fdic_part/abstract.tcl,abstract)

# One corner a session: with several loaded, every view gets the slow
# clock-to-output.
.PRECIOUS: $(PART_RUN)/view_%.sha256

$(PART_RUN)/view_%.sha256: $(PART_RUN)/7_route.odb FORCE
	$(call stamp,$< $(PART_INPUTS) flow/fdic_part/timing_view.tcl,$* $(PNR_VERSION))

$(VIEWS)/fdic_part_%.lib: $(PART_RUN)/view_%.sha256
	$(call PART_STAGE,flow/fdic_part/timing_view.tcl,view_$*,CORNER=$*)

PART_VIEWS := $(VIEWS)/fdic_part.lef $(VIEWS)/fdic_part_slow.lib $(VIEWS)/fdic_part_typ.lib $(VIEWS)/fdic_part_fast.lib

.PHONY: place-fdic_part cts-fdic_part groute-fdic_part route-fdic_part gds-fdic_part views-fdic_part
place-fdic_part: $(PART_RUN)/4_place.odb doc/images/fdic_part_placed.png
cts-fdic_part: $(PART_RUN)/5_cts.odb
groute-fdic_part: $(PART_RUN)/6_groute.odb
gds-fdic_part: $(PART_RUN)/fdic_part.gds
views-fdic_part: $(PART_VIEWS)
route-fdic_part: $(PART_RUN)/7_route.odb $(PART_RUN)/fdic_part.gds $(PART_VIEWS) doc/images/fdic_part_routed.png

# ============================================================================
# Top
# ============================================================================

TOP_STAGE = $(call pnr_stage,fdic,$(1),$(TOP_NETLIST),$(TOP_SDC),$(2),BLOCK_LEF=$(VIEWS)/fdic_part.lef BLOCK_LIB=$(VIEWS)/fdic_part_CORNER.lib)

$(TOP_RUN)/1_floorplan.sha256: $(TOP_NETLIST) $(PART_VIEWS) FORCE
	$(call stamp,$(TOP_NETLIST) $(PART_VIEWS) $(TOP_INPUTS) flow/fdic/floorplan.tcl,$(PNR_VERSION))

$(TOP_RUN)/1_floorplan.odb: $(TOP_RUN)/1_floorplan.sha256
	$(call TOP_STAGE,flow/fdic/floorplan.tcl,1_floorplan)

$(TOP_RUN)/2_scan.sha256: $(TOP_RUN)/1_floorplan.odb FORCE
	$(call stamp,$< $(PART_VIEWS) $(TOP_INPUTS) flow/scan/swap.tcl,$(PNR_VERSION))

$(TOP_RUN)/2_scan.odb: $(TOP_RUN)/2_scan.sha256
	$(call TOP_STAGE,flow/scan/swap.tcl,2_scan)

$(TOP_RUN)/3_grid.sha256: $(TOP_RUN)/2_scan.odb FORCE
	$(call stamp,$< $(PART_VIEWS) $(TOP_INPUTS) flow/fdic/grid.tcl,$(PNR_VERSION))

$(TOP_RUN)/3_grid.odb: $(TOP_RUN)/3_grid.sha256
	$(call TOP_STAGE,flow/fdic/grid.tcl,3_grid)

$(TOP_RUN)/4_place.sha256: $(TOP_RUN)/3_grid.odb FORCE
	$(call stamp,$< $(PART_VIEWS) $(TOP_INPUTS) flow/fdic/place.tcl flow/scan/stitch.tcl flow/spares.tcl,$(PNR_VERSION))

$(TOP_RUN)/4_place.odb: $(TOP_RUN)/4_place.sha256
	$(call TOP_STAGE,flow/fdic/place.tcl,4_place)

# Tap arrivals, the top's insertion delay and skew and the flat budget, one
# corner a session
# $(call top_clock_report,STAGE)
define top_clock_report
@for corner in slow fast; do \
     STAGE=$(1) CORNER=$$corner SDC_FILE=$(TOP_SDC) RESULTS_DIR=$(TOP_RUN) REPORTS_DIR=$(TOP_RUN)/reports \
     NUM_CORES=$(PNR_THREADS) DESIGN=fdic BLOCK_LEF=$(VIEWS)/fdic_part.lef BLOCK_LIB=$(VIEWS)/fdic_part_CORNER.lib \
     $(PNR) -exit -no_init -threads $(PNR_THREADS) flow/fdic/clock_report.tcl \
     > $(TOP_RUN)/logs/clock_$(1)_$$corner.log 2>&1; status=$$?; \
     grep -h -E '^(Clock at|FLOW-FAIL)' $(TOP_RUN)/logs/clock_$(1)_$$corner.log; \
     [ $$status -eq 0 ] || { echo "clock report of $(1) failed, see $(TOP_RUN)/logs/clock_$(1)_$$corner.log"; exit 1; }; \
 done
endef

TOP_CLOCK := flow/fdic/clock.tcl flow/fdic/clock_report.tcl

# The H-tree stage writes the tap report; the tree below the top branch and
# the repair follow in the clock tree stage.
$(TOP_RUN)/5_htree.sha256: $(TOP_RUN)/4_place.odb FORCE
	$(call stamp,$< $(PART_VIEWS) $(TOP_INPUTS) $(TOP_CLOCK) flow/fdic/htree.tcl,$(PNR_VERSION))

$(TOP_RUN)/5_htree.odb: $(TOP_RUN)/5_htree.sha256
	$(call TOP_STAGE,flow/fdic/htree.tcl,5_htree)
	$(call top_clock_report,5_htree)

$(TOP_RUN)/5_cts.sha256: $(TOP_RUN)/5_htree.odb FORCE
	$(call stamp,$< $(PART_VIEWS) $(TOP_INPUTS) $(TOP_CLOCK) flow/fdic/cts.tcl,$(PNR_VERSION))

$(TOP_RUN)/5_cts.odb: $(TOP_RUN)/5_cts.sha256
	$(call TOP_STAGE,flow/fdic/cts.tcl,5_cts)
	$(call top_clock_report,5_cts)

$(TOP_RUN)/6_groute.sha256: $(TOP_RUN)/5_cts.odb FORCE
	$(call stamp,$< $(PART_VIEWS) $(TOP_INPUTS) flow/fdic/clock.tcl flow/fdic/groute.tcl,$(PNR_VERSION))

$(TOP_RUN)/6_groute.odb: $(TOP_RUN)/6_groute.sha256
	$(call TOP_STAGE,flow/fdic/groute.tcl,6_groute)

# The routed stage also writes the DEF that sign-off and the stream read
$(TOP_RUN)/7_route.sha256: $(TOP_RUN)/6_groute.odb FORCE
	$(call stamp,$< $(PART_VIEWS) $(TOP_INPUTS) $(TOP_CLOCK) flow/fdic/route.tcl,$(PNR_VERSION))

$(TOP_RUN)/7_route.odb: $(TOP_RUN)/7_route.sha256
	$(call TOP_STAGE,flow/fdic/route.tcl,7_route)
	$(call top_clock_report,7_route)

# ============================================================================
# Top stream
# ============================================================================

TOP_SRAMS := $(filter RM_IHPSG13_%,$(call design_list,design.json,["macros"]))

TOP_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
            $(foreach sram,$(TOP_SRAMS),$(call platform_copy,lef/$(sram).lef,$(KIT)/sg13g2_sram/lef/$(sram).lef)) \
            $(VIEWS)/fdic_part.lef
TOP_CELL_GDS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
TOP_SRAM_GDS := $(foreach sram,$(TOP_SRAMS),$(call platform_copy,gds/$(sram).gds,$(KIT)/sg13g2_sram/gds/$(sram).gds))
TOP_GDS      := $(TOP_CELL_GDS) $(TOP_SRAM_GDS) $(PART_RUN)/fdic_part.gds

# The stream leaves the SRAMs and the partition empty for the merge to fill
TOP_STREAM_EMPTY := $(SRAM_EMPTY_CELLS)|($(subst $(space),|,$(strip $(TOP_SRAMS) fdic_part)))$$

$(TOP_RUN)/gds.sha256: $(TOP_RUN)/7_route.odb $(PART_RUN)/fdic_part.gds FORCE
	$(call stamp,$(TOP_RUN)/7_route.def $(TOP_LEFS) $(TOP_GDS) $(KLAYOUT_TECH)/sg13g2.lyt $(KLAYOUT_TECH)/sg13g2.map $(FLOW_HOME)/util/def2stream.py scripts/gds/merge.py,$(STREAM_VERSION) $(MERGE_VERSION))

# A GDS read into a layout that already has a cell of the same name adds its
# shapes to that cell. The stream therefore reads the standard cells alone,
# and the merge takes every other cell once, from the SRAM files first and
# from the partition's GDS for the rest.
# $(call top_stream,DEF,OUTPUT)
define top_stream
@echo "stream: fdic from $(1)"
@mkdir -p $(dir $(2))stream $(dir $(2))logs
@sed -e 's|<lef-files>.*</lef-files>|$(foreach lef,$(TOP_LEFS),<lef-files>$(abspath $(lef))</lef-files>)|' \
     -e 's|<map-file>.*</map-file>|<map-file>$(KLAYOUT_TECH)/sg13g2.map</map-file>|' \
     $(KLAYOUT_TECH)/sg13g2.lyt > $(dir $(2))stream/sg13g2.lyt
@start=$$(date +%s); \
 GDS_ALLOW_EMPTY='$(TOP_STREAM_EMPTY)' $(STREAMER) -zz -rd design_name=fdic \
     -rd in_def=$(1) -rd in_files="$(TOP_CELL_GDS)" -rd seal_file= -rd layer_map= \
     -rd tech_file=$(dir $(2))stream/sg13g2.lyt -rd out_file=$(dir $(2))stream/fdic_def.gds \
     -r $(FLOW_HOME)/util/def2stream.py > $(dir $(2))logs/stream.log 2>&1 \
 && ! grep -E '^\[ERROR\]|^ERROR' $(dir $(2))logs/stream.log \
 && $(MERGE_PYTHON) scripts/gds/merge.py $(addprefix --library ,$(TOP_SRAM_GDS)) --block $(PART_RUN)/fdic_part.gds \
     --allow-empty '$(SRAM_EMPTY_CELLS)' -o $(2) $(dir $(2))stream/fdic_def.gds >> $(dir $(2))logs/stream.log 2>&1 \
 || { rm -f $(2); tail -n 20 $(dir $(2))logs/stream.log; echo "stream of fdic failed, see $(dir $(2))logs/stream.log"; exit 1; }; \
 grep -h -E '^(merged|note)' $(dir $(2))logs/stream.log; \
 echo "stream: $(2) in $$(( $$(date +%s) - start )) s"
endef

$(TOP_RUN)/fdic.gds: $(TOP_RUN)/gds.sha256
	$(call top_stream,$(TOP_RUN)/7_route.def,$@)

.PHONY: place-fdic htree-fdic cts-fdic groute-fdic route-fdic gds-fdic
place-fdic: $(TOP_RUN)/4_place.odb doc/images/fdic_placed.png
htree-fdic: $(TOP_RUN)/5_htree.odb
cts-fdic: $(TOP_RUN)/5_cts.odb
groute-fdic: $(TOP_RUN)/6_groute.odb
gds-fdic: $(TOP_RUN)/fdic.gds
route-fdic: $(TOP_RUN)/7_route.odb $(TOP_RUN)/fdic.gds doc/images/fdic_routed.png

# ============================================================================
# Pictures and checks
# ============================================================================

# The pictures are drawn by the open tool from a level's DEF.
# $(call picture,LEVEL,DEF)
define picture
@mkdir -p $(@D)
@DEF_FILE=$(2) IMAGE_FILE=$@ BLOCK_LEF=$(VIEWS)/fdic_part.lef \
 RESULTS_DIR=$(PNR_OUT)/$(1) REPORTS_DIR=$(PNR_OUT)/$(1)/reports NUM_CORES=$(PNR_THREADS) \
 QT_QPA_PLATFORM=offscreen $(IMAGER) -exit -no_init -no_splash flow/$(1)/image.tcl > $(PNR_OUT)/$(1)/logs/image_$(notdir $(basename $(2))).log 2>&1 \
 || { tail -n 20 $(PNR_OUT)/$(1)/logs/image_$(notdir $(basename $(2))).log; exit 1; }
@echo "picture: $@"
endef

doc/images/%_placed.png: $(PNR_OUT)/%/4_place.odb flow/%/image.tcl
	$(call picture,$*,$(PNR_OUT)/$*/4_place.def)

doc/images/fdic_part_routed.png: $(PART_RUN)/7_route.odb flow/fdic_part/image.tcl
	$(call picture,fdic_part,$(PART_RUN)/7_route.def)

doc/images/fdic_routed.png: $(TOP_RUN)/7_route.odb flow/fdic/image.tcl
	$(call picture,fdic,$(TOP_RUN)/7_route.def)

# $(call floorplan_check,LEVEL,STAGE,SDC,EXTRA)
define floorplan_check
@echo "check: $(1) $(2)"
@CHECK_LEVEL=$(1) CHECK_STAGE=$(2) SDC_FILE=$(3) RESULTS_DIR=$(PNR_OUT)/$(1) REPORTS_DIR=$(PNR_OUT)/$(1)/reports \
 NUM_CORES=$(PNR_THREADS) $(4) $(PNR) -exit -no_init -threads $(PNR_THREADS) scripts/check_floorplan.tcl \
 > $(PNR_OUT)/$(1)/logs/check_$(2).log 2>&1; status=$$?; \
 grep -E '^(PASS|FAIL|CHECK|Error)' $(PNR_OUT)/$(1)/logs/check_$(2).log; \
 grep -q '^CHECK PASS' $(PNR_OUT)/$(1)/logs/check_$(2).log && exit $$status; exit 1
endef

.PHONY: check-floorplan
check-floorplan: $(PART_RUN)/4_place.odb $(TOP_RUN)/4_place.odb
	$(call floorplan_check,fdic_part,2_scan,$(PART_SDC))
	$(call floorplan_check,fdic_part,4_place,$(PART_SDC))
	$(call floorplan_check,fdic,4_place,$(TOP_SDC),BLOCK_LEF=$(VIEWS)/fdic_part.lef BLOCK_LIB=$(VIEWS)/fdic_part_CORNER.lib)
