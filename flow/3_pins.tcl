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

# tb_clk enters on met4 too, so that its whole trunk keeps to met3 and met4,
# east of the south row below the time base
set east_gap    [expr {([lindex $south end 1] + $core_x1) / 2}]
set time_base_x [expr {$origin + (round(($east_gap - $origin) / $step) + 0.5) * $step}]

# =============================================================================
# Released places
# =============================================================================

# The IO placer follows the netlist, and on release 1.2's sources it moved
# 411 of the 551 pins from where release 1.2's base layers have them (run
# r21). Every pin now stands where release 1.2 put it, from its abstract,
# so that the SoC's floorplan holds from release to release; the plan
# above stays the rule for the pins' sides and the clock pins. A derivative
# whose die the table does not fit places its pins by a plan of its own.
if {[info exists pin_plan] && $pin_plan} {
    source flow/pin_plan.tcl
} else {
    source flow/pins.tcl
}
set tech [ord::get_db_tech]
foreach {name layer x0 y0 x1 y1} $released_pins {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "released pin $name is no port of the netlist"
    }
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    $bpin setPlacementStatus PLACED
}

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {![llength [$bterm getBPins]] || [[$bterm getBBox] dx] == 0} {
        error "pin [$bterm getName] has no released place"
    }
}
foreach {port x} [list clk $clock_x tb_clk $time_base_x] {
    set box [[$block findBTerm $port] getBBox]
    if {abs(([$box xMin] + [$box xMax]) / 2.0 / $dbu - $x) > 0.01} {
        error "$port is not on its reserved track at $x um"
    }
}

save_stage 3_pins
report_stage [format "street %.1f to %.1f um, clk at x %.2f um" $street_y0 $street_y1 $clock_x]
