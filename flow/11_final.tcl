# =============================================================================
# 11_final.tcl    Filler cells, checks and parasitics of the routed block
# =============================================================================

source flow/settings.tcl
source flow/common.tcl
source flow/decap.tcl

set ::clock_tree_built 1
read_stage 10_eco {slow fast}

set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set core       [$block getCoreArea]
set report_dir $::env(REPORT_DIR)

# =============================================================================
# Filler cells
# =============================================================================

filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies $block
check_endpoints

set markers  [router_markers]
set antennas [check_antennas -report_file $report_dir/11_final_antennas.txt]
set faults   [wiring_faults]

# The router's patches go with the first extraction, so the database is
# written before it
save_stage 11_final
write_verilog $::env(LAYOUT_DIR)/11_final.v

# =============================================================================
# Parasitics
# =============================================================================

# One file for each RC corner of the kit: maximum for the slow corner,
# nominal for the typical and minimum for the fast
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
foreach rc {max nom min} {
    extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rc.calibre
    write_spef $::env(LAYOUT_DIR)/11_final_$rc.spef
}

# =============================================================================
# Reports
# =============================================================================

extract_for_timing $maximum_rc_rules
report_checks -path_delay max -group_path_count 20 -format end > $report_dir/11_final_endpoints.txt
report_checks -path_delay min -group_path_count 20 -format end > $report_dir/11_final_hold_endpoints.txt
report_checks -path_delay max -fields {slew cap input fanout} > $report_dir/11_final_worst_path.txt

# Cell area without fillers, decaps and taps, over the core less the keep-out
set cell_area  0.0
set macro_area 0.0
set decap_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[is_decap $master]} {
        set decap_area [expr {$decap_area + $area}]
    } elseif {[$master getName] ne $tap_cell && [lsearch -exact $fill_cells [$master getName]] < 0} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu) - $keepout_size * $keepout_size}]

report_stage [format "%d instances, cells %.0f um2, utilization %.1f%%, decap cells %.0f um2" \
    [llength [$block getInsts]] $cell_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $decap_area]
report_stage [format "%d router markers, %d antenna nets, %d wiring faults" $markers $antennas $faults]
report_stage [format "worst setup slack %.3f ns, total %.1f ns, worst hold slack %.3f ns (func, ss and ff, extracted at maximum RC)" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]

# =============================================================================
# Decap
# =============================================================================

# Capacitance by the cells' own figures and leakage by Liberty at the slow
# corner, one instance of each master standing for all of its kind
set decap_sites {}
set decap_count [dict create]
set decap_leakage [dict create]
set slow [sta::find_scene slow]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_decap $master]} {
        continue
    }
    set name [$master getName]
    set box  [$inst getBBox]
    lappend decap_sites [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
        [dict get $decap_cells $name]
    dict incr decap_count $name
    if {![dict exists $decap_leakage $name]} {
        dict set decap_leakage $name [lindex [sta::instance_power [sta::find_instance [$inst getName]] $slow] 2]
    }
}

# Load of the signal and clock nets on the extracted wires, part of which
# the cells at rest hold between the rails
set signal_load 0.0
set clock_load  0.0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set load [[sta::find_net [$net getName]] capacitance $slow max]
    if {[$net getSigType] eq "CLOCK"} {
        set clock_load [expr {$clock_load + $load}]
    } else {
        set signal_load [expr {$signal_load + $load}]
    }
}

set decap_total 0.0
set leakage     0.0
dict for {name count} $decap_count {
    set decap_total [expr {$decap_total + $count * [dict get $decap_cells $name] / 1000.0}]
    set leakage     [expr {$leakage + $count * [dict get $decap_leakage $name]}]
}

# Each dense window of the street against its share of the need by cell
# area, alone and with its eight neighbours, which the met4 and met5 straps
# join to it
set windows [street_windows $block]
set size    [expr {round($density_window * $dbu)}]
set x_base  [lindex $windows 0 0]
set y_base  [lindex $windows 0 1]
set placed  [dict create]
foreach {x y capacitance} $decap_sites {
    if {$x < $x_base || $y < $y_base} {
        continue
    }
    set key [expr {$x_base + ($x - $x_base) / $size * $size}],[expr {$y_base + ($y - $y_base) / $size * $size}]
    if {![dict exists $placed $key]} {
        dict set placed $key 0.0
    }
    dict set placed $key [expr {[dict get $placed $key] + $capacitance / 1000.0}]
}
set channel [open $report_dir/11_final_decap.txt w]
puts $channel [format "%10s %10s %8s %12s %12s %12s %12s" x y density placed_pf need_pf area_pf area_need_pf]
set dense      0
set worst      {}
set worst_area {}
foreach window $windows {
    lassign $window x0 y0 x1 y1 area
    set density [expr {$area / ($density_window * $density_window)}]
    if {$density < $decap_dense_density} {
        continue
    }
    incr dense
    set own       [expr {[dict exists $placed $x0,$y0] ? [dict get $placed $x0,$y0] : 0.0}]
    set need      [expr {$decap_need_density * $area / 1000.0}]
    set area_have 0.0
    set area_need 0.0
    foreach other $windows {
        lassign $other ox0 oy0 ox1 oy1 other_area
        if {abs($ox0 - $x0) <= $size && abs($oy0 - $y0) <= $size} {
            set area_have [expr {$area_have + ([dict exists $placed $ox0,$oy0] ? [dict get $placed $ox0,$oy0] : 0.0)}]
            set area_need [expr {$area_need + $decap_need_density * $other_area / 1000.0}]
        }
    }
    puts $channel [format "%10.1f %10.1f %8.3f %12.1f %12.1f %12.1f %12.1f" \
        [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] $density $own $need $area_have $area_need]
    if {$worst eq "" || $own / $need < [lindex $worst 0]} {
        set worst [list [expr {$own / $need}] $own $need [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}]]
    }
    if {$worst_area eq "" || $area_have / $area_need < [lindex $worst_area 0]} {
        set worst_area [list [expr {$area_have / $area_need}] $area_have $area_need]
    }
}
close $channel
if {!$dense} {
    error "no street window reaches the decap density of $decap_dense_density"
}

if {$decap_total < $decap_need} {
    error [format "decap of %.1f pF is below the block's need of %.1f pF" $decap_total $decap_need]
}
report_stage [format "decap %.1f pF in %d cells against a need of %.1f pF, leakage %.3f uW (slow corner, Liberty); net load %.1f pF signal, %.1f pF clock (slow, maximum RC)" \
    $decap_total [::tcl::mathop::+ {*}[dict values $decap_count]] $decap_need [expr {$leakage * 1e6}] \
    [expr {$signal_load * 1e12}] [expr {$clock_load * 1e12}]]
report_stage [format "%d street windows at density %.2f or more: least decap %.1f pF against %.1f pF at %.1f %.1f (%.0f%%), with neighbours %.1f against %.1f pF (%.0f%%)" \
    $dense $decap_dense_density [lindex $worst 1] [lindex $worst 2] [lindex $worst 3] [lindex $worst 4] [expr {100 * [lindex $worst 0]}] \
    [lindex $worst_area 1] [lindex $worst_area 2] [expr {100 * [lindex $worst_area 0]}]]

# =============================================================================
# Electrical limits
# =============================================================================

# The sign-off judges every pin in both modes, so a pin over a limit
# fails the stage
set over [report_electrical 11_final]
if {$over} {
    error "$over pins over a slew, capacitance or fanout limit: $report_dir/11_final_electrical.txt"
}
