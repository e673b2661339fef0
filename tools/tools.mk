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

# A layout script with its log: $(call LAYOUT_RUN,LOG,SCRIPT). The stages
# find the tool's own commands in the hooks.
LAYOUT_RUN      = $(LAYOUT) -exit -no_splash -no_init -threads $(THREADS) -log $(1) $(2)
LAYOUT_HOOKS   := tools/layout_hooks.tcl
export LAYOUT_HOOKS

# Equivalence of a placed netlist with the RTL
EQUIV_RUN      := tools/equiv.sh

# Four-state simulation of a netlist with the kit's cell models, from
# unknown registers: $(call NETLIST_SIM,TOP,FILES)
NETLIST_SIM     = $(SIMULATOR) sim -DFUNCTIONAL -DUNIT_DELAY= -nospecify --threads 4 --top $(1) $(2)

# The tools that the checks call must be on the path
tools-present:
	@for tool in $(SYNTHESIS) $(LAYOUT) $(SIMULATOR) $(EQUIVALENCE); do \
	    command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
