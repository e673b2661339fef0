# =============================================================================
# handoff_timing.tcl    Netlist, parasitics and constraints read by the timer
# =============================================================================

source flow/settings.tcl

set mode    $::env(MODE)
set netlist $::env(HANDOFF_NETLIST)
set spef    $::env(SPEF)
set sdc     $::env(HANDOFF_SDC)
set label   [string map {sky130_fd_sc_hd__ "" .lib ""} [file tail $::env(CELL_LIB)]]

set failures 0
proc judge {item offenders what} {
    global failures
    set count [llength $offenders]
    puts [format "%-4s %-24s %s" [expr {$count ? "FAIL" : "PASS"}] $item $what]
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

# =============================================================================
# Netlist
# =============================================================================

read_liberty $::env(CELL_LIB)
read_liberty $::env(SRAM_LIB)
read_verilog $netlist
link_design $::env(TOP)

# Fill and tap cells have no Liberty and stand as empty boxes. Any other
# cell without one would leave its paths untimed.
set masters {}
foreach cell [get_cells *] {
    dict incr masters [get_property $cell ref_name]
}
set physical  0
set offenders {}
dict for {master count} $masters {
    if {[llength [get_lib_cells -quiet */$master]]} {
        continue
    }
    if {$master in $fill_cells || $master eq $tap_cell} {
        incr physical $count
    } else {
        lappend offenders "$count instances of $master have no Liberty"
    }
}
judge netlist/$label $offenders [format "%d instances of %d masters, %d of them fill and tap cells without Liberty" \
    [llength [get_cells *]] [dict size $masters] $physical]
puts "READ $netlist sta read_verilog and link_design with $label"

# =============================================================================
# Parasitics
# =============================================================================

# Every message on reading the parasitics is a fault, as a node that the
# netlist lacks leaves its net partly annotated
sta::redirect_string_begin
set code     [catch {read_spef $spef} result]
set messages [sta::redirect_string_end]
set offenders {}
if {$code} {
    lappend offenders "read_spef stopped: $result"
}
set lines [lsearch -all -inline -not [split $messages "\n"] {}]
if {[llength $lines]} {
    lappend offenders "read_spef gave [llength $lines] messages, the first: [lindex $lines 0]"
}

# A driver without parasitics is allowed only where its pin drives nothing.
# The report lists each unannotated driver, then each partly annotated one
# with its loads below it.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set section  ""
set dangling 0
set listed   {none 0 part 0}
foreach line [split $annotation "\n"] {
    if {[regexp {^Found (\d+) unannotated drivers} $line -> unannotated]} {
        set section none
    } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> partial]} {
        set section part
    } elseif {$section eq "part" && [regexp {^  (\S+)$} $line -> load]} {
        lappend offenders "  its load $load has no parasitics"
    } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> name]} {
        dict incr listed $section
        if {$section eq "part"} {
            lappend offenders "$name is partly annotated"
            continue
        }
        set pin   [get_pins -quiet $name]
        set net   [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : "NULL"}]
        set loads 0
        if {$net ne "NULL" && [llength $net]} {
            set loads [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                             + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
        }
        if {$loads} {
            lappend offenders "$name drives $loads pins without parasitics"
        } else {
            incr dangling
        }
    }
}
if {![info exists unannotated] || ![info exists partial]} {
    lappend offenders "unread annotation report: [string range $annotation 0 200]"
} elseif {[dict get $listed none] != $unannotated || [dict get $listed part] != $partial} {
    lappend offenders "$unannotated unannotated and $partial partly annotated drivers reported, [dict get $listed none] and [dict get $listed part] listed"
}
judge spef/[file tail $spef] $offenders "every driver with a load annotated, $dangling drivers without a load left out"
puts "READ $spef sta read_spef at $label"

# =============================================================================
# Constraints
# =============================================================================

# The hand-off constraints stand alone, so any message on reading them is
# a fault. The timer's own capture swallows errors, which would leave the
# file half read, so the error is caught here.
sta::redirect_string_begin
set code     [catch {read_sdc $sdc} result]
set messages [sta::redirect_string_end]
set offenders {}
if {$code} {
    lappend offenders "read_sdc stopped: $result"
}
foreach line [split $messages "\n"] {
    if {[string trim $line] ne ""} {
        lappend offenders $line
    }
}
set clocks [lmap clock [all_clocks] {format "%s %.2f ns" [get_name $clock] [get_property $clock period]}]
if {![llength $clocks]} {
    lappend offenders "no clock defined"
}
judge sdc/$mode $offenders "clocks [join $clocks {, }]"
puts "READ $sdc sta read_sdc in the $mode mode at $label"

# Unclocked and unconstrained endpoints
with_output_to_variable setup_messages {check_setup -verbose -unconstrained_endpoints -no_clock -loops}
set warnings {}
set names    {}
foreach line [split $setup_messages "\n"] {
    if {[regexp {^Warning: (.*)$} $line -> text]} {
        lappend warnings $text
    } elseif {[string trim $line] ne ""} {
        lappend names [string trim $line]
    }
}
if {[llength $warnings]} {
    set shown [lrange $names 0 2]
    if {[llength $names] > 3} {
        lappend shown "and [expr {[llength $names] - 3}] more"
    }
    puts [format "NOTE %-24s %s (%s)" checks/$mode [join $warnings " "] [join $shown {, }]]
} else {
    puts [format "NOTE %-24s no unclocked register, loop or unconstrained endpoint" checks/$mode]
}

# Worst slack
set setup_slack [worst_slack -max]
set hold_slack  [worst_slack -min]
if {![string is double -strict $setup_slack] || ![string is double -strict $hold_slack]} {
    judge slack/$mode [list "no slack: setup $setup_slack, hold $hold_slack"] "worst slack"
} else {
    puts [format "NOTE %-24s setup %+.3f ns (total %.3f ns), hold %+.3f ns, %s, %s" \
        slack/$mode $setup_slack [total_negative_slack -max] $hold_slack $mode $label]
}

# =============================================================================
# Clock pair
# =============================================================================

# cfg_clk arriving late at the pins by d takes d from the hold slack of
# paths from clk to cfg_clk and from the setup slack of paths the other
# way, and an early cfg_clk takes it from the other two. The smallest slack
# on each side is the skew that the block tolerates beyond its uncertainty.
if {$mode eq "func"} {
    set figures {}
    foreach {from to} {clk cfg_clk cfg_clk clk} {
        foreach check {max min} {
            set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $check -group_path_count 1]
            if {![llength $ends]} {
                judge pair/$from-$to [list "no $check path from $from to $to"] "clock pair"
                continue
            }
            dict set figures $from-$to-$check [expr {[[lindex $ends 0] slack] * 1e9}]
        }
    }
    if {[dict size $figures] == 4} {
        set late  [expr {min([dict get $figures clk-cfg_clk-min], [dict get $figures cfg_clk-clk-max])}]
        set early [expr {min([dict get $figures clk-cfg_clk-max], [dict get $figures cfg_clk-clk-min])}]
        puts [format "NOTE %-24s clk to cfg_clk setup %+.3f hold %+.3f, cfg_clk to clk setup %+.3f hold %+.3f ns at %s" \
            pair/slack [dict get $figures clk-cfg_clk-max] [dict get $figures clk-cfg_clk-min] \
            [dict get $figures cfg_clk-clk-max] [dict get $figures cfg_clk-clk-min] $label]
        puts [format "NOTE %-24s cfg_clk may arrive up to %.3f ns after and %.3f ns before clk at %s" pair/skew $late $early $label]
    }
}

puts [expr {$failures ? "TIMING READ FAIL ($failures)" : "TIMING READ PASS"}]
exit [expr {$failures ? 1 : 0}]
