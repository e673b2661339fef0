# =============================================================================
# channel_cuts.tcl    Nets that cross each macro row through its gaps
# =============================================================================

# Reads a routed DEF and counts, at the middle of each macro row, the nets
# with a vertical wire on met2 or met4 across that line inside each gap of
# the row: the row ends and the channels between the macros. A net counts
# once a gap and layer. The counts are the vertical demand that sizes the
# channels of a floorplan.

source flow/settings.tcl
source flow/common.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(ROUTED_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# Macros by row, west to east
set rows {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
    }
}
if {[dict size $rows] != 2} {
    error "the layout holds [dict size $rows] macro rows, not two"
}

# Gaps of each row, named from west to east
set gaps {}
dict for {y0 macros} $rows {
    set macros [lsort -integer -index 0 $macros]
    set y1     [lindex $macros 0 2]
    set cut    [expr {($y0 + $y1) / 2}]
    set row    [expr {$y0 < ([$core yMin] + [$core yMax]) / 2 ? "south" : "north"}]
    set edges  [concat [list [$core xMin]] [join [lmap macro $macros {lrange $macro 0 1}]] [list [$core xMax]]]
    set names  [list west_end]
    for {set index 1} {$index < [llength $macros]} {incr index} {
        lappend names channel_$index
    }
    lappend names east_end
    foreach name $names {x0 x1} $edges {
        lappend gaps [list $row $name $cut $x0 $x1]
    }
}

set counts {}
foreach gap $gaps {
    foreach layer {met2 met4} {
        dict set counts [list {*}[lrange $gap 0 1] $layer] 0
    }
}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set crossed {}
    foreach shape [wire_shapes $wire] {
        lassign $shape kind layer x0 y0 x1 y1
        if {$kind ne "wire" || $layer ni {met2 met4}} {
            continue
        }
        foreach gap $gaps {
            lassign $gap row name cut gx0 gx1
            if {$y0 <= $cut && $y1 >= $cut && $x0 >= $gx0 && $x1 <= $gx1} {
                dict set crossed [list $row $name $layer] 1
            }
        }
    }
    foreach key [dict keys $crossed] {
        dict incr counts $key
    }
}

puts [format "%-6s %-10s %9s %7s %7s" row gap "width um" met2 met4]
foreach gap $gaps {
    lassign $gap row name cut gx0 gx1
    puts [format "%-6s %-10s %9.1f %7d %7d" $row $name [expr {($gx1 - $gx0) / double($dbu)}] \
        [dict get $counts [list $row $name met2]] [dict get $counts [list $row $name met4]]]
}
puts "CHANNEL CUTS DONE"
