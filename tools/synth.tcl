# =============================================================================
# synth.tcl    Synthesis of dlf_top at the slow corner
# =============================================================================

source flow/settings.tcl

set out $::env(SYNTH_DIR)
file mkdir $out/reports

# =============================================================================
# Libraries
# =============================================================================

# The first Liberty file sets the units, so the SRAM view comes last
read_liberty $::env(SLOW_LIB)
read_liberty $::env(SRAM_LIB)
read_lef $::env(TECH_LEF) $::env(SC_LEF) $::env(SRAM_LEF)
set_dont_use $dont_use_cells
set_thread_count $::env(THREADS)

# =============================================================================
# Design
# =============================================================================

read_rtl -top $::env(TOP) -parameter FAN_IN=$::env(FAN_IN) {*}$::env(RTL_FILES)

# Registers keep their names, polarity and number, so that sign-off can pair
# them with the RTL and the scan flops replace them one for one
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_sdc -read_dir /opt/signoff constraints/func.sdc

# A clock gate whose enable is constant would otherwise be removed
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ $clock_gate_cells"]

# =============================================================================
# Synthesis
# =============================================================================

synthesize -stages $out/stages

write_netlist $out/$::env(TOP).v
report_results       > $out/reports/results.txt
report_cell_usage    > $out/reports/cell_usage.txt
report_design_area   > $out/reports/area.txt
report_checks -path_count 20 -format end > $out/reports/endpoints.txt
report_checks        > $out/reports/worst_path.txt
report_estimate      > $out/reports/estimate.txt
