# =============================================================================
# check_leaves.tcl    Clock leaves against the macro rows' edges
# =============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(FINAL_DEF)

set block [ord::get_db_block]
set core  [$block getCoreArea]
set dbu   [$block getDbUnitsPerMicron]

# The street lies between the south row's tops and the north row's bottoms
set middle   [expr {([$core yMin] + [$core yMax]) / 2}]
set street_0 [$core yMin]
set street_1 [$core yMax]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box yMax] < $middle} {
        set street_0 [expr {max($street_0, [$box yMax])}]
    } else {
        set street_1 [expr {min($street_1, [$box yMin])}]
    }
}

# The tree stage counts a pin within its edge margin as the street's
source flow/settings.tcl
set margin [expr {round($clock_edge_margin * $dbu)}]

proc side_of {y} {
    global street_0 street_1 margin
    return [expr {$y < $street_0 - $margin ? "south" : ($y > $street_1 + $margin ? "north" : "street")}]
}

proc centre_y {box} {
    return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# =============================================================================
# Leaves
# =============================================================================

# A leaf is the inverter pair that the tree stage names NAME_leaf_N and
# NAME_leaf_N_drive, and the clock pins on the pair's output net. Its
# sinks and its pair must lie on one side of both street edges.
set counts    {street 0 south 0 north 0}
set offenders {}
foreach inst [$block getInsts] {
    if {![regexp {_leaf_[0-9]+_drive$} [$inst getName]]} {
        continue
    }
    set net ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
        }
    }
    if {$net eq "" || $net eq "NULL"} {
        lappend offenders "[$inst getName] drives no net"
        continue
    }
    set pair  [side_of [centre_y [$inst getBBox]]]
    set sides [list $pair]
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $inst || ![$iterm isInputSignal]} {
            continue
        }
        incr sinks
        set side [side_of [centre_y [$iterm getBBox]]]
        if {$side ni $sides} {
            lappend sides $side
        }
    }
    if {!$sinks} {
        lappend offenders "[$inst getName] drives no clock pin"
    } elseif {[llength $sides] > 1} {
        lappend offenders "[$inst getName]: pair in the $pair, sinks in the [join [lrange $sides 1 end] { and }]"
    } else {
        dict incr counts $pair
    }
}

set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
    lappend offenders "no clock leaves found"
}
puts [format "street from %.2f to %.2f um, %d leaves in one side: %d in the street, %d south, %d north" \
    [expr {$street_0 / double($dbu)}] [expr {$street_1 / double($dbu)}] $total \
    [dict get $counts street] [dict get $counts south] [dict get $counts north]]
foreach offender $offenders {
    puts "  $offender"
}
puts [expr {[llength $offenders] ? "LEAF CHECK FAIL ([llength $offenders])" : "LEAF CHECK PASS"}]
exit [expr {[llength $offenders] ? 1 : 0}]
