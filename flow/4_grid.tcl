# =============================================================================
# 4_grid.tcl    Taps, reserved met4 tracks and the power grid
# =============================================================================

source flow/settings.tcl
source flow/common.tcl

read_stage 3_pins

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

# =============================================================================
# Taps
# =============================================================================

tapcell -distance $tap_distance -tapcell_master $tap_cell -halo_width_x $macro_halo -halo_width_y $macro_halo

# =============================================================================
# Power grid
# =============================================================================

add_global_connection -net VDD -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VSS -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# The met4 straps stand halfway between reserved tracks, and the two nets
# repeat at a multiple of the reserved step so that both keep that place.
# pdngen takes the offset to a strap's centre.
set layer        [[ord::get_db_tech] findLayer $reserved_layer]
set grid         [$block findTrackGrid $layer]
lassign [$grid getGridPatternX 0] track_origin track_count track_pitch
set strap_pitch  [expr {$met4_strap_tracks * $track_pitch / double($dbu)}]
set strap_centre [expr {($track_origin + $reserved_track_step * $track_pitch / 2.0) / $dbu}]
set strap_offset [expr {$strap_centre - [$core xMin] / double($dbu)}]
while {$strap_offset < 0} {
    set strap_offset [expr {$strap_offset + $reserved_track_step * $track_pitch / double($dbu)}]
}

define_pdn_grid -name core -pins met5
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $met4_strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer met5 -width $met5_strap_width -pitch $met5_strap_pitch -offset [expr {$met5_strap_pitch / 2}]
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# The met5 straps cross the SRAMs' vertical met4 rings
define_pdn_grid -name sram -macro -cells $sram_master -halo [lrepeat 4 $macro_halo] -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen
check_supplies $block

# =============================================================================
# Reserved tracks
# =============================================================================

# Every fourth met4 track from the die's first is closed outside the macros.
# Each obstruction is the track's wire alone. The router keeps its spacing to
# it, which leaves the wire and its spacing on both sides free. The grid goes
# in first, as pdngen drops every strap that runs beside an obstruction.
set wire_half  [expr {[$layer getWidth] / 2}]
set clearance  [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
set step       [expr {$reserved_track_step * $track_pitch}]
set access     [expr {round($pin_access_length * $dbu)}]

# The SRAM's met4 pins sit on its edges, and its met3 and met4 obstructions
# leave no room for a via inside it. A pin that no met4 wire reaches clear
# of a reserved track therefore keeps that track open for a short stub out
# of the macro's edge. A wire that would touch the pin by less than a wire
# and its spacing left the router with markers at the edge, so such pins
# count as unreachable too.
set footprints {}
set gaps       {}
set stubs      0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    lappend footprints [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach geometry [$mpin getGeometry] {
                if {[$geometry getTechLayer] ne $layer} {
                    continue
                }
                lassign [placed_box $inst $geometry] px0 py0 px1 py1
                set nearest [expr {round(double(($px0 + $px1) / 2 - $track_origin) / $step)}]
                set free    [list [list $px0 $px1]]
                set blocked {}
                foreach index [list [expr {$nearest - 1}] $nearest [expr {$nearest + 1}]] {
                    set x [expr {$track_origin + $index * $step}]
                    set remaining {}
                    foreach span $free {
                        lassign $span u v
                        if {$v <= $x - $clearance || $u >= $x + $clearance} {
                            lappend remaining $span
                            continue
                        }
                        lappend blocked [expr {$index * $reserved_track_step}]
                        if {$u < $x - $clearance} {
                            lappend remaining [list $u [expr {$x - $clearance}]]
                        }
                        if {$v > $x + $clearance} {
                            lappend remaining [list [expr {$x + $clearance}] $v]
                        }
                    }
                    set free $remaining
                }
                set widest 0
                foreach span $free {
                    set widest [expr {max($widest, [lindex $span 1] - [lindex $span 0])}]
                }
                if {$widest >= [$layer getWidth] + [$layer getSpacing]} {
                    continue
                }
                foreach track [lsort -unique $blocked] {
                    if {$py0 <= [$box yMin]} {
                        dict lappend gaps $track [list [expr {[$box yMin] - $access}] [$box yMin]]
                    } else {
                        dict lappend gaps $track [list [$box yMax] [expr {[$box yMax] + $access}]]
                    }
                    incr stubs
                }
            }
        }
    }
}

# One piece of obstruction, less the stubs' gaps on its track
proc close_track {track x y0 y1} {
    global block layer wire_half gaps
    set pieces [list [list $y0 $y1]]
    if {[dict exists $gaps $track]} {
        foreach gap [dict get $gaps $track] {
            lassign $gap g0 g1
            set kept {}
            foreach piece $pieces {
                lassign $piece p0 p1
                if {$g1 <= $p0 || $g0 >= $p1} {
                    lappend kept $piece
                    continue
                }
                if {$g0 > $p0} {
                    lappend kept [list $p0 $g0]
                }
                if {$g1 < $p1} {
                    lappend kept [list $g1 $p1]
                }
            }
            set pieces $kept
        }
    }
    foreach piece $pieces {
        odb::dbObstruction_create $block $layer [expr {$x - $wire_half}] [lindex $piece 0] [expr {$x + $wire_half}] [lindex $piece 1]
    }
}

# A track is inside a macro only where its whole wire lies over it
set reserved 0
for {set track 0} {$track < $track_count} {incr track $reserved_track_step} {
    set x  [expr {$track_origin + $track * $track_pitch}]
    set covered {}
    foreach footprint $footprints {
        lassign $footprint fx0 fx1 fy0 fy1
        if {$x - $wire_half >= $fx0 && $x + $wire_half <= $fx1} {
            lappend covered [list $fy0 $fy1]
        }
    }
    set y [$die yMin]
    foreach span [lsort -integer -index 0 $covered] {
        lassign $span fy0 fy1
        if {$fy0 > $y} {
            close_track $track $x $y $fy0
        }
        set y [expr {max($y, $fy1)}]
    }
    if {$y < [$die yMax]} {
        close_track $track $x $y [$die yMax]
    }
    incr reserved
}

save_stage 4_grid
report_stage [format "%d reserved met4 tracks, %d pin stubs through them, met4 straps every %.2f um from offset %.2f um" \
    $reserved $stubs $strap_pitch $strap_offset]
