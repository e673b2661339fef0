# =============================================================================
# path_groups.tcl    Setup slack by path group, worst paths, hold
# =============================================================================

set mode   $::env(MODE)
set report $::env(PATH_REPORT)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)
read_liberty $::env(CELL_LIB)
read_liberty $::env(SRAM_LIB)

# A routed block with its parasitics and propagated clocks, or a netlist
# with ideal clocks and no wires
set routed [info exists ::env(SPEF)]
if {[info exists ::env(LAYOUT_DB)]} {
    read_db $::env(LAYOUT_DB)
} else {
    read_verilog $::env(NETLIST)
    link_design $::env(TOP)
}
# Port delays count from the mean clock arrival, which needs the wires
if {$routed} {
    read_spef $::env(SPEF)
    set ::clock_tree_built 1
}
read_sdc constraints/$mode.sdc

# =============================================================================
# Groups
# =============================================================================

set sram_master  sky130_sram_2kbyte_1rw1r_32x512_8
set merge_node   {gen_node\[[0-9]+\]\.gen_merge\.u_node\.}
set port_groups {
    {s_eng*_tready}                      {engine ready output}
    {s_eng*}                             {engine stream inputs}
    {m_pkt_tready}                       {packet ready input}
    {m_pkt_*}                            {packet stream outputs}
    {s_axil_*}                           {register file ports}
    {irq}                                {register file ports}
    {frame_sync}                         {frame sync input}
    {scan_*}                             {scan ports}
    {*rst_n}                             {reset inputs}
}

proc port_group {name} {
    foreach {pattern group} $::port_groups {
        if {[string match $pattern $name]} {
            return $group
        }
    }
    return "other ports"
}

proc is_port {pin} {
    return [get_property $pin is_port]
}

proc instance_of {pin} {
    return [get_property [get_property $pin instance] full_name]
}

proc master_of {pin} {
    return [get_property [get_property $pin instance] ref_name]
}

proc clock_name {clock} {
    if {![llength $clock]} {
        return "unclocked"
    }
    return [get_property $clock full_name]
}

# The group of a path from its end points and clocks
proc classify {path} {
    set start [get_property $path startpoint]
    set end   [get_property $path endpoint]
    set from  [clock_name [get_property $path startpoint_clock]]
    set to    [clock_name [get_property $path endpoint_clock]]
    if {[is_port $start]} {
        return [port_group [get_full_name $start]]
    }
    if {[is_port $end]} {
        return [port_group [get_full_name $end]]
    }
    if {$from ne $to} {
        return "$from to $to"
    }
    if {$from ne "clk"} {
        return "inside $from"
    }
    if {[master_of $start] eq $::sram_master} {
        return "clk: SRAM read data"
    }
    if {[master_of $end] eq $::sram_master} {
        return "clk: SRAM inputs"
    }
    if {[string match "*dlclkp*" [master_of $end]]} {
        return "clk: clock gate enables"
    }
    if {[regexp $::merge_node [instance_of $start]] && [regexp $::merge_node [instance_of $end]]} {
        return "clk: merge nodes"
    }
    return "clk: register to register"
}

# =============================================================================
# Slack by group
# =============================================================================

proc group_table {out delay} {
    set paths [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1]
    set ranked [lsort -real -index 0 [lmap path $paths {list [get_property $path slack] $path}]]
    set paths  [lmap item $ranked {lindex $item 1}]
    if {![llength $paths]} {
        error "no $delay paths found"
    }
    set groups  {}
    set failing 0
    foreach path $paths {
        set group [classify $path]
        set slack [get_property $path slack]
        if {![dict exists $groups $group]} {
            dict set groups $group [list $slack 0.0 0 0]
        }
        lassign [dict get $groups $group] worst total count_failing count
        set worst [expr {min($worst, $slack)}]
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr count_failing
            incr failing
        }
        incr count
        dict set groups $group [list $worst $total $count_failing $count]
    }
    puts $out [format "%-30s %10s %10s %8s %9s" "Group" "WNS (ns)" "TNS (ns)" "Failing" "Endpoints"]
    set ordered [lsort -real -index 1 [lmap {group figures} $groups {list $group [lindex $figures 0]}]]
    foreach item $ordered {
        set group [lindex $item 0]
        lassign [dict get $groups $group] worst total count_failing count
        puts $out [format "%-30s %10.3f %10.3f %8d %9d" $group $worst $total $count_failing $count]
    }
    puts $out [format "%-30s %10.3f %10.3f %8d %9d" "all" [sta::worst_slack -$delay] \
        [sta::total_negative_slack -$delay] $failing [llength $paths]]
    return $paths
}

set out    [open $report w]
set corner [string map {sky130_fd_sc_hd__ "" .lib ""} [file tail $::env(CELL_LIB)]]
set state  [expr {$routed ? "routed, propagated clocks" : "netlist, ideal clocks, no wires"}]

puts $out "Setup by path group, mode $mode, $corner, $state"
puts $out ""
set paths [group_table $out max]
puts $out ""
puts $out "Hold by path group, mode $mode, $corner, $state"
puts $out ""
group_table $out min

# =============================================================================
# Worst paths
# =============================================================================

# Logic depth counts the cells between the launching register or port and
# the endpoint. Wire is the delay of the nets along the path, and their
# routed length where the block is routed.
set block [expr {[info exists ::env(LAYOUT_DB)] ? [ord::get_db_block] : "NULL"}]
set units [expr {$block ne "NULL" ? [[ord::get_db_tech] getDbUnitsPerMicron] : 1}]

proc wire_length {pin} {
    if {$::block eq "NULL" || [is_port $pin]} {
        return 0.0
    }
    set net [$::block findNet [get_full_name [get_property $pin net]]]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        return 0.0
    }
    return [expr {[[$net getWire] getLength] / double($::units)}]
}

puts $out ""
puts $out "Ten worst setup paths"
set rank 0
foreach path [lrange $paths 0 9] {
    incr rank
    set cells {}
    set wire_delay  0.0
    set wire_um     0.0
    set previous    ""
    set previous_at 0.0
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set at  [get_property $point arrival]
        if {$previous ne "" && ![is_port $pin] && [get_property $pin direction] eq "input"} {
            set wire_delay [expr {$wire_delay + $at - $previous_at}]
        }
        if {![is_port $pin] && [get_property $pin direction] eq "output"} {
            lappend cells [string map {sky130_fd_sc_hd__ ""} [master_of $pin]]
            set wire_um [expr {$wire_um + [wire_length $pin]}]
        }
        set previous    $pin
        set previous_at $at
    }
    # The launching register's own arc is no logic level
    set depth [expr {[llength $cells] - ([is_port [get_property $path startpoint]] ? 0 : 1)}]
    puts $out [format "%2d %8.3f ns  %s" $rank [get_property $path slack] [classify $path]]
    puts $out "   from [get_full_name [get_property $path startpoint]]"
    puts $out "   to   [get_full_name [get_property $path endpoint]]"
    puts $out [format "   depth %d, wire %.3f ns over %.0f um, cells %s" $depth $wire_delay $wire_um [join $cells " "]]
}
close $out

puts [format "PATH GROUPS %s %s setup %.3f ns, hold %.3f ns, report %s" $mode $corner \
    [sta::worst_slack -max] [sta::worst_slack -min] $report]
