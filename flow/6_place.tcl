# =============================================================================
# 6_place.tcl    Global and detailed placement with the chains in
# =============================================================================

source flow/settings.tcl
source flow/common.tcl

read_stage 5_scan {slow fast}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
set_dont_use $dont_use_cells
set_padding

# Standard-cell area in a box, by cell centres; taps and macros aside
proc cell_density {x0 y0 x1 y1} {
    global cell_centres
    set area 0.0
    foreach {x y cell_area} $cell_centres {
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            set area [expr {$area + $cell_area}]
        }
    }
    return [expr {$area / (($x1 - $x0) * ($y1 - $y0))}]
}

proc collect_cells {block} {
    global cell_centres tap_cell
    set dbu [$block getDbUnitsPerMicron]
    set cell_centres {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getName] eq $tap_cell} {
            continue
        }
        set box [$inst getBBox]
        lappend cell_centres \
            [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
            [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
}

# =============================================================================
# Channels
# =============================================================================

# Gaps between neighbouring macros of a row, and the street between the rows
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macros [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
    }
}
set macros    [lsort -real -index 0 [lsort -real -index 1 $macros]]
set channels  {}
set street_y0 0.0
set street_y1 [expr {[$core yMax] / double($dbu)}]
set middle    [expr {($street_y0 + $street_y1) / 2}]
foreach left $macros {
    lassign $left lx0 ly0 lx1 ly1
    if {$ly1 < $middle} {
        set street_y0 [expr {max($street_y0, $ly1 + $macro_halo)}]
    } else {
        set street_y1 [expr {min($street_y1, $ly0 - $macro_halo)}]
    }
    set nearest ""
    foreach right $macros {
        lassign $right rx0 ry0
        if {$ry0 == $ly0 && $rx0 > $lx1 && ($nearest eq "" || $rx0 < [lindex $nearest 0])} {
            set nearest $right
        }
    }
    if {$nearest ne ""} {
        lappend channels [list [expr {$lx1 + $macro_halo}] $ly0 [expr {[lindex $nearest 0] - $macro_halo}] $ly1]
    }
}

# The placer filled the channels with logic that belongs in the street,
# and global routing then overflowed at their mouths (run r06), since the
# write buses pass through them. Soft blockages keep global placement out
# of every channel and leave the repair's buffers at the SRAM pins free.
# A partial blockage would do the same, but the taps under it fail the
# placement check.
set blocked 0
foreach channel $channels {
    create_blockage -region $channel -soft
    incr blocked
}

# Where a channel meets the street, its buses turn round the macros'
# corners, and global routing ran a track short over the corners (runs r06,
# r08, r09). The street keeps its cells off those corners too.
foreach channel $channels {
    lassign $channel x0 y0 x1 y1
    set x0 [expr {$x0 - $macro_halo - $channel_corner}]
    set x1 [expr {$x1 + $macro_halo + $channel_corner}]
    if {$y1 < $street_y0 + $macro_halo + 1.0} {
        create_blockage -region [list $x0 $street_y0 $x1 [expr {$street_y0 + $channel_corner}]] -soft
    } else {
        create_blockage -region [list $x0 [expr {$street_y1 - $channel_corner}] $x1 $street_y1] -soft
    }
}

# A street that holds the logic at its placement density leaves the placer
# pushing cells into the row ends and the margins, far from the rest of
# their units. Where the settings keep global placement in the street, the
# bands above and below it are blocked to it like the channels, and the
# repair's buffers at the SRAM pins stay free to stand there.
if {$place_street_only} {
    set core_x0 [expr {[$core xMin] / double($dbu)}]
    set core_x1 [expr {[$core xMax] / double($dbu)}]
    create_blockage -region [list $core_x0 [expr {[$core yMin] / double($dbu)}] $core_x1 $street_y0] -soft
    create_blockage -region [list $core_x0 $street_y1 $core_x1 [expr {[$core yMax] / double($dbu)}]] -soft
}

# =============================================================================
# Placement
# =============================================================================

# The registers that scan placement held at their places (flow/5_scan.tcl)
# start there and move freely from here on
release_register_places [hold_register_places $block $register_places]
global_placement {*}[placement_draw] -incremental -timing_driven -routability_driven -density $place_density

source flow/spares.tcl

estimate_parasitics -placement
repair_design

detailed_placement
check_placement -verbose
global_connect
check_supplies $block
check_endpoints

save_stage 6_place

# =============================================================================
# Reports
# =============================================================================

set report_dir $::env(REPORT_DIR)

# Utilization as planned: cells and macros over the core less the keep-out
set cell_area  0.0
set macro_area 0.0
set tap_area   0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getName] eq $tap_cell} {
        set tap_area [expr {$tap_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area   [expr {[$core dx] * [$core dy] / double($dbu * $dbu) - $keepout_size * $keepout_size}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set with_taps   [expr {100.0 * ($cell_area + $macro_area + $tap_area) / $core_area}]

# Density in square windows along the street
collect_cells $block
set densest   0.0
set window_at {}
set channel   [open $report_dir/6_place_density.txt w]
puts $channel [format "%10s %10s %8s" x y density]
for {set y $street_y0} {$y + $density_window <= $street_y1} {set y [expr {$y + $density_window}]} {
    for {set x [expr {[$core xMin] / double($dbu)}]} {$x + $density_window <= [$core xMax] / double($dbu)} {set x [expr {$x + $density_window}]} {
        set density [cell_density $x $y [expr {$x + $density_window}] [expr {$y + $density_window}]]
        puts $channel [format "%10.1f %10.1f %8.3f" $x $y $density]
        if {$density > $densest} {
            set densest   $density
            set window_at [list $x $y]
        }
    }
}
close $channel

# Worst setup slack at the slow corner with ideal clocks
use_maximum_rc
estimate_parasitics -placement
set worst [sta::worst_slack -max]
set total [sta::total_negative_slack -max]
report_checks -path_delay max -group_path_count 20 -format end > $report_dir/6_place_endpoints.txt
report_checks -path_delay max -fields {slew cap input fanout} > $report_dir/6_place_worst_path.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/6_place_electrical.txt

report_stage [format "utilization %.1f%% (%.1f%% with taps), street density at most %.2f at %s (limit %.2f), %d channels blocked to global placement" \
    $utilization $with_taps $densest $window_at $street_density_limit $blocked]
report_stage [format "worst setup slack %.3f ns, total %.1f ns (func, ss, ideal clocks, placed wires at maximum RC)" $worst $total]

# A global route as a probe of congestion, after the database is saved so
# that the routes are not kept
clear_congestion $block
global_route -allow_congestion -congestion_report_file $report_dir/6_place_congestion.rpt
report_stage [format "global route probe: %d congested gcell edges" [congested_edges $block]]
