# =============================================================================
# tools.mk    Commands of the synthesis, layout and check tools
# =============================================================================

SYNTHESIS      := gatesyn
LAYOUT         := laypnr
SIMULATOR      := poppy
EQUIVALENCE    := eqcheck

# Synthesis of the top, and the line of its log that sums up the netlist
SYNTH_SCRIPT   := tools/synth.tcl
SYNTH_RUN       = $(SYNTHESIS) $(SYNTH_SCRIPT)
SYNTH_SUMMARY  := grep -h "FLOW-040"

# A layout script with its log: $(call LAYOUT_RUN,LOG,SCRIPT)
LAYOUT_RUN      = $(LAYOUT) -exit -no_splash -no_init -threads $(THREADS) -log $(1) $(2)

# Equivalence of a placed netlist with the RTL
EQUIV_RUN      := tools/equiv.sh
