# =============================================================================
# 11_final.tcl    Filler cells, checks and parasitics of the routed block
# =============================================================================

source flow/settings.tcl
source flow/common.tcl

set ::clock_tree_built 1
read_stage 10_eco {slow fast}

set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set core       [$block getCoreArea]
set report_dir $::env(REPORT_DIR)

# =============================================================================
# Filler cells
# =============================================================================

filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies $block
check_endpoints

set markers  [router_markers]
set antennas [check_antennas -report_file $report_dir/11_final_antennas.txt]
set faults   [wiring_faults]

# The router's patches go with the first extraction, so the database is
# written before it
save_stage 11_final
write_verilog $::env(LAYOUT_DIR)/11_final.v

# =============================================================================
# Parasitics
# =============================================================================

# One file for each RC corner of the kit: maximum for the slow corner,
# nominal for the typical and minimum for the fast
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
foreach rc {max nom min} {
    extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rc.calibre
    write_spef $::env(LAYOUT_DIR)/11_final_$rc.spef
}

# =============================================================================
# Reports
# =============================================================================

extract_for_timing $rules_dir/rules.openrcx.sky130A.max.calibre
report_checks -path_delay max -group_path_count 20 -format end > $report_dir/11_final_endpoints.txt
report_checks -path_delay min -group_path_count 20 -format end > $report_dir/11_final_hold_endpoints.txt
report_checks -path_delay max -fields {slew cap input fanout} > $report_dir/11_final_worst_path.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/11_final_electrical.txt

# Cell area without fillers and taps, over the core less the keep-out
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getName] ne $tap_cell && [lsearch -exact $fill_cells [$master getName]] < 0} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu) - $keepout_size * $keepout_size}]

report_stage [format "%d instances, cells %.0f um2, utilization %.1f%%" \
    [llength [$block getInsts]] $cell_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
report_stage [format "%d router markers, %d antenna nets, %d wiring faults" $markers $antennas $faults]
report_stage [format "worst setup slack %.3f ns, total %.1f ns, worst hold slack %.3f ns (func, slow and fast, maximum RC)" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
