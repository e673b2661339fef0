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

# Of the met4 tracks clear of the macros, every fourth from the die's first
# stays free for the SoC. A track that crosses a macro is blocked there by the
# macro's own met4, so only the tracks whose wire and spacing clear every
# macro's columns can carry the SoC's wires across the block. Each
# obstruction is the track's wire alone, over the die's height. The router
# keeps its spacing to it, which leaves the wire and its spacing on both
# sides free. The grid goes in first, as pdngen drops every strap that runs
# beside an obstruction.
set wire_half  [expr {[$layer getWidth] / 2}]
set clearance  [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]

set columns {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend columns [list [$box xMin] [$box xMax]]
    }
}

# In row ends and channels narrower than the strap pitch, pdngen adds
# straps of its own for a net that has none there, wherever it likes. Where
# the settings ask, each such strap that would touch a reserved track
# moves with its vias to the nearest place halfway between two reserved
# tracks, still over the same rails and under the same met5 straps.
if {$shift_straps_off_tracks} {
    set step_pitch [expr {$reserved_track_step * $track_pitch}]
    set moves {}
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            set boxes [$swire getWires]
            foreach box $boxes {
                if {[$box isVia] || [$box getTechLayer] ne $layer} {
                    continue
                }
                set centre [expr {([$box xMin] + [$box xMax]) / 2}]
                set half   [expr {([$box xMax] - [$box xMin]) / 2}]
                set track  [expr {$track_origin + round(double($centre - $track_origin) / $step_pitch) * $step_pitch}]
                if {abs($centre - $track) >= $half + $clearance} {
                    continue
                }
                set target [expr {$track_origin + (floor(double($centre - $track_origin) / $step_pitch) + 0.5) * $step_pitch}]
                set shift  [expr {round($target - $centre)}]
                set vias   {}
                foreach other $boxes {
                    if {[$other isVia]} {
                        lassign [$other getViaXY] via_x via_y
                        if {$via_x == $centre && $via_y >= [$box yMin] && $via_y <= [$box yMax]} {
                            lappend vias $other
                        }
                    }
                }
                lappend moves [list $net_name $swire $box $vias $shift]
            }
        }
    }
    foreach move $moves {
        lassign $move net_name swire box vias shift
        foreach via_box $vias {
            lassign [$via_box getViaXY] via_x via_y
            set via [$via_box getTechVia]
            if {$via eq "NULL"} {
                set via [$via_box getBlockVia]
            }
            odb::dbSBox_create $swire $via [expr {$via_x + $shift}] $via_y [$via_box getWireShapeType]
            odb::dbSBox_destroy $via_box
        }
        puts [format "strap moved off a reserved track: %s at x %.2f, y %.2f to %.2f, %d vias, by %.2f um" $net_name \
            [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {[$box yMin] / double($dbu)}] \
            [expr {[$box yMax] / double($dbu)}] [llength $vias] [expr {$shift / double($dbu)}]]
        odb::dbSBox_create $swire $layer [expr {[$box xMin] + $shift}] [$box yMin] [expr {[$box xMax] + $shift}] [$box yMax] \
            [$box getWireShapeType]
        odb::dbSBox_destroy $box
    }
    check_supplies $block
}

set reserved 0
for {set track 0} {$track < $track_count} {incr track $reserved_track_step} {
    set x     [expr {$track_origin + $track * $track_pitch}]
    set clear 1
    foreach column $columns {
        lassign $column cx0 cx1
        if {$x + $clearance > $cx0 && $x - $clearance < $cx1} {
            set clear 0
            break
        }
    }
    if {!$clear} {
        continue
    }
    odb::dbObstruction_create $block $layer [expr {$x - $wire_half}] [$die yMin] [expr {$x + $wire_half}] [$die yMax]
    incr reserved
}

save_stage 4_grid
report_stage [format "%d reserved met4 tracks clear of the macros, met4 straps every %.2f um from offset %.2f um" \
    $reserved $strap_pitch $strap_offset]
