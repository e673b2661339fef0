# =============================================================================
# 5_scan.tcl    First global placement and scan chains by location
# =============================================================================

source flow/settings.tcl
source flow/common.tcl
source flow/scan.tcl

read_stage 4_grid

set block [ord::get_db_block]

set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
set_dont_use $dont_use_cells
set padded [set_padding]

# =============================================================================
# Global placement
# =============================================================================

set clocks    [scan_flop_clocks $block]
set followers [find_synchronizers $clocks]
set held      [hold_register_places $block $register_places]

global_placement {*}[placement_draw] -timing_driven -routability_driven -density $place_density

# =============================================================================
# Scan chains
# =============================================================================

set lengths [stitch_scan_chains $block $scan_chains $clocks $followers $::env(LAYOUT_DIR)/5_scan.chains]

save_stage 5_scan
report_stage [format "%d registers held at the places of %s" [llength $held] $register_places]
report_stage [format "%d masters padded, %d synchronizers, chains of %s flops" \
    $padded [dict size $followers] [join $lengths /]]
