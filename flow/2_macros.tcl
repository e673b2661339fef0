# =============================================================================
# 2_macros.tcl    SRAM placement in two rows around the street
# =============================================================================

source flow/settings.tcl
source flow/common.tcl

read_stage 1_floorplan

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set core_x0     [expr {[$core xMin] / double($dbu)}]
set core_y0     [expr {[$core yMin] / double($dbu)}]
set core_width  [expr {[$core dx] / double($dbu)}]
set core_y1     [expr {[$core yMax] / double($dbu)}]

# =============================================================================
# Banks
# =============================================================================

# A macro belongs to the engine whose tdata bits reach its write data, and it
# holds the low or the high half of the detection by the bits that reach it
proc engine_bits {macro} {
    set reached {}
    set visited {}
    set front {}
    foreach iterm [$macro getITerms] {
        if {[string match din0* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            lappend front [$iterm getNet]
        }
    }
    for {set depth 0} {$depth < 12 && [llength $front]} {incr depth} {
        set next {}
        foreach net $front {
            if {[dict exists $visited $net]} {
                continue
            }
            dict set visited $net 1
            foreach bterm [$net getBTerms] {
                if {[regexp {^s_eng([0-9])_tdata\[([0-9]+)\]$} [$bterm getName] -> engine bit]} {
                    lappend reached $engine $bit
                }
            }
            foreach iterm [$net getITerms] {
                set driver [$iterm getInst]
                if {![$iterm isOutputSignal] || [[$driver getMaster] isBlock]} {
                    continue
                }
                foreach input [$driver getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                        lappend next [$input getNet]
                    }
                }
            }
        }
        set front $next
    }
    return $reached
}

set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
        continue
    }
    set votes {}
    set high  0
    foreach {engine bit} [engine_bits $inst] {
        dict incr votes $engine
        incr high [expr {$bit >= 32 ? 1 : -1}]
    }
    if {![dict size $votes]} {
        error "[$inst getName] is reached by no engine's tdata"
    }
    set engine [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    dict set banks $engine [expr {$high > 0 ? "high" : "low"}] $inst
}
foreach engine {0 1 2 3} {
    if {![dict exists $banks $engine low] || ![dict exists $banks $engine high]} {
        error "bank $engine lacks a macro: $banks"
    }
}

# =============================================================================
# Rows
# =============================================================================

set master       [[ord::get_db] findMaster $sram_master]
set macro_width  [expr {[$master getWidth]  / double($dbu)}]
set macro_height [expr {[$master getHeight] / double($dbu)}]

# Each row reads low and high macro of one bank, the write channel, then the
# other bank. What the row leaves of the core goes half to each end, unless
# that end would hold rows too short for taps.
set row_length [expr {4 * $macro_width + 2 * $read_channel + $write_channel}]
set west_end   [expr {($core_width - $row_length) / 2}]
if {$west_end < $min_row_width} {
    set west_end 0.0
}
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
set row_x0     [expr {$core_x0 + round($west_end / $site_width) * $site_width}]

set columns [list \
    $row_x0 \
    [expr {$row_x0 + $macro_width + $read_channel}] \
    [expr {$row_x0 + 2 * $macro_width + $read_channel + $write_channel}] \
    [expr {$row_x0 + 3 * $macro_width + 2 * $read_channel + $write_channel}]]

# Each top edge goes a little above a multiple of the grid step, the offset
# at which rows of these SRAMs route without overflow
proc sram_bottom {top height} {
    global sram_grid_step sram_top_offset
    set step [expr {round(($top - $sram_top_offset) / $sram_grid_step)}]
    return [expr {$step * $sram_grid_step + $sram_top_offset - $height}]
}
set south_y [sram_bottom [expr {$core_y0 + $south_margin + $macro_height}] $macro_height]
set north_y [sram_bottom [expr {$core_y1 - $north_margin}] $macro_height]

# Read edges (top, with the read controls on the right side) face the street
# and each other, write edges face the margins and the channel between banks
set placements [list \
    0 low  0 $south_y R0 \
    0 high 1 $south_y MY \
    1 low  2 $south_y R0 \
    1 high 3 $south_y MY \
    2 low  0 $north_y MX \
    2 high 1 $north_y R180 \
    3 low  2 $north_y MX \
    3 high 3 $north_y R180]

foreach {bank half column y orient} $placements {
    set inst [dict get $banks $bank $half]
    set x    [lindex $columns $column]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts [format "bank %d %-4s %-40s %9.3f %9.3f %s" $bank $half [$inst getName] $x $y $orient]
}

# Every macro inside the core, on the manufacturing grid and clear of the others
set grid   [[ord::get_db_tech] getManufacturingGrid]
set placed [lmap {bank half column y orient} $placements {dict get $banks $bank $half}]
foreach inst $placed {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "[$inst getName] leaves the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        error "[$inst getName] is off the manufacturing grid"
    }
    foreach other $placed {
        set other_box [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "[$inst getName] overlaps [$other getName]"
        }
    }
}

save_stage 2_macros
report_stage [format "rows at y %.2f and %.2f, street %.1f um high, west end %.1f um" \
    $south_y $north_y [expr {$north_y - $south_y - $macro_height}] [expr {$row_x0 - $core_x0}]]
