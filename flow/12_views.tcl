# =============================================================================
# 12_views.tcl    Abstract and timing views of the routed block
# =============================================================================

source flow/settings.tcl
source flow/common.tcl

# =============================================================================
# Timing view
# =============================================================================

# One corner a session. With two loaded, the fast view takes the slow
# clock-to-output delays and hides hold misses at the SoC.
set corner  $::env(VIEW_CORNER)
set library $::env(VIEW_LIBRARY)
set out     $::env(VIEW_DIR)

read_views $corner
read_db $::env(FINAL_ODB)
set ::clock_tree_built 1
read_constraints $::env(VIEW_SDC)
read_spef $::env(FINAL_SPEF)_$::env(VIEW_RC).spef

write_timing_model -library_name $library $out/$library.lib
report_stage "timing view $library written to $out"

if {![info exists ::env(VIEW_LEF)]} {
    exit
}

# =============================================================================
# Abstract
# =============================================================================

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# The layout tool's abstract covers every layer over the whole die, pins
# and keep-out included, so only its pins are kept
set pin_lef $::env(VIEW_WORK)/pins.lef
write_abstract_lef -bloat_occupied_layers $pin_lef

# Keep-out, to the die's edges
set keepout [list [expr {[$core xMax] - round($keepout_size * $dbu)}] [expr {[$core yMax] - round($keepout_size * $dbu)}] \
                  [$die xMax] [$die yMax]]

# Reserved tracks with their spacing
set layer     [$tech findLayer $reserved_layer]
set grid      [$block findTrackGrid $layer]
lassign [$grid getGridPatternX 0] origin count pitch
set clearance [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
set columns   {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend columns [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
    }
}
set reserved {}
for {set track 0} {$track < $count} {incr track $reserved_track_step} {
    set x     [expr {$origin + $track * $pitch}]
    set clear 1
    foreach column $columns {
        if {$x + $clearance > [lindex $column 0] && $x - $clearance < [lindex $column 1]} {
            set clear 0
        }
    }
    if {$clear} {
        lappend reserved [list [expr {$x - $clearance}] [$die yMin] [expr {$x + $clearance}] [$die yMax]]
    }
}

# An obstruction over an edge pin leaves the SoC's router no way in, so
# each pin stays open for one pitch of its layer on both sides along its
# edge. Inward the block's own wire goes on under the obstruction.
set pin_holes {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set name  [[$box getTechLayer] getName]
            set reach [[$box getTechLayer] getPitch]
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
            if {$x0 == [$die xMin] || $x1 == [$die xMax]} {
                set hole [list $x0 [expr {$y0 - $reach}] $x1 [expr {$y1 + $reach}]]
            } elseif {$y0 == [$die yMin] || $y1 == [$die yMax]} {
                set hole [list [expr {$x0 - $reach}] $y0 [expr {$x1 + $reach}] $y1]
            } else {
                set hole [list [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]]
            }
            dict lappend pin_holes $name $hole
        }
    }
}

# =============================================================================
# Obstructions
# =============================================================================

# Rectangles that cover a box less its holes, by vertical slabs, with a
# span that goes on unchanged into the next slab kept as one rectangle
proc box_less_holes {box holes} {
    lassign $box x0 y0 x1 y1
    set edges [list $x0 $x1]
    foreach hole $holes {
        lassign $hole hx0 hy0 hx1 hy1
        if {$hx1 > $x0 && $hx0 < $x1 && $hy1 > $y0 && $hy0 < $y1} {
            lappend edges [expr {max($hx0, $x0)}] [expr {min($hx1, $x1)}]
        }
    }
    set edges [lsort -integer -unique $edges]
    set open  {}
    set rects {}
    foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
        set covered {}
        foreach hole $holes {
            lassign $hole hx0 hy0 hx1 hy1
            if {$hx0 <= $left && $hx1 >= $right && $hy1 > $y0 && $hy0 < $y1} {
                lappend covered [list [expr {max($hy0, $y0)}] [expr {min($hy1, $y1)}]]
            }
        }
        set free {}
        set y    $y0
        foreach span [lsort -integer -index 0 $covered] {
            lassign $span bottom top
            if {$bottom > $y} {
                lappend free [list $y $bottom]
            }
            set y [expr {max($y, $top)}]
        }
        if {$y < $y1} {
            lappend free [list $y $y1]
        }
        foreach span [dict keys $open] {
            if {$span ni $free} {
                lappend rects [list [dict get $open $span] [lindex $span 0] $left [lindex $span 1]]
                dict unset open $span
            }
        }
        foreach span $free {
            if {![dict exists $open $span]} {
                dict set open $span $left
            }
        }
    }
    dict for {span start} $open {
        lappend rects [list $start [lindex $span 0] $x1 [lindex $span 1]]
    }
    return $rects
}

# Every routing layer up to the top signal layer is obstructed. The met5
# straps above are the supply pins and the only shapes there, so met5 stays
# open between them. Slivers narrower than a wire, left between the holes
# and the die's edge, cover nothing of the block and are dropped.
set die_box   [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set top_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
set obstructions {}
foreach tech_layer [$tech getLayers] {
    if {[$tech_layer getType] ne "ROUTING" || [$tech_layer getRoutingLevel] > $top_level} {
        continue
    }
    set name  [$tech_layer getName]
    set holes [list $keepout]
    if {[dict exists $pin_holes $name]} {
        lappend holes {*}[dict get $pin_holes $name]
    }
    if {$name eq $reserved_layer} {
        lappend holes {*}$reserved
    }
    set width [$tech_layer getWidth]
    set rects {}
    foreach rect [box_less_holes $die_box $holes] {
        lassign $rect x0 y0 x1 y1
        if {$x1 - $x0 >= $width && $y1 - $y0 >= $width} {
            lappend rects $rect
        }
    }
    lappend obstructions $name $rects
}

# =============================================================================
# Output
# =============================================================================

set channel [open $pin_lef]
set text    [read $channel]
close $channel
set obs_at [string first "\n  OBS\n" $text]
if {$obs_at < 0} {
    set obs_at [string first "\nEND $::env(TOP)\n" $text]
}
if {$obs_at < 0} {
    error "no end of the macro in $pin_lef"
}

proc um {value} {
    return [format %.3f [expr {$value / double($::dbu)}]]
}

set channel    [open $::env(VIEW_LEF) w]
set rect_count 0
puts -nonewline $channel [string range $text 0 $obs_at]
puts $channel "  OBS"
foreach {name rects} $obstructions {
    puts $channel "    LAYER $name ;"
    foreach rect $rects {
        puts $channel "      RECT [um [lindex $rect 0]] [um [lindex $rect 1]] [um [lindex $rect 2]] [um [lindex $rect 3]] ;"
        incr rect_count
    }
}
puts $channel "  END"
puts $channel "END $::env(TOP)"
puts $channel "END LIBRARY"
close $channel

report_stage [format "abstract with %d obstruction rectangles, %d reserved %s tracks open, keep-out open" \
    $rect_count [llength $reserved] $reserved_layer]
