# =============================================================================
# clock_power.tcl    Clock network power by part on the workload
# =============================================================================

source flow/settings.tcl
source flow/common.tcl

read_views
read_db $::env(POWER_ODB)
set ::clock_tree_built 1
read_constraints constraints/func.sdc
read_spef $::env(POWER_SPEF)
set scene [sta::cmd_scene]

# Every pin as the sign-off's simulation of the workload found it
read_activity $::env(POWER_ACTIVITY)

proc plain_name {object} {
    string map {\\ {}} [get_full_name $object]
}

proc unit_of {name} {
    if {[string match spare_* $name]} {
        return spares
    }
    foreach part [split $name .] {
        if {[string match u_* $part]} {
            return [regsub {\[.*} $part {}]
        }
    }
    return [regsub {\[.*} [lindex [split $name .] 0] {}]
}

proc density {pin} {
    lindex [get_property $pin activity] 0
}

# The timer rounds a pin's duty to three places, so a gate's enable is read
# from the activity file's own figures, transitions a second and duty
proc workload_activity {pin} {
    set key [string map {/ .} [plain_name $pin]]
    if {![info exists ::so::activity($key)]} {
        error "the activity file gives no figure for [plain_name $pin]"
    }
    return $::so::activity($key)
}

# =============================================================================
# Clock group
# =============================================================================

# Every cell whose output carries a clock
set group {}
foreach pin [get_pins -hierarchical * -filter {direction == output}] {
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {[llength $clocks]} {
        dict set group [plain_name [$pin instance]] [list $pin $clocks]
    }
}

# The sign-off's own list must name the same cells
set listed {}
set file [open $::env(POWER_GROUPS)]
while {[gets $file line] >= 0} {
    if {[regexp {^GROUP clock (\S+)$} $line -> name]} {
        dict set listed $name 1
    } elseif {![regexp {^(GROUP sequential \S+|CLOCK \S+ \S+ \d+|SCRIPT FINISHED)$} $line]} {
        error "unread line in $::env(POWER_GROUPS): $line"
    }
}
close $file
set differ {}
foreach name [dict keys $listed] {
    if {![dict exists $group $name]} {
        lappend differ $name
    }
}
foreach name [dict keys $group] {
    if {![dict exists $listed $name]} {
        lappend differ $name
    }
}
if {[llength $differ]} {
    error "[llength $differ] cells are in one clock group and not the other, such as [lrange $differ 0 2]"
}

proc part_of {name master clocks} {
    if {[regexp {^(clk|cfg_clk|tb_clk)_input$|^clk_trunk_} $name]} {
        return port
    } elseif {[regexp {_delay_[0-9]+$} $name]} {
        return delay
    } elseif {[regexp {__s?dlclkp_} $master]} {
        return gate
    } elseif {[regexp {_gated_leaf_[0-9]+(_drive)?$} $name]} {
        return gated
    } elseif {[regexp {_leaf_[0-9]+(_drive)?$} $name]} {
        return leaf
    } elseif {[regexp {_tap_[0-9]+_root} $name]} {
        return tap
    } elseif {$clocks eq "tb_clk"} {
        return test
    }
    return other
}

proc load_of {pin group} {
    set inst   [$pin instance]
    set name   [plain_name $inst]
    set master [get_property $inst ref_name]
    if {[dict exists $group $name]} {
        return cell
    } elseif {[string match *sram* $master]} {
        return macro
    } elseif {[regexp {__s?df} $master]} {
        return [expr {[string match spare_* $name] ? "spare" : "register"}]
    }
    return elsewhere
}

# =============================================================================
# Power of the group
# =============================================================================

proc add {dictionary args} {
    upvar $dictionary sums
    set keys  [lrange $args 0 end-1]
    set value [lindex $args end]
    if {[info exists sums] && [dict exists $sums {*}$keys]} {
        set value [expr {[dict get $sums {*}$keys] + $value}]
    }
    dict set sums {*}$keys $value
}

# Each net's switching is shared between its wire and its load pins by
# their capacitance
set sums       {}
set clock_pins {}
set sinks      {}
set open_outputs {}
dict for {name entry} $group {
    lassign $entry pin clocks
    set inst [$pin instance]
    set part [part_of $name [get_property $inst ref_name] $clocks]
    lassign [sta::instance_power $inst $scene] internal switching leakage
    set net   [$pin net]
    if {$net eq "NULL"} {
        add sums $part cells 1
        add sums $part internal $internal
        add sums $part leakage $leakage
        lappend open_outputs $name
        continue
    }
    set total [$net capacitance $scene max]
    add sums $part cells 1
    add sums $part internal $internal
    add sums $part switching $switching
    add sums $part leakage $leakage
    add sums $part capacitance $total
    set wire $total
    foreach load [get_pins -of_objects $net] {
        dict set clock_pins [plain_name $load] 1
        if {[get_property $load direction] ne "input"} {
            continue
        }
        set kind  [load_of $load $group]
        set cap   [expr {[get_property [$load liberty_port] capacitance] * 1e-12}]
        set share [expr {$total > 0 ? $switching * $cap / $total : 0.0}]
        set wire  [expr {$wire - $cap}]
        add sums $kind cells 1
        add sums $kind switching $share
        add sums $kind capacitance $cap
        if {$kind ne "cell"} {
            set sink [plain_name [$load instance]]
            dict set sinks $sink kind $kind
            add sinks $sink share $share
            add sinks $sink cap $cap
        }
    }
    add sums wire cells 1
    add sums wire switching [expr {$total > 0 ? $switching * $wire / $total : 0.0}]
    add sums wire capacitance $wire
}

# The clock ports' own nets keep their activity too
foreach port $clock_ports {
    foreach load [get_pins -of_objects [get_nets -of_objects [get_ports $port]]] {
        dict set clock_pins [plain_name $load] 1
    }
}

# =============================================================================
# Clock gates and registers
# =============================================================================

# The sinks behind a clock cell's output, through further clock cells
proc sinks_below {pin group} {
    set found {}
    foreach load [get_pins -of_objects [$pin net]] {
        if {[get_property $load direction] ne "input"} {
            continue
        }
        set name [plain_name [$load instance]]
        if {[dict exists $group $name]} {
            lappend found {*}[sinks_below [lindex [dict get $group $name] 0] $group]
        } else {
            lappend found $name
        }
    }
    return $found
}

# Each copy counts for the gate of the RTL, whose name it carries
set gates   {}
set gate_of {}
dict for {name entry} $group {
    set pin [lindex $entry 0]
    if {[get_property $pin lib_pin_name] ne "GCLK"} {
        continue
    }
    regsub {_copy_[0-9]+$} $name {} rtl_gate
    dict lappend gates $rtl_gate $name
    add gate_cells [unit_of $rtl_gate] [lindex [sta::instance_power [$pin instance] $scene] 3]
    foreach sink [sinks_below $pin $group] {
        dict set gate_of $sink $rtl_gate
    }
}

# The enable's duty and its toggles a clock cycle
set enables {}
dict for {rtl_gate copies} $gates {
    set clock [lindex [workload_activity [get_pins $rtl_gate/CLK]] 0]
    lassign [workload_activity [get_pins $rtl_gate/GATE]] enable duty
    dict set enables $rtl_gate [list $duty [expr {2.0 * $enable / $clock}]]
}

# Output toggles a cycle of each sink's own clock, and its power at the
# workload's activity
foreach sink [dict keys $sinks] {
    set inst   [get_cells $sink]
    set clock  0.0
    set output 0.0
    foreach pin [get_pins -of_objects $inst] {
        if {[dict exists $clock_pins [plain_name $pin]]} {
            set clock [expr {max($clock, [density $pin])}]
        } elseif {[get_property $pin direction] eq "output"} {
            set output [expr {max($output, [density $pin])}]
        }
    }
    set power [sta::instance_power $inst $scene]
    dict set sinks $sink toggles [expr {$clock > 0 ? 2.0 * $output / $clock : 0.0}]
    dict set sinks $sink internal [lindex $power 0]
    dict set sinks $sink power [lindex $power 3]
}

# =============================================================================
# Sinks' internal power from the clock alone
# =============================================================================

# Every pin off the clock nets stops toggling and keeps its duty. The duties
# are all read first, as each change makes the next reading propagate the
# whole design's activity again.
set still {}
foreach pin [get_pins -hierarchical *] {
    if {![dict exists $clock_pins [plain_name $pin]]} {
        lappend still $pin [lindex [get_property $pin activity] 1]
    }
}
foreach {pin duty} $still {
    set_power_activity -pins $pin -density 0 -duty $duty
}
foreach sink [dict keys $sinks] {
    dict set sinks $sink clock_internal [lindex [sta::instance_power [get_cells $sink] $scene] 0]
}

# Sums by kind and by unit. A register whose output changes in fewer than
# one cycle of a hundred is counted as idle.
set idle_limit 0.01
set sequential 0.0
dict for {sink figures} $sinks {
    dict with figures {}
    set gated [dict exists $gate_of $sink]
    set key   [expr {$kind eq "register" ? ($gated ? "gated" : "ungated") : $kind}]
    add by_kind $key count 1
    add by_kind $key cap $cap
    add by_kind $key share $share
    add by_kind $key clock $clock_internal
    add by_kind $key internal $internal
    if {$kind ne "macro"} {
        set sequential [expr {$sequential + $power}]
    }
    if {$kind ne "register"} {
        continue
    }
    set unit [unit_of $sink]
    if {$gated} {
        add gated_units $unit registers 1
        add gated_units $unit clock [expr {$clock_internal + $share}]
        add gate_registers [dict get $gate_of $sink] 1
        continue
    }
    add ungated_units $unit registers 1
    add ungated_units $unit toggles $toggles
    add ungated_units $unit clock [expr {$clock_internal + $share}]
    add ungated_units $unit idle [expr {$toggles < $idle_limit}]
    add ungated_units $unit idle_clock [expr {$toggles < $idle_limit ? $clock_internal + $share : 0.0}]
}

# =============================================================================
# Report
# =============================================================================

proc mw {watts} {
    format %.3f [expr {$watts * 1e3}]
}

proc pf {farads} {
    format %.2f [expr {$farads * 1e12}]
}

proc figure {sums args} {
    expr {[dict exists $sums {*}$args] ? [dict get $sums {*}$args] : 0}
}

# A reStructuredText table with its columns as wide as their widest entry
proc table {heads rows} {
    set widths [lmap head $heads {string length $head}]
    foreach row $rows {
        set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
    }
    set rule [join [lmap width $widths {string repeat = $width}] "  "]
    set text "$rule\n"
    foreach row [concat [list $heads] $rows] {
        append text [string trimright [join [lmap cell $row width $widths {format %-*s $width $cell}] "  "]] "\n"
        if {$row eq $heads} {
            append text "$rule\n"
        }
    }
    return "$text$rule\n"
}

set labels {
    port      "Port buffers and core clock trunk"
    tap       "Trees behind the taps"
    leaf      "Leaf inverter pairs"
    gate      "Clock gates and copies"
    gated     "Gated leaf inverter pairs"
    delay     "Balancing delay cells and buffers"
    test      "Test clock tree"
    other     "Other clock cells"
    wire      "Clock wires"
    cell      "Clock cell inputs"
    register  "Register clock pins"
    spare     "Spare flop clock pins"
    macro     "Macro clock pins"
    elsewhere "Other load pins"
}

set rows {}
set group_sum {}
foreach part {port tap leaf gate gated delay test other} {
    foreach item {cells internal switching leakage capacitance} {
        add group_sum $item [figure $sums $part $item]
    }
    set power [expr {[figure $sums $part internal] + [figure $sums $part switching] + [figure $sums $part leakage]}]
    lappend rows [list [dict get $labels $part] [figure $sums $part cells] [mw [figure $sums $part internal]] \
        [mw [figure $sums $part switching]] [mw [figure $sums $part leakage]] [mw $power] [pf [figure $sums $part capacitance]]]
}
set group_power [expr {[dict get $group_sum internal] + [dict get $group_sum switching] + [dict get $group_sum leakage]}]
lappend rows [list "Clock group" [dict get $group_sum cells] [mw [dict get $group_sum internal]] \
    [mw [dict get $group_sum switching]] [mw [dict get $group_sum leakage]] [mw $group_power] \
    [pf [dict get $group_sum capacitance]]]
set cell_table [table {Part Cells {Internal (mW)} {Switching (mW)} {Leakage (mW)} {Total (mW)} {Switched (pF)}} $rows]

set rows {}
set load_sum 0.0
foreach load {wire cell register spare macro elsewhere} {
    set load_sum [expr {$load_sum + [figure $sums $load switching]}]
    lappend rows [list [dict get $labels $load] [figure $sums $load cells] [mw [figure $sums $load switching]] \
        [pf [figure $sums $load capacitance]]]
}
lappend rows [list "Clock group's switching" "" [mw $load_sum] [pf [dict get $group_sum capacitance]]]
set load_table [table {Load {Nets or pins} {Switching (mW)} {Capacitance (pF)}} $rows]

set rows {}
foreach {key label} {gated "Registers behind clock gates" ungated "Registers on ungated leaves" spare "Spare flops" macro "SRAM macros"} {
    lappend rows [list $label [figure $by_kind $key count] [pf [figure $by_kind $key cap]] [mw [figure $by_kind $key share]] \
        [mw [figure $by_kind $key clock]] [mw [figure $by_kind $key internal]]]
}
set sink_table [table {Sinks Count {Clock pins (pF)} {Pin switching (mW)} {Internal, clock alone (mW)} {Internal, workload (mW)}} $rows]

# Gates by unit, then each gate of the RTL
set gate_units {}
dict for {rtl_gate copies} $gates {
    set unit [unit_of $rtl_gate]
    lassign [dict get $enables $rtl_gate] duty
    set count [figure $gate_registers $rtl_gate]
    add gate_units $unit gates 1
    add gate_units $unit copies [expr {[llength $copies] - 1}]
    add gate_units $unit duty [expr {$duty * $count}]
    dict lappend duties $unit $duty
}
set rows {}
set all {}
foreach unit [lsort [dict keys $gate_units]] {
    set count [figure $gated_units $unit registers]
    set clock [figure $gated_units $unit clock]
    set least [tcl::mathfunc::min {*}[dict get $duties $unit]]
    set most  [tcl::mathfunc::max {*}[dict get $duties $unit]]
    foreach {item value} [list gates [dict get $gate_units $unit gates] copies [dict get $gate_units $unit copies] \
                              registers $count duty [dict get $gate_units $unit duty] clock $clock \
                              cells [dict get $gate_cells $unit]] {
        add all $item $value
    }
    lappend rows [list $unit [dict get $gate_units $unit gates] [dict get $gate_units $unit copies] $count \
        [format %.4f [expr {[dict get $gate_units $unit duty] / max($count, 1)}]] \
        [format %.4f $least] [format %.4f $most] [mw [dict get $gate_cells $unit]] [mw $clock]]
}
set every [concat {*}[dict values $duties]]
lappend rows [list Total [dict get $all gates] [dict get $all copies] [dict get $all registers] \
    [format %.4f [expr {[dict get $all duty] / max([dict get $all registers], 1)}]] \
    [format %.4f [tcl::mathfunc::min {*}$every]] [format %.4f [tcl::mathfunc::max {*}$every]] \
    [mw [dict get $all cells]] [mw [dict get $all clock]]]
set gate_unit_table [table {Unit Gates Copies Registers {Mean duty} {Least duty} {Most duty} {Gate cells (mW)} {Registers' clock (mW)}} $rows]

set rows {}
foreach rtl_gate [lsort -dictionary [dict keys $gates]] {
    lassign [dict get $enables $rtl_gate] duty toggles
    lappend rows [list [regsub {\.u_gate$} $rtl_gate {}] [expr {[llength [dict get $gates $rtl_gate]] - 1}] \
        [figure $gate_registers $rtl_gate] [format %.5f $duty] [format %.5f $toggles]]
}
set gate_table [table {{Gate of the RTL} Copies Registers {Enable duty} {Enable toggles a cycle}} $rows]

set rows {}
foreach unit [lsort [dict keys $ungated_units]] {
    set count [dict get $ungated_units $unit registers]
    lappend rows [list $unit $count [format %.3f [expr {[dict get $ungated_units $unit toggles] / $count}]] \
        [dict get $ungated_units $unit idle] [mw [dict get $ungated_units $unit clock]] \
        [mw [dict get $ungated_units $unit idle_clock]]]
}
set all {}
foreach unit [dict keys $ungated_units] {
    foreach item {registers toggles idle clock idle_clock} {
        add all $item [dict get $ungated_units $unit $item]
    }
}
lappend rows [list Total [dict get $all registers] [format %.3f [expr {[dict get $all toggles] / [dict get $all registers]}]] \
    [dict get $all idle] [mw [dict get $all clock]] [mw [dict get $all idle_clock]]]
set ungated_table [table {Unit Registers {Q toggles a cycle} {Idle registers} {Clock power (mW)} {Of idle registers (mW)}} $rows]

set file [open $::env(POWER_REPORT) w]
puts $file "Clock network power on the workload
===================================

The clock network's power is given for the testbench's workload at
ss_100C_1v60 in the functional mode, on [file tail $::env(POWER_ODB)] with
the parasitics of [file tail $::env(POWER_SPEF)] and the activity of the
sign-off power check ([file tail $::env(POWER_ACTIVITY)]). The clock group
holds every cell whose output carries a clock. Its parts are listed below.

$cell_table
The switching of the group's nets is shared out below between each net's
wire and its load pins, in proportion to their capacitance.

$load_table
The sinks' own internal power is counted by the sign-off as sequential
or macro power, not as clock power. It is given below at the workload's
activity and with every pin off the clock nets held still, which leaves
the part that the clock alone causes. The flops' total power is
[mw $sequential] mW.

$sink_table
The clock gates of the RTL are summed by unit below. The duty is the share
of time that a gate's enable is high, weighted by the registers behind it
in the mean. The gate cells' power is that of the gates and their copies,
and the registers' clock power counts their clock pins' switching and
their internal power from the clock alone.

$gate_unit_table
Each gate of the RTL is listed below with its copies.

$gate_table
The registers on ungated leaves are listed below by unit, with their
output toggles a cycle of their own clock. A register is counted as idle
where its output changes in fewer than one cycle of
[format %.0f [expr {1.0 / $idle_limit}]]. The clock power counts the
clock pins' switching and the internal power from the clock alone.

$ungated_table"
close $file

set file [open $::env(POWER_ENABLES) w]
puts $file "# [string repeat = 77]
# [file tail $::env(POWER_ENABLES)]    Clock gate enables on the workload
# [string repeat = 77]

# Generated by flow/clock_power.tcl (make clock-power) from
# $::env(POWER_SOURCE).
# Each gate of the RTL with the share of time that its enable is high and
# the enable's toggles a clock cycle. Its copies take the same figures.
set clock_enables \{"
foreach rtl_gate [lsort -dictionary [dict keys $enables]] {
    lassign [dict get $enables $rtl_gate] duty toggles
    puts $file [format "    %-62s {%.6f %.6f}" [list $rtl_gate] $duty $toggles]
}
puts $file "\}"
close $file

puts "CELLS WITH AN OPEN OUTPUT [llength $open_outputs] [lrange $open_outputs 0 4]"
puts [format "CLOCK POWER %.4f mW (internal %s, switching %s, leakage %s) over %d cells, %d gates of the RTL" \
    [expr {$group_power * 1e3}] [mw [dict get $group_sum internal]] [mw [dict get $group_sum switching]] \
    [mw [dict get $group_sum leakage]] [dict get $group_sum cells] [dict size $gates]]
puts [format "SEQUENTIAL POWER %s mW, internal from the clock alone %s mW" [mw $sequential] \
    [mw [expr {[figure $by_kind gated clock] + [figure $by_kind ungated clock] + [figure $by_kind spare clock]}]]]
