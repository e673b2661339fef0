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
# Reserved tracks
# =============================================================================

# Every fourth met4 track from the die's first is closed outside the macros.
# Each obstruction covers the track's wire and its spacing on both sides.
set layer      [[ord::get_db_tech] findLayer $reserved_layer]
set grid       [$block findTrackGrid $layer]
lassign [$grid getGridPatternX 0] track_origin track_count track_pitch
set half_width [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]

set footprints {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend footprints [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
}

set reserved 0
for {set track 0} {$track < $track_count} {incr track $reserved_track_step} {
    set x  [expr {$track_origin + $track * $track_pitch}]
    set x0 [expr {$x - $half_width}]
    set x1 [expr {$x + $half_width}]
    set covered {}
    foreach footprint $footprints {
        lassign $footprint fx0 fx1 fy0 fy1
        if {$x1 > $fx0 && $x0 < $fx1} {
            lappend covered [list $fy0 $fy1]
        }
    }
    set y [$die yMin]
    foreach span [lsort -integer -index 0 $covered] {
        lassign $span fy0 fy1
        if {$fy0 > $y} {
            odb::dbObstruction_create $block $layer $x0 $y $x1 $fy0
        }
        set y [expr {max($y, $fy1)}]
    }
    if {$y < [$die yMax]} {
        odb::dbObstruction_create $block $layer $x0 $y $x1 [$die yMax]
    }
    incr reserved
}

# =============================================================================
# Power grid
# =============================================================================

add_global_connection -net VDD -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VSS -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# The met4 straps stand halfway between reserved tracks, and the two nets
# repeat at a multiple of the reserved step so that both keep that place
set strap_pitch  [expr {$met4_strap_tracks * $track_pitch / double($dbu)}]
set strap_centre [expr {($track_origin + $reserved_track_step * $track_pitch / 2.0) / $dbu}]
set strap_offset [expr {$strap_centre - [$core xMin] / double($dbu) - $met4_strap_width / 2}]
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

save_stage 4_grid
report_stage [format "%d reserved met4 tracks, met4 straps every %.2f um from offset %.2f um" \
    $reserved $strap_pitch $strap_offset]
