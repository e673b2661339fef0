# =============================================================================
# clock_estimate_routed.tcl    Clock power estimate on a routed block
# =============================================================================

source flow/settings.tcl
source flow/common.tcl
source flow/clock_estimate.tcl

read_views
read_db $::env(ESTIMATE_ODB)
set ::clock_tree_built 1
read_constraints constraints/func.sdc

# Extracted wires
if {$::env(ESTIMATE_ON) eq "extracted"} {
    read_spef $::env(ESTIMATE_SPEF)
    report_clock_power "extracted wires"
    exit
}

# Placed wires, at the layer RC of the stages and at the kit's maximum
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
report_clock_power "placed wires"
use_maximum_rc
estimate_parasitics -placement
report_clock_power "placed wires at maximum RC"

# Global routes as the routing stage makes them
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_trunk_layers
foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
route_nets_on_layers $clock_trunk_layers [lmap net [clock_trunks $block] {$net getName}]
clear_congestion $block
global_route -allow_congestion
estimate_parasitics -global_routing
report_clock_power "global routes at maximum RC"
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -global_routing
report_clock_power "global routes"
