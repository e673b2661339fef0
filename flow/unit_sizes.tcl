# =============================================================================
# unit_sizes.tcl    Cells, registers and area by unit of a netlist
# =============================================================================

source flow/settings.tcl

set netlist $::env(UNIT_NETLIST)
set output  $::env(UNIT_TABLE)

read_liberty $::env(SLOW_LIB)
read_liberty $::env(SRAM_LIB)
read_verilog $netlist
link_design $::env(TOP)

# Units in data-flow order, each pattern capturing one instance's name
set units {
    {^(gen_bank\[\d+\]\.u_lane)\.}         "Ingest lanes"
    {^(gen_bank\[\d+\]\.u_write)\.}        "Bank write ports"
    {^(gen_bank\[\d+\]\.u_sram_[a-z]+)\.}  "SRAM macros"
    {^(u_forecast)\.}                      "Forecast ranking"
    {^(gen_bank\[\d+\]\.u_read)\.}         "Bank read ports"
    {^(gen_leaf\[\d+\])\.}                 "Leaves"
    {^(gen_node\[\d+\])\.}                 "Merge nodes"
    {^(u_merge_ctrl)\.}                    "Merge control"
    {^(u_dup_filter)\.}                    "Duplicate filter"
    {^(u_packetizer)\.}                    "Packetizer"
    {^(u_axil_regs)\.}                     "Register file"
    {^(u_timebase)\.}                      "Time base"
}
set rest  "Rest"
set order [concat [lmap {pattern name} $units {set name}] [list $rest]]

proc is_memory {cell} {
    return [get_property [get_lib_cells -of_objects $cell] is_memory]
}

# The timer counts the SRAM macros among the registers, so they are taken
# out
set registers {}
foreach cell [all_registers -cells -edge_triggered] {
    if {![is_memory $cell]} {
        dict set registers [get_full_name $cell] 1
    }
}

# The SRAM wrapper holds the macro alone, so the logic in front of a
# macro's pins counts with the port that drives them
set macro_pins {
    {^(csb0|web0|wmask0|addr0|din0)}  "Bank write ports"
    {^(csb1|addr1)}                    "Bank read ports"
}

# =============================================================================
# Units of the named cells
# =============================================================================

# Registers, macros and instantiated cells keep their hierarchy in their
# names. Synthesis leaves combinational cells unnamed.
set unit_of   {}
set unnamed   {}
set areas     {}
set instances {}
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set ref  [get_property $cell ref_name]
    if {![dict exists $areas $ref]} {
        set lib_cell [get_lib_cells -quiet */$ref]
        if {![llength $lib_cell]} {
            error "$ref of $name has no Liberty"
        }
        dict set areas $ref [get_property [lindex $lib_cell 0] area]
    }
    set found ""
    foreach {pattern unit} $units {
        if {[regexp $pattern $name -> instance]} {
            set found $unit
            dict set instances $unit $instance 1
            break
        }
    }
    if {$found ne ""} {
        dict set unit_of $name $found
    } elseif {[regexp {^_\d+_$} $name]} {
        lappend unnamed $name
    } else {
        dict set unit_of $name $rest
    }
}

# =============================================================================
# Units of the unnamed cells
# =============================================================================

# An unnamed cell joins the unit that most of its loads belong to, so the
# logic in front of a unit's registers counts with them. Cells are taken
# from the registers backwards, each once all of its loads are known; a
# cell that drives only ports, or nothing, stays with the rest.
set loads {}
set waiting {}
foreach name $unnamed {
    set cell  [get_cells $name]
    set sinks {}
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "NULL" || ![llength $net]} {
            continue
        }
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set sink [get_cells -of_objects $load]
            if {![is_memory $sink]} {
                lappend sinks [get_full_name $sink]
                continue
            }
            foreach {pattern unit} $macro_pins {
                if {[regexp $pattern [get_name $load]]} {
                    lappend sinks "port: $unit"
                }
            }
        }
    }
    dict set loads $name $sinks
    dict set waiting $name [llength [lsearch -all -inline -not -exact \
        [lmap sink $sinks {expr {[string match "port: *" $sink] || [dict exists $unit_of $sink]}}] 1]]
}

set ready {}
dict for {name count} $waiting {
    if {!$count} {
        lappend ready $name
    }
}
set drivers {}
dict for {name sinks} $loads {
    foreach sink [lsort -unique $sinks] {
        if {[dict exists $waiting $sink]} {
            dict lappend drivers $sink $name
        }
    }
}
while {[llength $ready]} {
    set name  [lindex $ready end]
    set ready [lrange $ready 0 end-1]
    set votes {}
    foreach sink [dict get $loads $name] {
        if {[regexp {^port: (.*)$} $sink -> unit]} {
            dict incr votes $unit
        } else {
            dict incr votes [dict get $unit_of $sink]
        }
    }
    set best $rest
    set most 0
    foreach unit $order {
        if {[dict exists $votes $unit] && [dict get $votes $unit] > $most} {
            set best $unit
            set most [dict get $votes $unit]
        }
    }
    dict set unit_of $name $best
    if {![dict exists $drivers $name]} {
        continue
    }
    foreach driver [dict get $drivers $name] {
        set left [expr {[dict get $waiting $driver] - [llength [lsearch -all -exact [dict get $loads $driver] $name]]}]
        dict set waiting $driver $left
        if {!$left} {
            lappend ready $driver
        }
    }
}
set open {}
foreach name $unnamed {
    if {![dict exists $unit_of $name]} {
        lappend open $name
    }
}
if {[llength $open]} {
    error "[llength $open] unnamed cells lie on a loop: [lrange $open 0 4]"
}

# =============================================================================
# Table
# =============================================================================

set totals {}
foreach unit $order {
    dict set totals $unit [list 0 0 0.0]
}
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set unit [dict get $unit_of $name]
    lassign [dict get $totals $unit] cells flops area
    dict set totals $unit [list [incr cells] [expr {$flops + [dict exists $registers $name]}] \
        [expr {$area + [dict get $areas [get_property $cell ref_name]]}]]
}

proc thousands {value} {
    return [regsub -all {\d(?=(\d{3})+$)} $value {&,}]
}

set logic_cells 0
set logic_flops 0
set logic_area  0.0
set rows {}
foreach unit $order {
    lassign [dict get $totals $unit] cells flops area
    set count [expr {[dict exists $instances $unit] ? [dict size [dict get $instances $unit]] : ""}]
    lappend rows [list $unit $count [thousands $cells] [thousands $flops] [thousands [expr {round($area)}]]]
    if {$unit ne "SRAM macros"} {
        incr logic_cells $cells
        incr logic_flops $flops
        set logic_area [expr {$logic_area + $area}]
    }
}
set shares {}
foreach row $rows {
    lassign [dict get $totals [lindex $row 0]] cells flops area
    lappend shares [expr {[lindex $row 0] eq "SRAM macros" ? "" : [format "%.1f%%" [expr {100.0 * $area / $logic_area}]]}]
}
set rows [lmap row $rows share $shares {list {*}$row $share}]
lappend rows [list "Standard cells" "" [thousands $logic_cells] [thousands $logic_flops] [thousands [expr {round($logic_area)}]] "100.0%"]

# =============================================================================
# Spare cells
# =============================================================================

# The spares are added in the layout, so they are counted in its netlist,
# by instance name and master
set spare_netlist $::env(SPARE_NETLIST)
set channel [open $spare_netlist]
set spare_cells    0
set spare_flops    0
set spare_area     0.0
set spare_clusters {}
while {[gets $channel line] >= 0} {
    if {![regexp "^\\s*(\\S+)\\s+(${spare_prefix}_\[^_\\s\]+)_\\S+\\s+\\(" $line -> master cluster]} {
        continue
    }
    set lib_cell [get_lib_cells -quiet */$master]
    if {![llength $lib_cell]} {
        error "spare master $master has no Liberty"
    }
    incr spare_cells
    incr spare_flops [regexp {__sdf} $master]
    set spare_area [expr {$spare_area + [get_property [lindex $lib_cell 0] area]}]
    dict set spare_clusters $cluster 1
}
close $channel
if {!$spare_cells} {
    error "no spare cell in $spare_netlist"
}
lappend rows [list "Spare cells" [dict size $spare_clusters] [thousands $spare_cells] [thousands $spare_flops] \
    [thousands [expr {round($spare_area)}]] [format "%.1f%%" [expr {100.0 * $spare_area / $logic_area}]]]

# =============================================================================
# Output
# =============================================================================

set header {Unit Instances Cells Registers "Area (um2)" "Share of cell area"}
set widths {}
foreach column {0 1 2 3 4 5} {
    set width 0
    foreach row [list $header {*}$rows] {
        set width [expr {max($width, [string length [lindex $row $column]])}]
    }
    lappend widths $width
}
set rule [join [lmap width $widths {string repeat = $width}] "  "]
proc row_text {row widths} {
    return [string trimright [join [lmap value $row width $widths {format "%-*s" $width $value}] "  "]]
}

set channel [open $output w]
puts $channel ".. Generated by flow/unit_sizes.tcl from $netlist and, for the"
puts $channel "   spare cells, $spare_netlist, with"
puts $channel "   [file tail $::env(SLOW_LIB)]. Do not edit."
puts $channel ""
puts $channel $rule
puts $channel [row_text $header $widths]
puts $channel $rule
foreach row $rows {
    if {[lindex $row 0] eq "Standard cells"} {
        puts $channel [join [lmap width $widths {string repeat - $width}] "  "]
    }
    puts $channel [row_text $row $widths]
}
puts $channel $rule
close $channel
puts "unit table of $netlist written to $output: $logic_cells cells, $logic_flops registers, [format %.0f $logic_area] um2 of standard cells, $spare_cells spare cells"
