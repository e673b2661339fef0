# =============================================================================
# 1_floorplan.tcl    Outline, rows, tracks, keep-out and scan flops
# =============================================================================

source flow/settings.tcl
source flow/common.tcl
source flow/scan.tcl

read_views
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_constraints constraints/func.sdc

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# =============================================================================
# Outline
# =============================================================================

# Cell area as it will be once every flop is a scan flop
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        continue
    }
    set twin [scan_twin $master]
    if {$twin ne ""} {
        set master $twin
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

set keepout_area [expr {$keepout_size * $keepout_size}]

foreach library [$db getLibs] {
    if {[$library findSite $site] ne "NULL"} {
        set site_object [$library findSite $site]
    }
}

# The die is frozen. The utilization that this netlist would give it, and
# the aspect, are reported for the floorplan check.
set core_x0 $die_margin
set core_y0 $die_margin
set die_x1  $die_width
set die_y1  $die_height
set core_x1 [expr {$die_x1 - $die_margin}]
set core_y1 [expr {$die_y1 - $die_margin}]

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_x1 $die_y1] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $::env(PLATFORM_DIR)/make_tracks.tcl

# The core snaps to whole rows and sites
set core        [$block getCoreArea]
set core_x1     [expr {[$core xMax] / double($dbu)}]
set core_y1     [expr {[$core yMax] / double($dbu)}]
set core_width  [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set planned     [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height - $keepout_area)}]

# =============================================================================
# Keep-out
# =============================================================================

# The square holds nothing of the block. It reaches out to the die's edges so
# that no wire passes between it and the outline either.
set keepout_x0 [expr {$core_x1 - $keepout_size}]
set keepout_y0 [expr {$core_y1 - $keepout_size}]
set keepout    [list $keepout_x0 $keepout_y0 $die_x1 $die_y1]

create_blockage -region $keepout
foreach layer [[$db getTech] getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
        create_obstruction -region $keepout -layer [$layer getName]
    }
}

# Rows that run into the square end at its west edge, so that no rail or
# tap is drawn there
set keepout_x0_dbu [expr {round($keepout_x0 * $dbu)}]
set keepout_y0_dbu [expr {round($keepout_y0 * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $keepout_y0_dbu} {
        continue
    }
    set name   [$row getName]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    set sites  [expr {($keepout_x0_dbu - [lindex $origin 0]) / [$site_object getWidth]}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site_object {*}$origin $orient HORIZONTAL $sites [$site_object getWidth]
}

# =============================================================================
# Scan flops
# =============================================================================

set swapped [swap_scan_flops $block [[$block findBTerm scan_en] getNet]]

save_stage 1_floorplan
report_stage [format "core %.1f x %.1f um, cells %.0f um2, macros %.0f um2, utilization %.1f%%, aspect %.3f, %d scan flops" \
    $core_width $core_height $cell_area $macro_area $planned [expr {$die_x1 / $die_y1}] $swapped]
