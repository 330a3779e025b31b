# ----------------------------------------------------------------------------
# checks.mk
# Project checks that sign-off does not make
# ----------------------------------------------------------------------------

# ============================================================================
# Inputs
# ============================================================================

CHECKS_OUT    ?= $(BUILD)/checks
CHECK_THREADS ?= 2
CHECK_PYTHON  ?= $(or $(PYTHON_EXE),python3)

# Every check reads the placed files until it is given later ones
CHECK_PART_NETLIST ?= $(or $(PLACED_NETLIST_fdic_part),$(BUILD)/pnr/fdic_part/4_place.v)
CHECK_TOP_NETLIST  ?= $(or $(PLACED_NETLIST_fdic),$(BUILD)/pnr/fdic/4_place.v)
CHECK_TOP_DEF      ?= $(or $(PLACED_DEF_fdic),$(patsubst %.v,%.def,$(CHECK_TOP_NETLIST)))
CHECK_PART_LEF     ?= $(BUILD)/pnr/fdic_part/views/fdic_part.lef
CHECK_SYNTH_PART   ?= $(BUILD)/synth/fdic_part/synth.v
CHECK_SYNTH_TOP    ?= $(BUILD)/synth/fdic/synth.v

PLATFORM_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef

# ============================================================================
# Simulation
# ============================================================================

# Kit models with a delay on each flop output, in one place for every run
CHECK_CELL_MODELS := $(BUILD)/checks/cells/sg13g2_stdcell.v

$(CHECK_CELL_MODELS): scripts/scan_shift/cell_models.py $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
	@python3 scripts/scan_shift/cell_models.py --delay 0.1 -o $@ $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

CHECK_SIM_MODELS = $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(CHECK_CELL_MODELS) $(MACRO_MODELS)

# $(call check_sim,TOP,FILES,LOG): four states, from X, no timing
check_sim = $(SIMULATOR) sim -nospecify --top $(1) --seed 1 --threads $(CHECK_THREADS) \
            $(CHECK_SIM_MODELS) $(2) > $(3) 2>&1

# $(call check_inputs,FILES,LOG): names each missing input in the log
check_inputs = for file in $(1); do [ -f $$file ] || echo "no input $$file" >> $(2); done

# ============================================================================
# Scan shift
# ============================================================================

SCAN_LEVELS ?= fdic_part fdic

SCAN_NETLISTS_fdic_part ?= $(CHECK_PART_NETLIST)
SCAN_NETLISTS_fdic      ?= $(CHECK_TOP_NETLIST) $(CHECK_PART_NETLIST)

SCAN_CONTROLS_fdic_part := --clock clk --reset-low rst_n --high test_mode --high scan_en
SCAN_CONTROLS_fdic      := --clock clk --clock pclk --reset-low rst_n --reset-low presetn \
                           --high test_mode --high scan_en

# $(call scan_shift_level,OUT,TOP,NETLISTS,CONTROLS)
define scan_shift_level
rm -rf $(1); mkdir -p $(1); \
python3 scripts/scan_shift/scan_shift.py bench --top $(2) --out $(1) $(4) $(3) > $(1)/bench.log 2>&1; \
cat $(1)/bench.log; \
if [ -f $(1)/scan_shift_tb.sv ]; then \
    $(call check_sim,scan_shift_tb,$(3) $(1)/scan_shift_tb.sv,$(1)/sim.log); \
    echo $$? > $(1)/sim.status; \
fi;
endef

# $(call scan_shift,OUT,LEVELS), each level's top module named as the level
# unless SCAN_TOP_LEVEL says otherwise
define scan_shift
$(foreach level,$(2),$(call scan_shift_level,$(1)/$(level),$(or $(SCAN_TOP_$(level)),$(level)),$(SCAN_NETLISTS_$(level)),$(SCAN_CONTROLS_$(level)))) \
python3 scripts/scan_shift/scan_shift.py judge $(foreach level,$(2),$(1)/$(level))
endef

# ============================================================================
# Outputs after reset
# ============================================================================

X_RUNS ?= synth placed

X_NETLISTS_synth  ?= $(CHECK_SYNTH_TOP) $(CHECK_SYNTH_PART)
X_NETLISTS_placed ?= $(CHECK_TOP_NETLIST) $(CHECK_PART_NETLIST)

# $(call x_after_reset_run,OUT,LABEL,NETLISTS): clk at the speed grade's period
define x_after_reset_run
mkdir -p $(1); rm -f $(1)/$(2).log; \
$(call check_sim,x_after_reset_tb,$(3) scripts/x_after_reset/x_after_reset_tb.sv +core_period_ns=$(CORE_PERIOD),$(1)/$(2).log) \
    || echo "simulator status $$?" >> $(1)/$(2).log; \
$(call check_inputs,$(3),$(1)/$(2).log);
endef

# $(call x_after_reset,OUT,LABELS)
define x_after_reset
$(foreach label,$(2),$(call x_after_reset_run,$(1),$(label),$(X_NETLISTS_$(label)))) \
python3 scripts/x_after_reset/judge.py $(foreach label,$(2),$(label)=$(1)/$(label).log)
endef

# ============================================================================
# TopMetal2 spacing
# ============================================================================

# A DEF is read with the LEF files that the layout was made with
TM2_LAYOUT ?= $(CHECK_TOP_DEF)
TM2_LEFS    = $(PLATFORM_LEF)/sg13g2_tech.lef $(PLATFORM_LEF)/sg13g2_stdcell.lef \
              $(foreach macro,$(MACROS),$(firstword $(wildcard $(PLATFORM_LEF)/$(macro).lef) $(KIT)/sg13g2_sram/lef/$(macro).lef)) \
              $(CHECK_PART_LEF)

# TopMetal2 drawing and pin shapes, by name in a DEF and by number in a GDS
tm2_layers = $(if $(filter %.gds %.gds.gz,$(1)),134/0 134/2,TopMetal2 TopMetal2.PIN)

# $(call tm2_spacing,LAYOUT)
tm2_spacing = $(CHECK_PYTHON) scripts/tm2_spacing.py $(addprefix --lef ,$(TM2_LEFS)) \
              $(addprefix --layer ,$(call tm2_layers,$(1))) $(1)

# ============================================================================
# Hold buffer area
# ============================================================================

HOLD_LEVELS ?= fdic_part fdic

HOLD_NETLIST_fdic_part ?= $(CHECK_PART_NETLIST)
HOLD_NETLIST_fdic      ?= $(CHECK_TOP_NETLIST)

# Each level's stage logs lie beside its netlist
hold_logs = $(if $(filter undefined,$(origin HOLD_LOGS_$(1))),$(dir $(HOLD_NETLIST_$(1)))logs,$(HOLD_LOGS_$(1)))

# The router's hold repair names its cells holdN and counts them in the log
HOLD_NAME      := hold[0-9]+
HOLD_LOG_COUNT := Inserted ([0-9]+) hold buffers

# $(call hold_buffers,OUT,LEVELS)
hold_buffers = python3 scripts/hold_buffers.py --liberty $(CELL_LIB) --name '$(HOLD_NAME)' \
               --log-count '$(HOLD_LOG_COUNT)' --out $(1) \
               $(foreach level,$(2),$(level)=$(HOLD_NETLIST_$(level))$(if $(call hold_logs,$(level)),$(comma)$(call hold_logs,$(level))))

comma := ,

# ============================================================================
# Targets
# ============================================================================

.PHONY: checks check-scan-shift check-x-after-reset check-tm2-spacing check-hold-buffers check-selftest

check-scan-shift: $(CHECK_CELL_MODELS)
	@$(call scan_shift,$(CHECKS_OUT)/scan_shift,$(SCAN_LEVELS))

check-x-after-reset: $(CHECK_CELL_MODELS)
	@$(call x_after_reset,$(CHECKS_OUT)/x_after_reset,$(X_RUNS))

check-tm2-spacing:
	@$(call tm2_spacing,$(TM2_LAYOUT))

check-hold-buffers:
	@$(call hold_buffers,$(CHECKS_OUT)/hold_buffers,$(HOLD_LEVELS))

# All four, each run even when one before it failed
checks: $(CHECK_CELL_MODELS)
	@failed=0; \
	start=$$SECONDS; { $(call scan_shift,$(CHECKS_OUT)/scan_shift,$(SCAN_LEVELS)); } || failed=1; \
	echo "scan_shift: $$((SECONDS - start)) s"; \
	start=$$SECONDS; { $(call x_after_reset,$(CHECKS_OUT)/x_after_reset,$(X_RUNS)); } || failed=1; \
	echo "x_after_reset: $$((SECONDS - start)) s"; \
	start=$$SECONDS; { $(call tm2_spacing,$(TM2_LAYOUT)); } || failed=1; \
	echo "tm2_spacing: $$((SECONDS - start)) s"; \
	start=$$SECONDS; { $(call hold_buffers,$(CHECKS_OUT)/hold_buffers,$(HOLD_LEVELS)); } || failed=1; \
	echo "hold_buffers: $$((SECONDS - start)) s"; \
	[ $$failed -eq 0 ]

# ============================================================================
# Failure of each check on a bad input
# ============================================================================

SELFTEST_OUT := $(BUILD)/checks/selftest

# $(call expect_failure,NAME,PATTERN,COMMAND): the command must fail, and its
# closing line must name the fault that was put in
define expect_failure
{ $(3); } > $(SELFTEST_OUT)/$(1).log 2>&1; status=$$?; \
verdict=$$(grep '^CHECK ' $(SELFTEST_OUT)/$(1).log | tail -n 1); \
if [ $$status -ne 0 ] && echo "$$verdict" | grep -q -E '^CHECK FAIL $(1): .*$(2)'; then \
    echo "fails as it must: $$verdict"; \
else \
    echo "selftest $(1): status $$status, $${verdict:-no verdict}, see $(SELFTEST_OUT)/$(1).log"; failed=1; \
fi;
endef

check-selftest: $(CHECK_CELL_MODELS)
	@rm -rf $(SELFTEST_OUT); mkdir -p $(SELFTEST_OUT)
	@python3 scripts/scan_shift/scan_shift.py cut --top fdic_part --chain 0 --link 100 \
	    -o $(SELFTEST_OUT)/broken_chain.v $(CHECK_PART_NETLIST)
	@python3 scripts/x_after_reset/unreset.py --top fdic --port out_valid \
	    -o $(SELFTEST_OUT)/unreset.v $(CHECK_SYNTH_TOP)
	@python3 scripts/selftest/tm2_pair.py -o $(SELFTEST_OUT)/tm2_pair.def
	@python3 scripts/selftest/hold_heavy.py -o $(SELFTEST_OUT)/hold_heavy.v
	@failed=0; \
	$(call expect_failure,scan_shift,fdic_part chain 0,$(call scan_shift,$(SELFTEST_OUT)/scan,broken)) \
	$(call expect_failure,x_after_reset,unreset out_valid,$(call x_after_reset,$(SELFTEST_OUT)/x,unreset)) \
	$(call expect_failure,tm2_spacing,closest 3.00 um,$(call tm2_spacing,$(SELFTEST_OUT)/tm2_pair.def)) \
	$(call expect_failure,hold_buffers,hold_heavy .* over 10,$(call hold_buffers,$(SELFTEST_OUT)/hold,hold_heavy)) \
	if [ $$failed -eq 0 ]; then \
	    echo "CHECK PASS selftest: each check failed on its bad input"; \
	else \
	    echo "CHECK FAIL selftest: a check passed a bad input or failed for another cause"; exit 1; \
	fi

# Bad inputs under the names that the check macros look up
SCAN_TOP_broken         = fdic_part
SCAN_NETLISTS_broken    = $(SELFTEST_OUT)/broken_chain.v
SCAN_CONTROLS_broken    = $(SCAN_CONTROLS_fdic_part)
X_NETLISTS_unreset      = $(SELFTEST_OUT)/unreset.v $(CHECK_SYNTH_PART)
HOLD_NETLIST_hold_heavy = $(SELFTEST_OUT)/hold_heavy.v
HOLD_LOGS_hold_heavy    =
