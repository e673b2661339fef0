# =============================================================================
# 10_eco.tcl    Timing and marker repair on the routed database
# =============================================================================

source flow/settings.tcl
source flow/common.tcl

set ::clock_tree_built 1
read_stage 9_route {slow fast}

set block      [ord::get_db_block]
set report_dir $::env(REPORT_DIR)

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_trunk_layers
set_dont_use $dont_use_cells
set_padding
set trunks [clock_trunks $block]
set_net_routing -layers $clock_trunk_layers [lmap net $trunks {$net getName}]

# =============================================================================
# Timing
# =============================================================================

# The repair reads the kit's maximum RC, as sign-off does at the slow corner
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre

# Each round repairs on extracted wires, routes the changed nets and keeps
# the round only if it gains
repair_routed_timing \
    -rounds       $eco_rounds \
    -setup_margin 0.0 \
    -hold_margin  $hold_margin \
    -extract_args [list -ext_model_file $rules] \
    -design_args  [list -slew_margin $slew_margin -cap_margin $cap_margin] \
    -route_args   [list -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer]

# =============================================================================
# Markers
# =============================================================================

set markers  [finish_route]
set antennas [check_antennas -report_file $report_dir/10_eco_antennas.txt]
set faults   [check_wiring]

global_connect
check_placement -verbose
check_supplies $block
check_endpoints

save_stage 10_eco

# =============================================================================
# Reports
# =============================================================================

extract_parasitics -ext_model_file $rules -for_timing
report_checks -path_delay max -group_path_count 20 -format end > $report_dir/10_eco_endpoints.txt
report_checks -path_delay min -group_path_count 20 -format end > $report_dir/10_eco_hold_endpoints.txt
report_checks -path_delay max -fields {slew cap input fanout} > $report_dir/10_eco_worst_path.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/10_eco_electrical.txt

report_stage [format "%d router markers, %d antenna nets, %d wiring faults" $markers $antennas $faults]
report_stage [format "worst setup slack %.3f ns, total %.1f ns, worst hold slack %.3f ns (func, slow and fast, extracted)" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
