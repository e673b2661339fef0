# =============================================================================
# 3_pins.tcl    Pins on their edges, at the height of the street
# =============================================================================

source flow/settings.tcl
source flow/common.tcl

read_stage 2_macros

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set die_x1  [expr {[$die xMax] / double($dbu)}]
set die_y1  [expr {[$die yMax] / double($dbu)}]

# =============================================================================
# Street and channels
# =============================================================================

# The street runs between the highest top edge of the south row and the
# lowest bottom edge of the north row
set middle    [expr {([$core yMin] + [$core yMax]) / 2}]
set south     {}
set street_y0 0
set street_y1 $die_y1
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box yMax] < $middle} {
        set street_y0 [expr {max($street_y0, [$box yMax] / double($dbu) + $macro_halo)}]
        lappend south [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
    } else {
        set street_y1 [expr {min($street_y1, [$box yMin] / double($dbu) - $macro_halo)}]
    }
}

# The channel between banks 0 and 1 is the middle gap of the south row
set south        [lsort -real -index 0 $south]
set bank_channel [expr {([lindex $south 1 1] + [lindex $south 2 0]) / 2}]

# =============================================================================
# Core clock
# =============================================================================

# clk enters on met4 in the middle of the channel between banks 0 and 1. Its
# track lies halfway between two reserved tracks.
set layer   [[ord::get_db_tech] findLayer $clock_pin_layer]
set grid    [$block findTrackGrid $layer]
set origin  [expr {[lindex [$grid getGridPatternX 0] 0] / double($dbu)}]
set pitch   [expr {[lindex [$grid getGridPatternX 0] 2] / double($dbu)}]
set step    [expr {$reserved_track_step * $pitch}]
set clock_x [expr {$origin + (round(($bank_channel - $origin) / $step) + 0.5) * $step}]
place_pin -pin_name clk -layer $clock_pin_layer -location [list $clock_x 0] -force_to_die_boundary

# tb_clk enters on met4 too, so that its whole trunk keeps to met3 and met4,
# east of the south row below the time base
set east_gap    [expr {([lindex $south end 1] + $core_x1) / 2}]
set time_base_x [expr {$origin + (round(($east_gap - $origin) / $step) + 0.5) * $step}]
place_pin -pin_name tb_clk -layer $clock_pin_layer -location [list $time_base_x 0] -force_to_die_boundary

# =============================================================================
# Scan chains
# =============================================================================

# The pairs spread evenly along the south edge, in chain order from west to
# east, as the chains are stitched by location in that order
set chain_count 0
foreach {clock count} $scan_chains {
    incr chain_count $count
}
set slot [expr {($core_x1 - $core_x0) / $chain_count}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set x [expr {$core_x0 + ($chain + 0.5) * $slot}]
    place_pin -pin_name "scan_in\[$chain\]"  -layer $south_pin_layer -location [list [expr {$x - 2.0}] 0] -force_to_die_boundary
    place_pin -pin_name "scan_out\[$chain\]" -layer $south_pin_layer -location [list [expr {$x + 2.0}] 0] -force_to_die_boundary
}

# =============================================================================
# Edges
# =============================================================================

# Engines 0 to 3 take quarters of the street's west edge from south to north,
# next to the lanes that write banks 0 and 1 south and 2 and 3 north
set quarter [expr {($street_y1 - $street_y0) / 4}]
foreach engine {0 1 2 3} {
    set y0 [expr {$street_y0 + $engine * $quarter}]
    set y1 [expr {$y0 + $quarter}]
    set_io_pin_constraint -pin_names [get_ports s_eng${engine}_*] -region left:$y0-$y1
}

set east_pins [get_ports {m_pkt_* s_axil_* irq cfg_clk cfg_rst_n}]
set_io_pin_constraint -pin_names $east_pins -region right:$street_y0-$street_y1

set south_pins [get_ports {rst_n tb_rst_n frame_sync scan_en test_mode}]
set_io_pin_constraint -pin_names $south_pins -region bottom:*

# Nothing stands beside the keep-out
exclude_io_pin_region -region right:[expr {$core_y1 - $keepout_size}]-$die_y1
exclude_io_pin_region -region top:[expr {$core_x1 - $keepout_size}]-$die_x1

place_pins -hor_layers $side_pin_layer -ver_layers $south_pin_layer

save_stage 3_pins
report_stage [format "street %.1f to %.1f um, clk at x %.2f um" $street_y0 $street_y1 $clock_x]
