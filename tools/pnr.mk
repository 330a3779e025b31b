# ----------------------------------------------------------------------------
# pnr.mk
# Floorplan, grid and placement of both levels with laypnr
# ----------------------------------------------------------------------------

# ============================================================================
# Commands and inputs
# ============================================================================

BUILD       ?= build
PNR         := laypnr
PNR_THREADS ?= 8
PNR_OUT     := $(BUILD)/pnr
IMAGER      := openroad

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

# $(call pnr_stage,LEVEL,SCRIPT,NETLIST,SDC,LOG,EXTRA)
define pnr_stage
@echo "layout: $(1) $(notdir $(2))"
@mkdir -p $(PNR_OUT)/$(1)/logs
@NETLIST=$(3) SDC_FILE=$(4) RESULTS_DIR=$(PNR_OUT)/$(1) REPORTS_DIR=$(PNR_OUT)/$(1)/reports \
 NUM_CORES=$(PNR_THREADS) DESIGN=$(1) $(6) \
 $(PNR) -exit -no_init -threads $(PNR_THREADS) $(2) > $(PNR_OUT)/$(1)/logs/$(5).log 2>&1 \
 || { tail -n 25 $(PNR_OUT)/$(1)/logs/$(5).log; echo "layout stage $(5) of $(1) failed, see $(PNR_OUT)/$(1)/logs/$(5).log"; exit 1; }
@grep -h -E '^(Timing at|Utilization|Macros:|Supplies:|Scan)' $(PNR_OUT)/$(1)/logs/$(5).log || true
endef

# ============================================================================
# Partition
# ============================================================================

PART_STAGE = $(call pnr_stage,fdic_part,$(1),$(PART_NETLIST),$(PART_SDC),$(2))

$(PART_RUN)/1_floorplan.odb: $(PART_NETLIST) $(PART_SDC) $(COMMON_FLOW) flow/fdic_part/setup.tcl flow/fdic_part/floorplan.tcl
	$(call PART_STAGE,flow/fdic_part/floorplan.tcl,1_floorplan)

$(PART_RUN)/2_scan.odb: $(PART_RUN)/1_floorplan.odb flow/scan/swap.tcl
	$(call PART_STAGE,flow/scan/swap.tcl,2_scan)

$(PART_RUN)/3_grid.odb: $(PART_RUN)/2_scan.odb flow/fdic_part/grid.tcl
	$(call PART_STAGE,flow/fdic_part/grid.tcl,3_grid)

$(PART_RUN)/4_place.odb: $(PART_RUN)/3_grid.odb flow/fdic_part/place.tcl flow/scan/stitch.tcl
	$(call PART_STAGE,flow/fdic_part/place.tcl,4_place)

$(VIEWS)/fdic_part.lef: $(PART_RUN)/4_place.odb flow/fdic_part/abstract.tcl
	$(call PART_STAGE,flow/fdic_part/abstract.tcl,abstract)

# One corner a session: with several loaded, every view gets the slow
# clock-to-output.
$(VIEWS)/fdic_part_%.lib: $(PART_RUN)/4_place.odb flow/fdic_part/timing_view.tcl
	$(call pnr_stage,fdic_part,flow/fdic_part/timing_view.tcl,$(PART_NETLIST),$(PART_SDC),view_$*,CORNER=$*)

PART_VIEWS := $(VIEWS)/fdic_part.lef $(VIEWS)/fdic_part_slow.lib $(VIEWS)/fdic_part_typ.lib $(VIEWS)/fdic_part_fast.lib

.PHONY: place-fdic_part
place-fdic_part: $(PART_RUN)/4_place.odb $(PART_VIEWS) doc/images/fdic_part_placed.png

# ============================================================================
# Top
# ============================================================================

TOP_STAGE = $(call pnr_stage,fdic,$(1),$(TOP_NETLIST),$(TOP_SDC),$(2),BLOCK_LEF=$(VIEWS)/fdic_part.lef BLOCK_LIB=$(VIEWS)/fdic_part_CORNER.lib)

$(TOP_RUN)/1_floorplan.odb: $(TOP_NETLIST) $(TOP_SDC) $(PART_VIEWS) $(COMMON_FLOW) flow/fdic/setup.tcl flow/fdic/floorplan.tcl
	$(call TOP_STAGE,flow/fdic/floorplan.tcl,1_floorplan)

$(TOP_RUN)/2_scan.odb: $(TOP_RUN)/1_floorplan.odb flow/scan/swap.tcl
	$(call TOP_STAGE,flow/scan/swap.tcl,2_scan)

$(TOP_RUN)/3_grid.odb: $(TOP_RUN)/2_scan.odb flow/fdic/grid.tcl
	$(call TOP_STAGE,flow/fdic/grid.tcl,3_grid)

$(TOP_RUN)/4_place.odb: $(TOP_RUN)/3_grid.odb flow/fdic/place.tcl flow/scan/stitch.tcl
	$(call TOP_STAGE,flow/fdic/place.tcl,4_place)

.PHONY: place-fdic
place-fdic: $(TOP_RUN)/4_place.odb doc/images/fdic_placed.png

# ============================================================================
# Pictures and checks
# ============================================================================

# The pictures are drawn by the open tool from the placed DEF.
doc/images/%_placed.png: $(PNR_OUT)/%/4_place.odb flow/%/image.tcl
	@mkdir -p $(@D)
	@DEF_FILE=$(PNR_OUT)/$*/4_place.def IMAGE_FILE=$@ BLOCK_LEF=$(VIEWS)/fdic_part.lef \
	 RESULTS_DIR=$(PNR_OUT)/$* REPORTS_DIR=$(PNR_OUT)/$*/reports NUM_CORES=$(PNR_THREADS) \
	 QT_QPA_PLATFORM=offscreen $(IMAGER) -exit -no_init -no_splash flow/$*/image.tcl > $(PNR_OUT)/$*/logs/image.log 2>&1 \
	 || { tail -n 20 $(PNR_OUT)/$*/logs/image.log; exit 1; }
	@echo "picture: $@"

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
