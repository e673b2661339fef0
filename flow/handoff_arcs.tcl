# =============================================================================
# handoff_arcs.tcl    Timing view arcs against the routed block's timing
# =============================================================================

set top   $::env(TOP)
set label [string map {sky130_fd_sc_hd__ "" .lib ""} [file tail $::env(CELL_LIB)]]

# Ports of each interface and their clocks
set ports {
    s_eng0_tvalid     clk
    s_eng0_tdata[0]   clk
    s_eng3_tlast      clk
    s_eng0_tready     clk
    m_pkt_tready      clk
    m_pkt_tvalid      clk
    m_pkt_tdata[0]    clk
    m_pkt_tlast       clk
    s_axil_awvalid    cfg_clk
    s_axil_wdata[0]   cfg_clk
    s_axil_araddr[2]  cfg_clk
    s_axil_rdata[0]   cfg_clk
    s_axil_bvalid     cfg_clk
    irq               cfg_clk
    frame_sync        tb_clk
}

set failures 0

# Commands of the hand-off constraints that both sides share: clocks, case
# analysis and loads, and the derates for the routed block alone. Port
# delays and driving cells stay out, as the timing view was written without
# them.
set channel [open $::env(HANDOFF_SDC)]
set text    [read $channel]
close $channel
set commands {}
foreach command [split [regsub -all {\\\n\s*} $text " "] "\n"] {
    set name [lindex [split [string trim $command]] 0]
    if {$name in {create_clock set_propagated_clock set_case_analysis set_load set_timing_derate}} {
        lappend commands $name $command
    }
}
proc apply_constraints {kinds} {
    foreach {name command} $::commands {
        if {$name in $kinds} {
            uplevel #0 $command
        }
    }
    foreach {port clock} $::ports {
        set object [get_ports $port]
        if {[get_property $object direction] eq "input"} {
            set_input_delay 0 -clock $clock $object
        } else {
            set_output_delay 0 -clock $clock $object
        }
    }
}

# Setup and hold of an input as a timing view states them, from the data
# path, the capture clock's delay and the register's check, and the latest
# and earliest arrival of an output after its clock edge
proc measure {side} {
    global ports figures failures
    foreach {port clock} $ports {
        set object [get_ports $port]
        if {[get_property $object direction] eq "input"} {
            foreach {check kind} {max setup min hold} {
                set ends [find_timing_paths -from $object -path_delay $check -group_path_count 1]
                if {![llength $ends]} {
                    puts "FAIL arcs/$side $port has no $kind path"
                    incr failures
                    continue
                }
                set end     [lindex $ends 0]
                set arrival [$end data_arrival_time]
                set clock   [$end target_clk_delay]
                set margin  [$end margin]
                set value   [expr {$check eq "max" ? $arrival - $clock + $margin : $clock - $arrival + $margin}]
                dict set figures $port $kind $side [expr {$value * 1e9}]
            }
        } else {
            foreach {check kind} {max "output, late" min "output, early"} {
                set ends [find_timing_paths -to $object -path_delay $check -group_path_count 1]
                if {![llength $ends]} {
                    puts "FAIL arcs/$side $port has no $kind path"
                    incr failures
                    continue
                }
                dict set figures $port $kind $side [expr {[[lindex $ends 0] data_arrival_time] * 1e9}]
            }
        }
    }
}

# =============================================================================
# Timing view
# =============================================================================

# The view's cell stands in a wrapper with a port for each of its pins, so
# that the timer reads the view as the SoC's netlist will use it
read_liberty $::env(BLOCK_LIB)
set cell [get_lib_cells */$top]
if {![llength $cell]} {
    puts "FAIL arcs/view $::env(BLOCK_LIB) holds no cell $top"
    puts "ARC READ FAIL (1)"
    exit 1
}
set buses {}
set scalars {}
foreach pin [get_lib_pins -of_objects $cell] {
    set name [get_name $pin]
    if {[regexp {^(\S+)\[(\d+)\]$} $name -> base index]} {
        dict lappend buses $base $index
        dict set directions $base [get_property $pin direction]
    } else {
        dict set directions $name [get_property $pin direction]
        lappend scalars $name
    }
}
set declarations {}
set connections  {}
foreach name [lsort $scalars] {
    if {[dict exists $buses $name]} {
        set indices [lsort -integer [dict get $buses $name]]
        lappend declarations "  [dict get $directions $name] \[[lindex $indices end]:[lindex $indices 0]\] $name;"
    } else {
        lappend declarations "  [dict get $directions $name] $name;"
    }
    lappend connections ".$name\($name\)"
}
set channel [open $::env(WRAPPER) w]
puts $channel "module ${top}_wrapper ([join [lsort $scalars] {, }]);"
puts $channel [join $declarations "\n"]
puts $channel "  $top u_block ([join $connections {, }]);"
puts $channel "endmodule"
close $channel

read_verilog $::env(WRAPPER)
link_design ${top}_wrapper
apply_constraints {create_clock set_propagated_clock set_case_analysis set_load}
set figures {}
measure view
puts "READ $::env(BLOCK_LIB) sta read_liberty, cell $top with [llength $scalars] ports, linked in a wrapper"

# =============================================================================
# Routed block
# =============================================================================

read_liberty $::env(CELL_LIB)
read_liberty $::env(SRAM_LIB)
read_verilog $::env(HANDOFF_NETLIST)
link_design $top
read_spef $::env(SPEF)
apply_constraints {create_clock set_propagated_clock set_case_analysis set_load set_timing_derate}
measure routed

# =============================================================================
# Table
# =============================================================================

set rows {}
foreach {port clock} $ports {
    if {![dict exists $figures $port]} {
        continue
    }
    dict for {kind sides} [dict get $figures $port] {
        if {![dict exists $sides view] || ![dict exists $sides routed]} {
            continue
        }
        set view       [format %.3f [dict get $sides view]]
        set routed     [format %.3f [dict get $sides routed]]
        set difference [format %+.3f [expr {$view - $routed}]]
        lappend rows [list $port $clock $kind $view $routed [string map {-0.000 +0.000} $difference]]
        puts [format "NOTE arcs/%-18s %-8s %-14s view %7.3f ns, routed %7.3f ns, %s" $port $clock $kind $view $routed $label]
    }
}

# Table for the release record
set header  [list Port Clock Check "View (ns)" "Routed (ns)" Difference]
set widths  {}
foreach column {0 1 2 3 4 5} {
    set width [string length [lindex $header $column]]
    foreach row $rows {
        set width [expr {max($width, [string length [lindex $row $column]])}]
    }
    lappend widths $width
}
set rule [join [lmap width $widths {string repeat = $width}] "  "]
proc row_text {row widths} {
    set cells {}
    foreach value $row width $widths {
        lappend cells [format "%-*s" $width $value]
    }
    return [string trimright [join $cells "  "]]
}
set channel [open $::env(ARC_TABLE) w]
puts $channel "Timing view against routed timing at $label, functional mode:"
puts $channel ""
puts $channel $rule
puts $channel [row_text $header $widths]
puts $channel $rule
foreach row $rows {
    puts $channel [row_text $row $widths]
}
puts $channel $rule
close $channel

puts "READ $::env(HANDOFF_NETLIST) sta read_verilog, read_spef [file tail $::env(SPEF)], routed timing at $label"
puts [expr {$failures ? "ARC READ FAIL ($failures)" : "ARC READ PASS"}]
exit [expr {$failures ? 1 : 0}]
