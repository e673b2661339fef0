# =============================================================================
# handoff_check.tcl    The block's abstract against its routed DEF
# =============================================================================

source flow/settings.tcl

set lef_file $::env(HANDOFF_LEF)
set def_file $::env(HANDOFF_DEF)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)
read_def $def_file
read_lef $lef_file

set block  [ord::get_db_block]
set tech   [ord::get_db_tech]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set core   [$block getCoreArea]
set master [[ord::get_db] findMaster $::env(TOP)]
if {$master eq "NULL"} {
    puts "FAIL outline           $lef_file holds no macro $::env(TOP)"
    puts "ABSTRACT CHECK FAIL (1)"
    exit 1
}

proc um {value} {
    return [format %.3f [expr {$value / double($::dbu)}]]
}
proc box_text {box} {
    lassign $box layer x0 y0 x1 y1
    return "$layer ([um $x0] [um $y0]) ([um $x1] [um $y1])"
}

# Verdict of one item, with its first offenders
set failures 0
proc judge {item offenders what} {
    global failures
    set count [llength $offenders]
    puts [format "%-4s %-18s %s" [expr {$count ? "FAIL" : "PASS"}] $item $what]
    foreach offender [lrange $offenders 0 9] {
        puts "     $offender"
    }
    if {$count > 10} {
        puts "     and [expr {$count - 10}] more"
    }
    if {$count} {
        incr failures
    }
}

# Edges that a pin touches
proc edges_of {boxes} {
    global die
    set edges {}
    foreach box $boxes {
        lassign $box layer x0 y0 x1 y1
        if {$x0 == [$die xMin]} { lappend edges west }
        if {$x1 == [$die xMax]} { lappend edges east }
        if {$y0 == [$die yMin]} { lappend edges south }
        if {$y1 == [$die yMax]} { lappend edges north }
    }
    return [lsort -unique $edges]
}

# =============================================================================
# Shapes of the abstract and of the DEF
# =============================================================================

# The abstract's shapes are in its own coordinates, which are the die's
# only while the die starts at the origin
set lef_pins {}
set lef_directions {}
foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    dict set lef_pins [$mterm getName] [lsort $boxes]
    dict set lef_directions [$mterm getName] [list [$mterm getIoType] [$mterm getSigType]]
}
set obstructions {}
foreach box [$master getObstructions] {
    dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set def_pins {}
set def_directions {}
foreach bterm [$block getBTerms] {
    set boxes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    dict set def_pins [$bterm getName] [lsort $boxes]
    dict set def_directions [$bterm getName] [list [$bterm getIoType] [$bterm getSigType]]
}

# =============================================================================
# Outline
# =============================================================================

set offenders {}
if {[$master getType] ne "BLOCK"} {
    lappend offenders "class [$master getType], not BLOCK"
}
if {[$die xMin] != 0 || [$die yMin] != 0} {
    lappend offenders "the die starts at ([um [$die xMin]] [um [$die yMin]]), not at the origin"
}
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
    lappend offenders "size [um [$master getWidth]] x [um [$master getHeight]] against the die's [um [$die dx]] x [um [$die dy]]"
}
judge outline $offenders "[um [$master getWidth]] x [um [$master getHeight]] um, origin at the die's south-west corner"

# =============================================================================
# Signal pins
# =============================================================================

set lef_names [lsort [dict keys $lef_pins]]
set def_names [lsort [dict keys $def_pins]]
set offenders {}
foreach name $def_names {
    if {$name ni $lef_names} {
        lappend offenders "$name is missing from the abstract"
    }
}
foreach name $lef_names {
    if {$name ni $def_names} {
        lappend offenders "$name is not a pin of the DEF"
    }
}
judge pins/names $offenders "[llength $lef_names] pins in the abstract, [llength $def_names] in the DEF"

set signals {}
foreach name $def_names {
    if {[lindex [dict get $def_directions $name] 1] ni {POWER GROUND} && $name in $lef_names} {
        lappend signals $name
    }
}

set offenders {}
foreach name $signals {
    if {[dict get $lef_directions $name] ne [dict get $def_directions $name]} {
        lappend offenders "$name [dict get $lef_directions $name] against [dict get $def_directions $name]"
    }
}
judge pins/direction $offenders "direction and use of [llength $signals] signal pins"

set offenders {}
foreach name $signals {
    set lef_layers [lsort -unique [lmap box [dict get $lef_pins $name] {lindex $box 0}]]
    set def_layers [lsort -unique [lmap box [dict get $def_pins $name] {lindex $box 0}]]
    if {$lef_layers ne $def_layers} {
        lappend offenders "$name on $lef_layers against $def_layers"
    }
}
judge pins/layer $offenders "layer of [llength $signals] signal pins"

set offenders {}
set sides    {}
foreach name $signals {
    set lef_edges [edges_of [dict get $lef_pins $name]]
    set def_edges [edges_of [dict get $def_pins $name]]
    if {$lef_edges ne $def_edges || [llength $lef_edges] != 1} {
        lappend offenders "$name on edge [expr {[llength $lef_edges] ? $lef_edges : "none"}] against [expr {[llength $def_edges] ? $def_edges : "none"}]"
    } else {
        dict incr sides $lef_edges
    }
}
judge pins/edge $offenders "each signal pin on one edge, as in the DEF: [join [lmap {side count} $sides {list $side $count}] {, }]"

set offenders {}
foreach name $signals {
    if {[dict get $lef_pins $name] ne [dict get $def_pins $name]} {
        lappend offenders "$name at [join [lmap box [dict get $lef_pins $name] {box_text $box}] {, }] against [join [lmap box [dict get $def_pins $name] {box_text $box}] {, }]"
    }
}
judge pins/position $offenders "shapes of [llength $signals] signal pins equal to the DEF's"

# =============================================================================
# Supply pins
# =============================================================================

# Supply pins against the met5 straps
foreach name $def_names {
    lassign [dict get $def_directions $name] direction use
    if {$use ni {POWER GROUND}} {
        continue
    }
    set straps {}
    set net    [$block findNet $name]
    if {$net ne "NULL"} {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq "met5"} {
                    lappend straps [list met5 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    set straps [lsort -unique $straps]
    set offenders {}
    if {![dict exists $lef_pins $name]} {
        lappend offenders "no pin $name in the abstract"
    } else {
        set shapes [lsort -unique [dict get $lef_pins $name]]
        if {[lindex [dict get $lef_directions $name] 1] ne $use} {
            lappend offenders "use [lindex [dict get $lef_directions $name] 1], not $use"
        }
        foreach shape $shapes {
            if {[lindex $shape 0] ne "met5"} {
                lappend offenders "shape on [box_text $shape] is not on met5"
            } elseif {$shape ni $straps} {
                lappend offenders "shape [box_text $shape] is no met5 strap of $name"
            }
        }
        foreach strap $straps {
            if {$strap ni $shapes} {
                lappend offenders "strap [box_text $strap] is missing from the pin"
            }
        }
        if {![llength $straps]} {
            lappend offenders "the DEF holds no met5 strap of $name"
        }
    }
    judge supply/$name $offenders "[llength $straps] met5 straps of $name, all of them in the pin and nothing else"
}

# The abstract leaves met5 open, which holds only if no other net of the
# DEF has a shape there
set met5      [$tech findLayer met5]
set paths     [odb::dbWirePathItr]
set path      [odb::dbWirePath]
set piece     [odb::dbWirePathShape]
set offenders {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $met5} {
                lappend offenders "[$net getName] special wire on met5"
            }
        }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $piece]} {
            if {[$piece cget -layer] eq $met5} {
                lappend offenders "[$net getName] wire on met5"
            }
        }
    }
}
judge supply/met5 $offenders "met5 holds the supply straps alone"

# =============================================================================
# Access, obstructions, reserved tracks and keep-out
# =============================================================================

# No obstruction may cover a pin, or the SoC's router finds no way in
set offenders {}
foreach name $lef_names {
    foreach shape [dict get $lef_pins $name] {
        lassign $shape layer x0 y0 x1 y1
        if {![dict exists $obstructions $layer]} {
            continue
        }
        foreach box [dict get $obstructions $layer] {
            lassign $box ox0 oy0 ox1 oy1
            if {$ox0 < $x1 && $ox1 > $x0 && $oy0 < $y1 && $oy1 > $y0} {
                lappend offenders "$name [box_text $shape] under an obstruction"
                break
            }
        }
    }
}
judge pins/access $offenders "no obstruction over any pin"

# Obstructions on every signal layer
set offenders {}
set counts    {}
set top_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_level} {
        continue
    }
    set name [$layer getName]
    if {![dict exists $obstructions $name]} {
        lappend offenders "no obstruction on $name"
    } else {
        lappend counts "$name [llength [dict get $obstructions $name]]"
    }
}
judge obstructions $offenders "rectangles by layer: [join $counts {, }]"

# Reserved tracks, found as the rule check finds them, and open with
# their spacing over the die's full height
set layer     [$tech findLayer $reserved_layer]
set grid      [$block findTrackGrid $layer]
lassign [$grid getGridPatternX 0] origin count pitch
set clearance [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
set macros    {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getBBox]
    }
}
set tracks {}
for {set index 0} {$index < $count} {incr index $reserved_track_step} {
    set x     [expr {$origin + $index * $pitch}]
    set clear 1
    foreach box $macros {
        if {$x + $clearance > [$box xMin] && $x - $clearance < [$box xMax]} {
            set clear 0
        }
    }
    if {$clear} {
        lappend tracks $x
    }
}

set blocking {}
if {[dict exists $obstructions $reserved_layer]} {
    foreach box [dict get $obstructions $reserved_layer] {
        lappend blocking [list obstruction {*}$box]
    }
}
foreach name $lef_names {
    foreach shape [dict get $lef_pins $name] {
        if {[lindex $shape 0] eq $reserved_layer} {
            lappend blocking [list "pin $name" {*}[lrange $shape 1 end]]
        }
    }
}
set offenders {}
foreach x $tracks {
    foreach item $blocking {
        lassign $item what x0 y0 x1 y1
        if {$x0 < $x + $clearance && $x1 > $x - $clearance && $y1 > [$die yMin] && $y0 < [$die yMax]} {
            lappend offenders "track at x [um $x]: $what ([um $x0] [um $y0]) ([um $x1] [um $y1])"
        }
    }
}
if {![llength $tracks]} {
    lappend offenders "no reserved track found"
}
judge reserved_tracks $offenders [format "%d %s tracks open %s um each side over %s um" \
    [llength $tracks] $reserved_layer [um $clearance] [um [$die dy]]]

# Keep-out, to the die's edges
set keepout_x0 [expr {[$core xMax] - round($keepout_size * $dbu)}]
set keepout_y0 [expr {[$core yMax] - round($keepout_size * $dbu)}]
set offenders  {}
dict for {name boxes} $obstructions {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x1 > $keepout_x0 && $y1 > $keepout_y0 && $x0 < [$die xMax] && $y0 < [$die yMax]} {
            lappend offenders "obstruction [box_text [list $name {*}$box]]"
        }
    }
}
foreach name $lef_names {
    foreach shape [dict get $lef_pins $name] {
        lassign $shape layer x0 y0 x1 y1
        if {$x1 > $keepout_x0 && $y1 > $keepout_y0} {
            lappend offenders "pin $name [box_text $shape]"
        }
    }
}
judge keepout $offenders "nothing from ([um $keepout_x0] [um $keepout_y0]) to the die's north-east corner"

# =============================================================================
# Verdict
# =============================================================================

puts "READ $lef_file openroad read_lef: macro $::env(TOP), [llength $lef_names] pins, [llength [$master getObstructions]] obstruction rectangles"
puts "READ $def_file openroad read_def: [llength [$block getInsts]] instances, [llength [$block getNets]] nets, [llength $def_names] pins"
puts [expr {$failures ? "ABSTRACT CHECK FAIL ($failures)" : "ABSTRACT CHECK PASS"}]
exit [expr {$failures ? 1 : 0}]
