# ----------------------------------------------------------------------------
# mutants.mk
# Equivalence check of a mutated MAC lane
# ----------------------------------------------------------------------------

# ============================================================================
# Lane mutants
# ============================================================================

# The original lane RTL is the reference and the mutated lane is synthesized
# as the candidate, since the checker reads no word-level candidate. Registers
# are paired one to one, so the claim holds for every state and input. Exit 1
# is a difference with a trace, and every other code, a missing step or a
# reference with an x is no answer.

LANE_SOURCES := rtl/fdic_clock_gate.v rtl/fdic_mac_lane.v

# $(call lane_mutant_equivalence,KEY,SURVIVOR,PATCH,FOLDER,RESULT)
define lane_mutant_equivalence
@rm -rf $(4) && mkdir -p $(4)/in $(4)/mut/rtl
@started=$$(date +%s); verdict=undecided; detail="the check did not run, see $(4)"; \
 cp $(LANE_SOURCES) $(4)/mut/rtl/ \
 && patch -s -p1 --batch -d $(4)/mut -i $(CURDIR)/formal/mutants/$(3) \
 && $(SYNTHESIS) ref --top fdic_mac_lane --lib $(CELL_LIB) --findings $(4)/in/findings.txt \
      -o $(4)/in/orig.v $(LANE_SOURCES) > $(4)/ref.log 2>&1 \
 && ! grep -qE '^(x|undriven|full_case|parallel_case) ' $(4)/in/findings.txt \
 && SYNTH_TOP=fdic_mac_lane SYNTH_OUT=$(4)/synth SYNTH_SDC=formal/mutants/lane.sdc \
    SYNTH_SOURCES="$(addprefix $(4)/mut/,$(LANE_SOURCES))" SYNTH_MACROS="" SYNTH_BLACKBOXES="" \
    SYNTH_RESETS=rst_n SYNTH_THREADS=$(THREADS) SYNTH_SDC_DIR=$(SIGNOFF_HOME) \
    $(SYNTHESIS) tools/synth.tcl > $(4)/synth.log 2>&1 \
 && cp $(4)/synth/synth.v $(4)/in/net.v && cp -r $(4)/synth/stages $(4)/in/stages \
 && sed -e "s|@LIB@|$(KIT)|g; s|@THREADS@|$(THREADS)|g" tools/equiv/mutant_lane.yaml > $(4)/job.yaml \
 && { cd "$$(realpath $(4))" && timeout 900 $(EQUIVALENCE) --config job.yaml > equiv.out 2>&1; code=$$?; cd $(CURDIR); \
      case $$code in \
          0) verdict=equivalent; detail="unbounded, every state, registers paired";; \
          1) if [ -s $(4)/trace.vcd ]; then verdict=refuted; detail="counterexample $(4)/trace.vcd"; \
             else detail="a difference without a trace"; fi;; \
          *) detail="exit $$code, see $(4)/equiv.out";; \
      esac; }; \
 printf '%s\t%s\t%s\t%s\t%s\n' '$(1)' "$$verdict" "$$(( $$(date +%s) - started )).0" '$(2)' "$$detail" > $(5); \
 tr '\t' ' ' < $(5)
endef
