# =============================================================================
# check_rules.tcl    Manufacturability rules on the routed block
# =============================================================================

source flow/settings.tcl
source flow/common.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(ROUTED_DEF)

# How far outside a cell's outline a trunk's way into its pin may reach: one
# row, as the router climbs to met3 over the next row at crowded pins
set pin_reach 2.72

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
proc um {value} {
    return [format %.3f [expr {$value / double($::dbu)}]]
}

# Offenders are printed in full, one a line, under their rule's count
set failures 0
proc judge {rule offenders what} {
    global failures
    set count [llength $offenders]
    puts [format "%-4s %-16s %d %s" [expr {$count ? "FAIL" : "PASS"}] $rule $count $what]
    foreach offender $offenders {
        puts "     $offender"
    }
    if {$count} {
        incr failures
    }
}

# =============================================================================
# Clock trunks
# =============================================================================

# A trunk net is a net of a clock network that drives a buffer, inverter or
# clock gate, from the clock port to the input of the last buffer before the
# registers
set cell_inputs {
    {__(clkbuf|clkinv|clkinvlp|clkdlybuf4s[0-9]+|buf|inv|bufbuf|dlygate4sd[0-9]|dlymetal6s[0-9]s)_[0-9]+$} A
    {__s?dlclkp_[0-9]+$}                                                                              CLK
}
proc drives_tree_cell {iterm} {
    global cell_inputs
    set master [[[$iterm getInst] getMaster] getName]
    # A buffer that drives nothing, as the router's antenna repair leaves on
    # a long leaf net (antload1 beside two SRAM clock pins in run r22), is
    # a load of that leaf and no cell of the tree
    set drives 0
    foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            set drives 1
        }
    }
    if {!$drives} {
        return 0
    }
    foreach {pattern pin} $cell_inputs {
        if {[regexp $pattern $master] && [[$iterm getMTerm] getName] eq $pin} {
            return 1
        }
    }
    return 0
}

set trunks  {}
set visited {}
set front   {}
foreach port $clock_ports {
    lappend front [[$block findBTerm $port] getNet]
}
while {[llength $front]} {
    set net   [lindex $front 0]
    set front [lrange $front 1 end]
    if {[dict exists $visited $net]} {
        continue
    }
    dict set visited $net 1
    set trunk 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [drives_tree_cell $iterm]} {
            set trunk 1
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend front [$output getNet]
                }
            }
        }
    }
    if {$trunk} {
        lappend trunks $net
    }
}

# The cells' pins lie on li1, so every trunk net steps down through met1 and
# met2 at each of its cells. A short piece of met1 or met2 that the router
# lays within reach of the outline of a cell on the net is that way into the
# pin, and is listed apart.
set low_layers {met1 met2}
set reach      [expr {round($pin_reach * $dbu)}]
set low_wires  {}
set pin_ways   0
set routed     0
foreach net $trunks {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        lappend low_wires "[$net getName] has no wire"
        continue
    }
    incr routed
    set outlines {}
    foreach iterm [$net getITerms] {
        lappend outlines [[$iterm getInst] getBBox]
    }
    foreach shape [wire_shapes $wire] {
        lassign $shape kind metal x0 y0 x1 y1
        if {$kind ne "wire" || $metal ni $low_layers} {
            continue
        }
        set near 0
        foreach box $outlines {
            if {$x0 >= [$box xMin] - $reach && $x1 <= [$box xMax] + $reach
                && $y0 >= [$box yMin] - $reach && $y1 <= [$box yMax] + $reach} {
                set near 1
                break
            }
        }
        if {$near} {
            incr pin_ways
        } else {
            lappend low_wires [format "%s %s (%s %s) (%s %s)" [$net getName] $metal [um $x0] [um $y0] [um $x1] [um $y1]]
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] in $low_layers} {
                lappend low_wires [format "%s special %s (%s %s) (%s %s)" [$net getName] [[$box getTechLayer] getName] \
                    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
            }
        }
    }
}
judge trunk_layers $low_wires "wire segments of $routed clock trunk nets on [join $low_layers { or }], besides $pin_ways ways into pins"

# =============================================================================
# Padding
# =============================================================================

# Scan flops and cells with five or more signal pins need a free site, or
# one of fill, a tap or a decap cell, beside each of their sides. A side at
# the end of a row has no neighbour and counts as free.
proc is_listed {master} {
    global pad_pin_count
    if {[regexp {__se?df} [$master getName]]} {
        return 1
    }
    set signal_pins 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr signal_pins
        }
    }
    return [expr {$signal_pins >= $pad_pin_count}]
}
proc is_spacer {master} {
    return [regexp {__(fill|tap|tapvpwrvgnd|decap)_[0-9]+$} [$master getName]]
}

# The cells of each row in order, with the row's ends as hard edges
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMin] edge ""]
    dict lappend rows [$box yMin] [list [$box xMax] [$box xMax] edge ""]
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set kind [expr {[is_spacer $master] ? "spacer" : ([is_listed $master] ? "listed" : "cell")}]
    set box  [$inst getBBox]
    if {[dict exists $rows [$box yMin]]} {
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $kind [$inst getName]]
    }
}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set crowded    {}
set listed     0
dict for {y cells} $rows {
    set cells [lsort -integer -index 0 $cells]
    for {set index 0} {$index < [llength $cells]} {incr index} {
        lassign [lindex $cells $index] x0 x1 kind name
        if {$kind ne "listed"} {
            continue
        }
        incr listed
        foreach {side step} {west -1 east 1} {
            set neighbour [lindex $cells [expr {$index + $step}]]
            lassign $neighbour nx0 nx1 nkind nname
            set gap [expr {$step < 0 ? $x0 - $nx1 : $nx0 - $x1}]
            if {$gap < $site_width && $nkind ni {spacer edge}} {
                lappend crowded [format "%s %s side at (%s %s) abuts %s" $name $side [um $x0] [um $y] $nname]
            }
        }
    }
}
judge padding $crowded "sides of $listed listed instances without a free site"

# =============================================================================
# Reserved tracks
# =============================================================================

# Of the met4 tracks whose wire and spacing clear every macro's columns,
# every fourth from the die's first, widened by the layer's spacing on both
# sides, is the SoC's
set layer     [$tech findLayer $reserved_layer]
set grid      [$block findTrackGrid $layer]
lassign [$grid getGridPatternX 0] origin count pitch
set step      [expr {$reserved_track_step * $pitch}]
set clearance [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]

set footprints {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend footprints [$inst getBBox]
    }
}
proc clear_of_macros {x} {
    foreach box $::footprints {
        if {$x + $::clearance > [$box xMin] && $x - $::clearance < [$box xMax]} {
            return 0
        }
    }
    return 1
}
proc on_reserved {x0 y0 x1 y1} {
    global origin step clearance
    set first [expr {int(floor(double($x0 - $clearance - $origin) / $step))}]
    set last  [expr {int(ceil(double($x1 + $clearance - $origin) / $step))}]
    for {set track $first} {$track <= $last} {incr track} {
        set x [expr {$origin + $track * $step}]
        if {$track >= 0 && $x1 > $x - $clearance && $x0 < $x + $clearance && [clear_of_macros $x]} {
            return 1
        }
    }
    return 0
}

set on_tracks {}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [wire_shapes $wire] {
            lassign $shape kind metal x0 y0 x1 y1
            if {$metal eq $reserved_layer && [on_reserved $x0 $y0 $x1 $y1]} {
                lappend on_tracks [format "%s %s at (%s %s) (%s %s)" [$net getName] $kind [um $x0] [um $y0] [um $x1] [um $y1]]
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                set hit [expr {[$via getTopLayer] eq $layer || [$via getBottomLayer] eq $layer}]
            } else {
                set hit [expr {[$box getTechLayer] eq $layer}]
            }
            if {$hit && [on_reserved [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
                lappend on_tracks [format "%s special %s at (%s %s) (%s %s)" [$net getName] [expr {[$box isVia] ? "via" : "wire"}] \
                    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[$box getTechLayer] eq $layer && [on_reserved [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
                lappend on_tracks "pin [$bterm getName] at ([um [$box xMin]] [um [$box yMin]])"
            }
        }
    }
}

# Cells' own met4, macros aside
set met4_masters {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set shapes [$master getObstructions]
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                lappend shapes {*}[$mpin getGeometry]
            }
        }
        foreach shape $shapes {
            if {[$shape getTechLayer] eq $layer && ![$master isBlock]} {
                dict set met4_masters [$master getName] 1
            }
        }
    }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![dict exists $met4_masters [$master getName]]} {
        continue
    }
    foreach obstruction [$master getObstructions] {
        if {[$obstruction getTechLayer] eq $layer && [on_reserved {*}[placed_box $inst $obstruction]]} {
            lappend on_tracks "[$inst getName] obstruction at ([um [lindex [placed_box $inst $obstruction] 0]])"
        }
    }
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach geometry [$mpin getGeometry] {
                if {[$geometry getTechLayer] eq $layer && [on_reserved {*}[placed_box $inst $geometry]]} {
                    lappend on_tracks "[$inst getName] pin [$mterm getName] at ([um [lindex [placed_box $inst $geometry] 0]])"
                }
            }
        }
    }
}
judge reserved_tracks $on_tracks "block shapes on reserved $reserved_layer tracks"

puts [expr {$failures ? "RULE CHECK FAIL ($failures)" : "RULE CHECK PASS"}]
exit [expr {$failures ? 1 : 0}]
