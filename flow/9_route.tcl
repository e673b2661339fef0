# =============================================================================
# 9_route.tcl    Detailed routing on met1 to met4
# =============================================================================

source flow/settings.tcl
source flow/common.tcl
source flow/decap.tcl

set ::clock_tree_built 1
read_stage 8_groute {slow fast}

set block      [ord::get_db_block]
set report_dir $::env(REPORT_DIR)

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_trunk_layers
set trunks [clock_trunks $block]
route_nets_on_layers $clock_trunk_layers [lmap net $trunks {$net getName}]

# =============================================================================
# Decap
# =============================================================================

# Decaps go in before detailed routing, since their li1 can break the
# spacing to wires that are routed before them
set decaps [insert_decaps $block]
global_connect
check_placement -verbose
check_supplies $block

# =============================================================================
# Detailed routing
# =============================================================================

set route_options [list \
    -output_drc           $report_dir/9_route_drc.rpt \
    -bottom_routing_layer $min_routing_layer \
    -top_routing_layer    $max_routing_layer \
    -droute_end_iter      $route_end_iteration \
    -verbose              1]
detailed_route {*}$route_options

# =============================================================================
# Antennas
# =============================================================================

# Detours of the detailed routes break the ratio on nets that the global
# routes kept under it, so diodes go in again and their nets are rerouted.
# The diodes need sites beside their gates, so each round takes the decaps
# out and fills the gaps that remain again.
set antennas [check_antennas]
set first_antennas $antennas
for {set round 0} {$antennas && $round < $antenna_rounds} {incr round} {
    remove_decaps $block
    repair_antennas $diode_cell -ratio_margin $antenna_margin
    set decaps [insert_decaps $block]
    global_connect
    check_placement -verbose
    detailed_route {*}$route_options
    set antennas [check_antennas]
}
global_connect
check_supplies $block

set markers  [router_markers]
set antennas [check_antennas -report_file $report_dir/9_route_antennas.txt]
set faults   [wiring_faults]

save_stage 9_route

# =============================================================================
# Reports
# =============================================================================

extract_for_timing $maximum_rc_rules
report_checks -path_delay max -group_path_count 20 -format end > $report_dir/9_route_endpoints.txt
report_checks -path_delay min -group_path_count 20 -format end > $report_dir/9_route_hold_endpoints.txt

report_stage [decap_line "decap before detailed routing" $decaps]
report_stage [format "%d router markers, %d antenna nets (%d before %d repair rounds), %d wiring faults" \
    $markers $antennas $first_antennas $round $faults]
report_stage [format "worst setup slack %.3f ns, total %.1f ns, worst hold slack %.3f ns (func, ss and ff, extracted at maximum RC)" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]

report_electrical 9_route
