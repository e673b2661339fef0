# =============================================================================
# 8_groute.tcl    Global routing, repair on global routes and antennas
# =============================================================================

source flow/settings.tcl
source flow/common.tcl

set ::clock_tree_built 1
read_stage 7_cts {slow fast}

set block      [ord::get_db_block]
set report_dir $::env(REPORT_DIR)

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_trunk_layers
foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
set_dont_use $dont_use_cells
set pad_sites $route_pad_sites
set_padding

set trunks [clock_trunks $block]
route_nets_on_layers $clock_trunk_layers [lmap net $trunks {$net getName}]

# =============================================================================
# Global routing
# =============================================================================

clear_congestion $block
global_route -congestion_report_file $report_dir/8_groute_congestion.rpt
set first_overflow [congested_edges $block]

# So does a clock missed by more than repair on global routes can close
estimate_parasitics -global_routing
set placed_setup [sta::worst_slack -max]
set placed_hold  [sta::worst_slack -min]
if {$placed_setup < -0.05 * [get_property [get_clocks clk] period]} {
    error "worst setup slack on global routes is $placed_setup ns"
}

# =============================================================================
# Repair on global routes
# =============================================================================

global_route -start_incremental
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
read_constraints constraints/func.sdc
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
read_constraints constraints/shift.sdc
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $hold_margin
read_constraints constraints/func.sdc
estimate_parasitics -global_routing
detailed_placement
global_route -end_incremental

# The repair's buffers are routed again with every other net, and detailed
# routing starts only from global routes without overflow
clear_congestion $block
global_route -congestion_report_file $report_dir/8_groute_repaired_congestion.rpt
relieve_congestion $block $report_dir/8_groute_repaired_congestion.rpt $congestion_rounds
set overflow [congested_edges $block]

# Edges that the relief rounds leave over are over the share of tracks
# kept for detailed routing, not over the layers' tracks. Where the
# settings give a second set of shares, global routing takes those and
# routes again, with relief rounds of its own.
if {$overflow > $route_overflow_limit && [llength $route_fallback_adjustments]} {
    puts "$overflow congested gcell edges after relief; routing again with the shares $route_fallback_adjustments"
    foreach {layer share} $route_fallback_adjustments {
        set_global_routing_layer_adjustment $layer $share
    }
    clear_congestion $block
    global_route -congestion_report_file $report_dir/8_groute_fallback_congestion.rpt
    relieve_congestion $block $report_dir/8_groute_fallback_congestion.rpt $congestion_rounds
    set overflow [congested_edges $block]
}
if {$overflow > $route_overflow_limit} {
    error "global routing leaves $overflow congested gcell edges"
}
estimate_parasitics -global_routing

# =============================================================================
# Antennas
# =============================================================================

repair_antennas $diode_cell -ratio_margin $antenna_margin
detailed_placement
check_placement -verbose
global_connect
check_supplies $block
check_endpoints

save_stage 8_groute

# =============================================================================
# Reports
# =============================================================================

use_maximum_rc
estimate_parasitics -global_routing

report_checks -path_delay max -group_path_count 20 -format end > $report_dir/8_groute_endpoints.txt
report_checks -path_delay min -group_path_count 20 -format end > $report_dir/8_groute_hold_endpoints.txt
report_checks -path_delay max -fields {slew cap input fanout} > $report_dir/8_groute_worst_path.txt
set antennas [check_antennas -report_file $report_dir/8_groute_antennas.txt]

report_stage [format "%d congested gcell edges; before repair worst setup slack %.3f ns, worst hold slack %.3f ns (global routes at the platform's RC)" \
    $first_overflow $placed_setup $placed_hold]
report_stage [format "%d congested gcell edges after repair; worst setup slack %.3f ns, total %.1f ns, worst hold slack %.3f ns, %d antenna nets left (func, ss and ff, global routes at maximum RC)" \
    $overflow [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] $antennas]

source flow/clock_estimate.tcl
report_clock_power "global routes at maximum RC"

report_electrical 8_groute
