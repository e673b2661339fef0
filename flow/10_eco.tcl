# =============================================================================
# 10_eco.tcl    Timing and marker repair on the routed database
# =============================================================================

source flow/settings.tcl
source flow/common.tcl
source flow/decap.tcl

set ::clock_tree_built 1
read_stage 9_route {slow fast}

set block      [ord::get_db_block]
set report_dir $::env(REPORT_DIR)

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_trunk_layers
set_dont_use $dont_use_cells
set_padding
set trunks [clock_trunks $block]
route_nets_on_layers $clock_trunk_layers [lmap net $trunks {$net getName}]

# =============================================================================
# Timing
# =============================================================================

# The repair reads the kit's maximum RC, as sign-off does at the slow corner
set rules $maximum_rc_rules

# The repair's buffers and larger cells need the gaps that the decaps hold,
# so the decaps come out first and go back once the cells are legal
set removed [remove_decaps $block]

# Each round repairs on extracted wires, routes the changed nets and keeps
# the round only if it gains. The functional constraints hold scan_en and
# test_mode constant, which would leave the nets of the scan enable's tree
# without slew, so the repair runs with both free, as the routing stage's
# does, and judges the nets of both modes.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_on_routes $eco_rounds $hold_margin $rules $slew_margin $cap_margin $min_routing_layer $max_routing_layer
read_constraints constraints/func.sdc

# Cells that the repair placed or resized beside padded cells are legalized
# again, and the nets of any that move are routed again
set route_options  [list -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
                         -droute_end_iter $route_end_iteration]
detailed_placement
check_placement -verbose
set decaps [insert_decaps $block]
global_connect
detailed_route {*}$route_options

# =============================================================================
# Antennas
# =============================================================================

# The repair's reroutes are the last change to the wires, so the antenna
# repair of the routing stage runs again on them
set first_antennas [check_antennas]
set antennas       $first_antennas
for {set round 0} {$antennas && $round < $antenna_rounds} {incr round} {
    remove_decaps $block
    repair_antennas $diode_cell -ratio_margin $antenna_margin
    detailed_placement
    check_placement -verbose
    set decaps [insert_decaps $block]
    global_connect
    detailed_route {*}$route_options
    set antennas [check_antennas]
}

# =============================================================================
# Markers
# =============================================================================

set markers  [mend_route_markers]
set antennas [check_antennas -report_file $report_dir/10_eco_antennas.txt]
set faults   [wiring_faults]

global_connect
release_padding
check_placement -verbose
check_supplies $block
check_endpoints

save_stage 10_eco

# =============================================================================
# Reports
# =============================================================================

extract_for_timing $rules
report_checks -path_delay max -group_path_count 20 -format end > $report_dir/10_eco_endpoints.txt
report_checks -path_delay min -group_path_count 20 -format end > $report_dir/10_eco_hold_endpoints.txt
report_checks -path_delay max -fields {slew cap input fanout} > $report_dir/10_eco_worst_path.txt

report_stage [format "%d decap cells out for the repair; %s" $removed [decap_line "back before detailed routing" $decaps]]
report_stage [format "%d router markers, %d antenna nets (%d before %d repair rounds), %d wiring faults" $markers $antennas $first_antennas $round $faults]
report_stage [format "worst setup slack %.3f ns, total %.1f ns, worst hold slack %.3f ns (func, ss and ff, extracted at maximum RC)" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]

report_electrical 10_eco
