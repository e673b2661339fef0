#!/bin/sh
# =============================================================================
# equiv.sh    Equivalence of a placed netlist with the RTL
# =============================================================================

set -e

# eqcheck refuses paths through a link and inputs in its own folder
work=$(realpath -m "$EQUIV_DIR")
rm -rf "$work"
mkdir -p "$work/inputs"

# Reference without the scan outputs
gatesyn ref --top "$TOP" -G FAN_IN="$FAN_IN" --lib "$SLOW_LIB" --lib "$SRAM_LIB" \
    --remove-port scan_out --findings "$work/inputs/findings.txt" \
    -o "$work/inputs/reference.v" $RTL_FILES > "$work/reference.log" 2>&1

# Placed netlist, and the synthesis stages as hints
EQUIV_NETLIST="$work/inputs/netlist.v" laypnr -exit -no_splash -no_init tools/equiv_netlist.tcl \
    > "$work/netlist.log" 2>&1
cp -r "$(realpath "$SYNTH_DIR")/stages" "$work/inputs/stages"

# Scan enable held off, as the reference has no scan; taps carry no logic
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['inputs/reference.v', 'inputs/reference.v.boxes']
  - ['inputs/netlist.v', 'inputs/reference.v.boxes']
verilog_design1_top: '$TOP'
verilog_design2_top: '$TOP'
liberty_files: ['$(realpath "$SLOW_LIB")', '$(realpath "$SRAM_LIB")']
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'cfg_clk', 'tb_clk']
control_rule: off
constants: {scan_en: 0}
ignored_cells: ['sky130_fd_sc_hd__tapvpwrvgnd_1']
hints: ['inputs/stages']
threads: $THREADS
budget_wall_s: 1800
report_json: 'report.json'
JOB

cd "$work"
eqcheck --config job.yaml > equiv.log 2>&1 || status=$?
grep "Verdict" equiv.log
exit ${status:-0}
