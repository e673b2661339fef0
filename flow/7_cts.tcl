# =============================================================================
# 7_cts.tcl    Clock trees, trunk layers and timing repair
# =============================================================================

source flow/settings.tcl
source flow/common.tcl

read_stage 6_place {slow fast}

set block [ord::get_db_block]

set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
set_dont_use $dont_use_cells
set_padding

# =============================================================================
# Clock gates
# =============================================================================

# Groups of at most max points {iterm x y} within a span of reach, by
# halving along the wider side. Where a gap is given, a group whose points
# stand in two clumps at least that far apart along that side is cut at
# the widest gap instead of halved.
proc split_by_place {points max {reach 0} {gap 0}} {
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $points] <= $max && ($reach == 0 || $dx + $dy <= $reach)} {
        return [list $points]
    }
    set axis   [expr {$dx >= $dy ? 1 : 2}]
    set sorted [lsort -integer -index $axis $points]
    set half   [expr {[llength $sorted] / 2}]
    if {$gap > 0} {
        set widest 0
        for {set i 1} {$i < [llength $sorted]} {incr i} {
            set width [expr {[lindex $sorted $i $axis] - [lindex $sorted [expr {$i - 1}] $axis]}]
            if {$width > $widest} {
                set widest $width
                set cut    $i
            }
        }
        if {$widest >= $gap} {
            set half $cut
        }
    }
    return [concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $max $reach $gap] \
                   [split_by_place [lrange $sorted $half end] $max $reach $gap]]
}

proc centre_of {group} {
    list [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group]))}] \
         [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / double([llength $group]))}]
}

# The load that a driver at a group's centre would see: the input
# capacitance of its sinks and the wire of a minimum spanning tree over the
# driver and the sinks, which came within 14% of the routed length on run
# r11's leaf nets (median 0.95 of it).
proc pin_capacitance {iterm} {
    global pin_capacitances
    set key "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
    if {![info exists pin_capacitances($key)]} {
        set pins [get_lib_pins -quiet */$key]
        if {![llength $pins]} {
            error "no Liberty capacitance for $key"
        }
        set pin_capacitances($key) [get_property [lindex $pins 0] capacitance]
    }
    return $pin_capacitances($key)
}

proc spanning_length {points} {
    set count  [llength $points]
    set done   [lrepeat $count 0]
    set reach  [lreplace [lrepeat $count 1e18] 0 0 0]
    set length 0
    for {set step 0} {$step < $count} {incr step} {
        set next -1
        for {set i 0} {$i < $count} {incr i} {
            if {![lindex $done $i] && ($next < 0 || [lindex $reach $i] < [lindex $reach $next])} {
                set next $i
            }
        }
        lset done $next 1
        set length [expr {$length + [lindex $reach $next]}]
        lassign [lindex $points $next] x0 y0
        for {set i 0} {$i < $count} {incr i} {
            if {![lindex $done $i]} {
                lassign [lindex $points $i] x y
                set distance [expr {abs($x - $x0) + abs($y - $y0)}]
                if {$distance < [lindex $reach $i]} {
                    lset reach $i $distance
                }
            }
        }
    }
    return $length
}

proc driver_load {group wire_cap {driver {}}} {
    set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
    set points [list [expr {[llength $driver] ? $driver : [centre_of $group]}]]
    set load   0.0
    foreach item $group {
        lassign $item iterm x y
        lappend points [list $x $y]
        set load [expr {$load + [pin_capacitance $iterm]}]
    }
    return [expr {$load + [spanning_length $points] / double($dbu) * $wire_cap}]
}

# A group whose load from the given driver point would pass the limit is
# halved by place until each part's load from there holds
proc split_by_load {group limit wire_cap driver {gap 0}} {
    if {[llength $group] < 2 || [driver_load $group $wire_cap $driver] <= $limit} {
        return [list $group]
    }
    set result {}
    foreach half [split_by_place $group [expr {([llength $group] + 1) / 2}] 0 $gap] {
        lappend result {*}[split_by_load $half $limit $wire_cap $driver $gap]
    }
    return $result
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "[$inst getName] has no output"
}

# A leaf is driven by a pair of clock inverters at the cluster's centre.
# The output inverter's edges are even: at the typical corner and 0.14 pF,
# sky130_fd_sc_hd__clkinv_16 rises in 0.10 ns, where the plain and clock
# buffers of size 16 take 0.16 ns (Liberty tables), and a leaf of 32
# registers with some 700 um of wire loads about that much. The first
# inverter is the smallest, so that the level above sees little load, and
# it makes the pair about as slow as a gated leaf's gate and buffer. Each
# leaf's first inverter is returned, as it takes the leaf's balancing delay.
proc drive_leaves {block masters net groups prefix first_index} {
    lassign $masters first last
    set leaves {}
    foreach group $groups {
        lassign [centre_of $group] x y
        set name   ${prefix}_leaf_[expr {$first_index + [llength $leaves]}]
        set inst   [odb::dbInst_create $block $first $name]
        set drive  [odb::dbInst_create $block $last ${name}_drive]
        set inner  [odb::dbNet_create $block ${name}_inner]
        set output [odb::dbNet_create $block ${name}_out]
        $inner setSigType CLOCK
        $output setSigType CLOCK
        [$inst findITerm A] connect $net
        [output_iterm $inst] connect $inner
        [$drive findITerm A] connect $inner
        [output_iterm $drive] connect $output
        foreach item $group {
            set iterm [lindex $item 0]
            $iterm disconnect
            $iterm connect $output
        }
        $inst setLocation [expr {$x - [$first getWidth]}] [expr {$y - [$first getHeight] / 2}]
        $drive setLocation $x [expr {$y - [$last getHeight] / 2}]
        foreach cell [list $inst $drive] {
            $cell setPlacementStatus PLACED
        }
        lappend leaves $inst
    }
    return $leaves
}

# A gate whose registers fit two copies, each with up to 8 registers close
# together, drives them through those copies, as does the filter window's
# gate, whose enable is on in 82% of the workload's cycles. The others get
# gated leaves: a copy of the gate and a clock buffer beside it at the
# centre of each cluster of its registers. A gate is clocked in every
# cycle and a gated buffer only while its enable is on, so in release 1.2
# the leaf buffers' 1,131 gate copies, on 1.3% of the cycles, drew
# 2.1 mW (run r18).
proc gate_copy {block gate master index} {
    set copy [odb::dbInst_create $block $master "[$gate getName]_copy_$index"]
    foreach pin {CLK GATE SCE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[[[$gate findITerm GCLK] getNet] getName]_copy_$index"]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    return $copy
}

proc move_sinks {group net} {
    foreach point $group {
        set iterm [lindex $point 0]
        $iterm disconnect
        $iterm connect $net
    }
}

# The street lies between the macro rows
set dbu       [$block getDbUnitsPerMicron]
set core      [$block getCoreArea]
set street_y0 [$core yMin]
set street_y1 [$core yMax]
set middle    [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        if {[$box yMax] < $middle} {
            set street_y0 [expr {max($street_y0, [$box yMax])}]
        } else {
            set street_y1 [expr {min($street_y1, [$box yMin])}]
        }
    }
}

# A cluster with sinks in the street and in a macro row, or in both rows,
# is split at the street's edges, and each side gets a leaf of its own at
# its own centre. On one placement of run r20 a leaf straddled the north
# row's edge with its pair in the row, 430 um from the street registers
# that the load split left on it, and gave them 213.8 ps of clock-pin slew.
# The first builds at 100 MHz had four or five such leaves on each of
# four placements, driving write-port registers in the channels and SRAM
# clock pins from the street or street registers from a channel, and on
# the third one such a leaf gave 175.9 ps (run r26). Gated leaves are split
# the same way, as a leaf buffer's cluster with one register in the north
# margin put its pair in a write channel (run r31).
# An SRAM's clock pin on its edge facing the street lies 1.5 um outside it,
# and its leaf's pair can only stand in the street, so a pin within the
# edge margin counts as the street's
proc side_of {y} {
    global street_y0 street_y1 clock_edge_margin
    set margin [expr {round($clock_edge_margin * [[ord::get_db_block] getDbUnitsPerMicron])}]
    return [expr {$y < $street_y0 - $margin ? "south" : ($y > $street_y1 + $margin ? "north" : "street")}]
}

proc split_by_side {groups} {
    set result {}
    foreach group $groups {
        set sides {}
        foreach sink $group {
            dict lappend sides [side_of [lindex $sink 2]] $sink
        }
        lappend result {*}[dict values $sides]
    }
    return $result
}

set gate_master  [[ord::get_db] findMaster $clock_gate_cell]
set gated_masters [lmap name $clock_gated_cells {[ord::get_db] findMaster $name}]
set gates        {}
foreach inst [$block getInsts] {
    if {[regexp {__s?dlclkp_} [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
set copies       0
set gated_leaves 0
foreach gate $gates {
    $gate swapMaster $gate_master
    set output [[$gate findITerm GCLK] getNet]
    set points {}
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            set box [[$iterm getInst] getBBox]
            lappend points [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    set groups {}
    foreach group [split_by_place $points $clock_gate_sinks [expr {round($clock_gate_reach * [$block getDbUnitsPerMicron])}]] {
        lappend groups {*}[split_by_load $group $clock_gate_load $clock_gate_wire_cap [centre_of $group]]
    }

    set gated 0
    foreach pattern $clock_gated_leaf_gates {
        if {[string match $pattern [string map {\\ {}} [$gate getName]]]} {
            set gated 1
        }
    }
    if {!$gated || [llength $groups] <= $clock_gate_direct_copies} {
        set index 0
        foreach group $groups {
            if {$index == 0} {
                set cell $gate
            } else {
                set cell [gate_copy $block $gate $gate_master $index]
                move_sinks $group [[$cell findITerm GCLK] getNet]
                incr copies
            }
            lassign [centre_of $group] x y
            $cell setLocation [expr {$x - [$gate_master getWidth] / 2}] [expr {$y - [$gate_master getHeight] / 2}]
            $cell setPlacementStatus PLACED
            incr index
        }
        continue
    }

    set sinks $clock_gated_sinks
    set load  $clock_gated_load
    set reach 0
    set gap   [expr {round($clock_gated_gap * $dbu)}]
    foreach pattern $clock_wide_gated_gates {
        if {[string match $pattern [string map {\\ {}} [$gate getName]]]} {
            set sinks $clock_wide_gated_sinks
            set load  $clock_wide_gated_load
            set reach [expr {round($clock_wide_gated_reach * $dbu)}]
            set gap   0
        }
    }
    set clusters {}
    foreach group [split_by_side [split_by_place $points $sinks $reach $gap]] {
        lappend clusters {*}[split_by_load $group $load $clock_leaf_wire_cap [centre_of $group] $gap]
    }
    set index 0
    foreach cluster $clusters {
        if {$index == 0} {
            set cell $gate
        } else {
            set cell [gate_copy $block $gate $gate_master $index]
            incr copies
        }
        set input  [[$cell findITerm GCLK] getNet]
        set prefix [regsub -all {[^A-Za-z0-9_]+} "[$input getName]_gated" _]
        set first  [lindex [drive_leaves $block $gated_masters $input [list $cluster] $prefix 0] 0]
        lassign [$first getLocation] x y
        $cell setLocation [expr {$x - [$gate_master getWidth]}] $y
        $cell setPlacementStatus PLACED
        incr gated_leaves
        incr index
    }
}

global_connect
detailed_placement

# =============================================================================
# Clock input buffers
# =============================================================================

# Each clock port drives a single buffer beside its pin, so that the port's
# own wire is a few microns long
proc buffer_clock_port {block port master} {
    set bterm [$block findBTerm $port]
    set net   [$bterm getNet]
    set pin   [$bterm getBBox]
    set core  [$block getCoreArea]
    set x [expr {([$pin xMin] + [$pin xMax] - [$master getWidth]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax] - [$master getHeight]) / 2}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]

    set buffer [odb::dbInst_create $block $master ${port}_input]
    set output [odb::dbNet_create $block ${port}_buffered]
    $output setSigType CLOCK
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

set input_master [[ord::get_db] findMaster $clock_input_buffer]
set inputs {}
foreach port $clock_ports {
    lappend inputs [buffer_clock_port $block $port $input_master]
}
global_connect
detailed_placement
foreach buffer $inputs {
    $buffer setPlacementStatus FIRM
}

# =============================================================================
# Trunks
# =============================================================================

# The upper levels of the core and register clocks are laid out from the
# floorplan, so that they stay the same whatever the placer does. The core
# clock's trunk halves the street along its longer side three times, with a
# buffer at the centre of each half, and ends in eight taps. The register
# clock has one tap beside the register file.


# A net never takes its driver's name: the timer reading the parasitics
# back then left the net's wire out.
proc place_clock_cell {block master name input x y} {
    set inst [odb::dbInst_create $block $master $name]
    set net  [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [output_iterm $inst] connect $net
    $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
    $inst setPlacementStatus PLACED
    return $inst
}

# A box is cut across its wider side where the sinks' weight inside it
# halves, a gate counting as much as a leaf of registers, so that a dense
# part of the street gets taps of its own
proc halves {box} {
    global trunk_points
    lassign $box x0 y0 x1 y1
    set axis  [expr {$x1 - $x0 >= $y1 - $y0 ? 0 : 1}]
    set lower [expr {$axis ? $y0 : $x0}]
    set upper [expr {$axis ? $y1 : $x1}]
    set cut   [expr {($lower + $upper) / 2}]
    set inside {}
    set total  0.0
    foreach point $trunk_points {
        lassign $point x y weight
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            lappend inside [list [expr {$axis ? $y : $x}] $weight]
            set total [expr {$total + $weight}]
        }
    }
    set sum 0.0
    foreach point [lsort -integer -index 0 $inside] {
        set sum [expr {$sum + [lindex $point 1]}]
        if {$sum >= $total / 2} {
            set cut [lindex $point 0]
            break
        }
    }
    set span [expr {$upper - $lower}]
    set cut  [expr {min(max($cut, $lower + $span / 4), $upper - $span / 4)}]
    if {$axis} {
        return [list [list $x0 $y0 $x1 $cut] [list $x0 $cut $x1 $y1]]
    }
    return [list [list $x0 $y0 $cut $y1] [list $cut $y0 $x1 $y1]]
}

proc box_centre {box} {
    lassign $box x0 y0 x1 y1
    return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

proc input_buffer_output {block port} {
    set input [lindex [[[$block findBTerm $port] getNet] getITerms] 0]
    return [[[$input getInst] findITerm X] getNet]
}

# A cell at the centre of each box drives the cells at the centres of its
# halves, down to the taps. The first level has a cell for each half, as
# one would drive half the street's length of wire.
proc build_trunk {block port box splits master} {
    set nodes [list [list [input_buffer_output $block $port] $box]]
    if {$splits > 0} {
        set nodes {}
        foreach half [halves $box] {
            set inst [place_clock_cell $block $master ${port}_trunk_0_[llength $nodes] \
                [input_buffer_output $block $port] {*}[box_centre $box]]
            lappend nodes [list [[output_iterm $inst] getNet] $half]
        }
    }
    for {set level 1} {$level < $splits} {incr level} {
        set next {}
        foreach node $nodes {
            lassign $node net box
            set inst [place_clock_cell $block $master ${port}_trunk_${level}_[expr {[llength $next] / 2}] $net {*}[box_centre $box]]
            foreach half [halves $box] {
                lappend next [list [[output_iterm $inst] getNet] $half]
            }
        }
        set nodes $next
    }
    set taps {}
    foreach node $nodes {
        lassign $node net box
        lappend taps [list ${port}_tap_[llength $taps] {*}[box_centre $box] $net $box]
    }
    return $taps
}

# Every sink of the input buffer goes to a root at the tap of the box that
# holds it, or of the nearest box, as the boxes' cuts balanced their sinks.
# Sinks sent to the nearest tap's centre instead left one tap of run r20's
# third placement with twice the cells of the others and a level more.
proc connect_taps {block port taps master} {
    set output [input_buffer_output $block $port]
    set roots  {}
    foreach iterm [$output getITerms] {
        if {![$iterm isInputSignal] || [regexp "^${port}_trunk_" [[$iterm getInst] getName]]} {
            continue
        }
        set box  [$iterm getBBox]
        set x    [expr {([$box xMin] + [$box xMax]) / 2}]
        set y    [expr {([$box yMin] + [$box yMax]) / 2}]
        set best ""
        foreach tap $taps {
            lassign [lindex $tap 4] x0 y0 x1 y1
            set distance [expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}]
            if {$best eq "" || $distance < $nearest} {
                set best    $tap
                set nearest $distance
            }
        }
        lassign $best name tap_x tap_y net
        if {![dict exists $roots $name]} {
            dict set roots $name [place_clock_cell $block $master ${name}_root $net $tap_x $tap_y]
        }
        $iterm disconnect
        $iterm connect [[output_iterm [dict get $roots $name]] getNet]
    }
    return [dict values $roots]
}

# Inverters drive the long wires of the core clock's trunk, some 0.15 ns a
# level faster than buffers at the slow corner. The roots at the taps are
# inverters too where the trunk's levels are odd, so that the registers see
# the clock's own edge.
set trunk_master [[ord::get_db] findMaster $clock_trunk_cell]
set tap_master   [[ord::get_db] findMaster $clock_root_buffer]
set root_master  [expr {[regexp {inv} $clock_trunk_cell] && $clock_trunk_splits % 2 ? [[ord::get_db] findMaster $clock_root_inverter] : $tap_master}]
set street_box   [list [$core xMin] $street_y0 [$core xMax] $street_y1]
set pin_box      [[$block findBTerm cfg_clk] getBBox]
set reach        [expr {round($register_clock_reach * $dbu)}]
set register_box [list [expr {[$core xMax] - 2 * $reach}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2 - $reach}] \
                       [$core xMax] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2 + $reach}]]
set trunk_points {}
if {$clock_trunk_weighted} {
    foreach iterm [[input_buffer_output $block clk] getITerms] {
        if {[$iterm isInputSignal]} {
            set box [$iterm getBBox]
            lappend trunk_points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
                [expr {[clock_cell_input $iterm] ? 1.0 : 1.0 / $clock_gated_sinks}]]
        }
    }
}
set roots [concat \
    [connect_taps $block clk [build_trunk $block clk $street_box $clock_trunk_splits $trunk_master] $root_master] \
    [connect_taps $block cfg_clk [build_trunk $block cfg_clk $register_box 0 $tap_master] $tap_master]]
global_connect
detailed_placement
set trunk_cells 0
foreach inst [$block getInsts] {
    if {[regexp {^(clk|cfg_clk)_(trunk|tap)_} [$inst getName]]} {
        $inst setPlacementStatus FIRM
        incr trunk_cells
    }
}

# =============================================================================
# Trees
# =============================================================================

# Behind each tap, the sinks are grouped by place into leaf clusters, each
# driven from its centre, and the leaf drivers and the gates into groups of
# a few buffers, level by level, until the tap drives a few cells. The tree
# builder's own trees branch in two at every level and were 0.3 to 0.5 ns
# later at the slow corner.

proc drive_groups {block master net groups prefix} {
    set cells {}
    foreach group $groups {
        lassign [centre_of $group] x y
        set inst [odb::dbInst_create $block $master ${prefix}_[llength $cells]]
        set output [odb::dbNet_create $block ${prefix}_[llength $cells]_out]
        $output setSigType CLOCK
        [$inst findITerm A] connect $net
        [output_iterm $inst] connect $output
        foreach item $group {
            set iterm [lindex $item 0]
            $iterm disconnect
            $iterm connect $output
        }
        $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $inst setPlacementStatus PLACED
        lappend cells $inst
    }
    return $cells
}


# The levels are grouped over the clusters of 32 registers. A cluster whose
# load would pass the limit then keeps the first of its parts, and its
# other parts get drivers of their own beside it, on the same level net, so
# that the level's wire stays as it was. Halving the heavy clusters ahead
# of the levels regrouped every level of the taps, and drivers at the
# parts' own centres lengthened the level nets: the latest register came
# 0.10 to 0.13 ns later at placement than without the split (run r12
# trials).
# Sinks in a macro row or a margin, more than the reach from their
# cluster's centre, are parts of their own. A leaf with two write-port
# registers beside a macro's pins, 440 um from the rest at the street's
# edge, loaded its pair with 0.20 pF against an estimate under 0.15 pF and
# drove them at 166 ps at the typical corner. Leaves of their own at the
# far sinks' centre put the latest register 0.35 ns later (run r20).
proc split_far {group cluster} {
    global clock_leaf_reach street_y0 street_y1
    set reach [expr {round($clock_leaf_reach * [[ord::get_db_block] getDbUnitsPerMicron])}]
    lassign [centre_of $group] x0 y0
    set near {}
    set far  {}
    foreach sink $group {
        lassign $sink iterm x y
        if {($y < $street_y0 || $y > $street_y1) && abs($x - $x0) + abs($y - $y0) > $reach} {
            lappend far $sink
        } else {
            lappend near $sink
        }
    }
    if {![llength $far] || ![llength $near]} {
        return [list $group]
    }
    return [concat [list $near] [split_by_place $far $cluster]]
}

# Another root beside a tap's root, on the same trunk net, driving a group
# of its items
proc add_root {block root group name} {
    set extra  [odb::dbInst_create $block [$root getMaster] $name]
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$extra findITerm A] connect [[$root findITerm A] getNet]
    [output_iterm $extra] connect $output
    foreach item $group {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $output
    }
    lassign [$root getLocation] x y
    $extra setLocation $x $y
    $extra setPlacementStatus PLACED
    lappend ::extra_roots $extra
}

proc build_local_tree {block root master leaf_masters cluster load fanout top_items root_fanout} {
    global clock_leaf_wire_cap clock_levels_by_side
    set net   [[output_iterm $root] getNet]
    set sinks {}
    set items {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set box  [$iterm getBBox]
        set item [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        if {[clock_cell_input $iterm]} {
            lappend items $item
        } else {
            lappend sinks $item
        }
    }
    set prefix [$root getName]
    set groups [split_by_side [split_by_place $sinks $cluster]]
    set leaves [drive_leaves $block $leaf_masters $net $groups $prefix 0]
    set row_leaves {}
    foreach leaf $leaves group $groups {
        lassign [$leaf getLocation] x y
        set side [side_of [lindex $group 0 2]]
        if {$side eq "street"} {
            lappend items [list [$leaf findITerm A] $x $y]
        } else {
            dict lappend row_leaves $side [list [$leaf findITerm A] $x $y]
        }
    }
    for {set level 0} {[llength $items] > $top_items} {incr level} {
        set level_groups [split_by_place $items $fanout]
        if {$clock_levels_by_side} {
            set level_groups [split_by_side $level_groups]
        }
        set cells [drive_groups $block $master $net $level_groups ${prefix}_level_$level]
        set items [lmap cell $cells {
            lassign [$cell getLocation] x y
            list [$cell findITerm A] $x $y
        }]
    }
    # The root drives at most a few cells, and more roots beside it, on
    # the same trunk net, drive the rest. A root driving the eight cells of
    # its top level across the tap's region gave them 0.46 ns of slew at
    # the slow corner (run r12 trials). Up to clock_top_items cells on
    # roots of 6 let most taps drop a level, and small roots keep the load on the trunk's
    # last inverters down (run r19 trials).
    set index 0
    foreach group [lrange [split_by_place $items $root_fanout] 1 end] {
        incr index
        add_root $block $root $group ${prefix}_$index
    }
    # Each leaf in a macro row hangs on a buffer of its own beside the root,
    # on the root's net, and not on the street's levels. A leaf at a far
    # SRAM clock pin on a level of eight street leaves put them 0.3 ns
    # later, and the balance took the whole tree to 3.49 ns. Roots of their
    # own on the trunk's tap nets made the taps 0.07 ns later, and a buffer
    # for all of a row's leaves of one root drove 0.5 ns of slew into two
    # leaves 900 um apart (run r26 trials).
    lassign [$root getLocation] root_x root_y
    dict for {side group} $row_leaves {
        set cells [drive_groups $block $master $net [lmap item $group {list $item}] ${prefix}_${side}]
        foreach cell $cells {
            $cell setLocation $root_x $root_y
        }
    }

    set parts {}
    foreach leaf $leaves group $groups {
        set split {}
        foreach part [split_far $group $cluster] {
            lappend split {*}[split_by_load $part $load $clock_leaf_wire_cap [centre_of $group]]
        }
        if {[llength $split] == 1} {
            continue
        }
        foreach part [lrange $split 1 end] {
            set added [drive_leaves $block $leaf_masters [[$leaf findITerm A] getNet] [list $part] \
                $prefix [expr {[llength $leaves] + [llength $parts]}]]
            set drive [$block findInst "[[lindex $added 0] getName]_drive"]
            lassign [$leaf getLocation] x y
            [lindex $added 0] setLocation $x $y
            $drive setLocation [expr {$x + [[$leaf getMaster] getWidth]}] $y
            lappend parts {*}$added
        }
    }
    return [concat $leaves $parts]
}

set leaf_masters [lmap name $clock_leaf_cells {[ord::get_db] findMaster $name}]
set leaves {}
set ::extra_roots {}
foreach root $roots {
    lappend leaves {*}[build_local_tree $block $root $tap_master $leaf_masters $clock_cluster_size $clock_leaf_load \
        $clock_fanout $clock_top_items $clock_root_fanout]
}
lappend roots {*}$::extra_roots
global_connect
detailed_placement

# The test clock's tree is the tree builder's
estimate_parasitics -placement
build_clock_trees [list [[input_buffer_output $block tb_clk] getName]] $clock_buffers $clock_root_buffer \
    $clock_cluster_size $clock_buffer_distance $clock_max_slew $clock_max_skew
detailed_placement

# Port budgets now count from the mean arrival at the registers
set ::clock_tree_built 1
read_constraints constraints/func.sdc
estimate_parasitics -placement

# =============================================================================
# Balance
# =============================================================================

# Register and macro clock pins behind a clock net, through buffers and gates
proc clock_sinks {net} {
    set sinks {}
    set front [list $net]
    while {[llength $front]} {
        set net   [lindex $front 0]
        set front [lrange $front 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {![clock_cell_input $iterm]} {
                lappend sinks [$iterm getName]
                continue
            }
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend front [$output getNet]
                }
            }
        }
    }
    return $sinks
}

# The later of a pin's rising and falling edge, each counted from its own
# edge at the port. The buffers' falling edges are slower, and a branch of
# many buffers reached its registers up to 0.19 ns later on the falling
# edge than on the rising one.
proc latest_arrival {pins} {
    set latest {}
    foreach name $pins {
        set pin    [get_pins $name]
        set period [get_property [get_property $pin clocks] period]
        lappend latest [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall] - $period / 2.0)}]
    }
    return [tcl::mathfunc::max {*}$latest]
}

# Each cell of a level is delayed until the latest arrival behind it is
# within the tolerance of the latest at the start, first the cells of the
# lowest level, which share their delay among their leaves, and then each
# leaf buffer and gate. Delay cells take gaps wider than the coarse gap and
# clock buffers the rest. The latest sinks, not the mean, are aligned, as
# the insertion delay is the latest. Both clocks share the target, as they
# are timed as one synchronous pair.
proc clock_units {insts} {
    lmap inst $insts {
        set input [expr {[$inst findITerm A] ne "NULL" ? [$inst findITerm A] : [$inst findITerm CLK]}]
        list $inst $input [clock_sinks [[output_iterm $inst] getNet]]
    }
}

proc balance_units {units target} {
    global clock_balance_tolerance clock_coarse_gap clock_delay_cell clock_trim_cell clock_max_delays clock_trunk_layers
    set dbu   [[ord::get_db_block] getDbUnitsPerMicron]
    set cells 0
    for {set round 0} {1} {incr round} {
        set early {}
        foreach unit $units {
            set gap [expr {$target - [latest_arrival [lindex $unit 2]]}]
            if {$gap > $clock_balance_tolerance} {
                lappend early $unit $gap
            }
        }
        puts [format "balance round %d: %d of %d early of %.3f ns" $round [expr {[llength $early] / 2}] [llength $units] $target]
        if {![llength $early]} {
            return $cells
        }
        if {$round >= $clock_max_delays} {
            error "[expr {[llength $early] / 2}] clock cells still arrive early after $round rounds"
        }
        global_route -start_incremental
        foreach {unit gap} $early {
            lassign $unit inst input
            set cell [expr {$gap > $clock_coarse_gap ? $clock_delay_cell : $clock_trim_cell}]
            # The parasitics writer garbles escaped brackets in net names
            set name [regsub -all {[^A-Za-z0-9_]+} [$inst getName] _]_delay_$round
            lassign [$inst getLocation] x y
            insert_buffer -buffer_cell $cell -net [[$input getNet] getName] -load_pins [list [$input getName]] \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name $name -net_name ${name}_out
            incr cells
        }
        detailed_placement
        route_nets_on_layers $clock_trunk_layers [lmap net [clock_trunks [ord::get_db_block]] {$net getName}]
        global_route -end_incremental
        estimate_parasitics -global_routing
    }
}

# Arrivals come from global routes, with the trunks on their own layers.
# Each round routes only the nets that it changed, as a whole new global
# route moved other branches by enough to leave the rounds unsettled.
# On placed wires the trunk's inverters read 0.44 ns where the routed
# block gave 0.22 ns, and leaves balanced on them were 0.74 ns apart once
# routed (run r09 trials).
proc estimate_clock_wires {} {
    global clock_trunk_layers
    set block [ord::get_db_block]
    route_nets_on_layers $clock_trunk_layers [lmap net [clock_trunks $block] {$net getName}]
    clear_congestion $block
    global_route -allow_congestion
    estimate_parasitics -global_routing
}

estimate_clock_wires
set lowest     {}
set gate_cells {}
foreach inst [$block getInsts] {
    if {[regexp {_root_level_0_[0-9]+$} [$inst getName]]} {
        lappend lowest $inst
    } elseif {[regexp {__s?dlclkp_} [[$inst getMaster] getName]]} {
        lappend gate_cells $inst
    }
}
set units  [clock_units [concat $leaves $gate_cells]]
set arrivals [lsort -real -decreasing -index 1 [lmap unit $units {list [[lindex $unit 0] getName] [latest_arrival [lindex $unit 2]]}]]
set target   [lindex $arrivals 0 1]
puts "latest units before balancing: [lrange $arrivals 0 5]"
puts "earliest units before balancing: [lrange $arrivals end-3 end]"
foreach margin {0.05 0.10 0.20 0.30} {
    puts "units within $margin ns of the latest: [llength [lsearch -all -real -index 1 -inline -not [lmap item $arrivals {list [lindex $item 0] [expr {[lindex $item 1] >= $target - $margin ? 1.0 : 0.0}]}] 0.0]]"
}
set delays [balance_units [clock_units $lowest] $target]
incr delays [balance_units $units $target]

# =============================================================================
# Trunk layers
# =============================================================================

set trunks [clock_trunks $block]
route_nets_on_layers $clock_trunk_layers [lmap net $trunks {$net getName}]

# =============================================================================
# Repair
# =============================================================================

# Ports get a buffer of their own. The test pins are held constant in both
# modes, so their nets are repaired with the case analysis lifted, and the
# constraints are read again after.
buffer_ports -inputs -outputs
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
read_constraints constraints/func.sdc
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Shift paths run from flop to flop along the chains, which the functional
# mode leaves untimed, and the skew between leaves and gated leaves shows
# there first at the fast corner
read_constraints constraints/shift.sdc
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
read_constraints constraints/func.sdc
estimate_parasitics -placement
detailed_placement

check_placement -verbose
global_connect
check_supplies $block
check_endpoints

save_stage 7_cts

# =============================================================================
# Reports
# =============================================================================

set report_dir $::env(REPORT_DIR)

use_maximum_rc
estimate_parasitics -placement

report_cts -out_file $report_dir/7_cts_tree.txt
report_checks -path_delay max -group_path_count 20 -format end > $report_dir/7_cts_endpoints.txt
report_checks -path_delay min -group_path_count 20 -format end > $report_dir/7_cts_hold_endpoints.txt
report_checks -path_delay max -fields {slew cap input fanout} > $report_dir/7_cts_worst_path.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/7_cts_electrical.txt

# Arrival at the input buffer's output, at the taps, and behind the roots
proc arrival {pin} {
    set pin [get_pins $pin]
    return [expr {min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}

foreach port $clock_ports {
    set output [input_buffer_output $block $port]
    set input  [arrival ${port}_input/X]
    set tap_pins {}
    foreach net [$block getNets] {
        if {[regexp "^${port}_(trunk_\[0-9_\]+_out|buffered)\$" [$net getName]]} {
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && ![string match "${port}_trunk_*" [[$iterm getInst] getName]]} {
                    lappend tap_pins [$iterm getName]
                }
            }
        }
    }
    set tap_arrivals [lmap pin $tap_pins {arrival $pin}]
    set all_sinks    [clock_sinks $output]
    set sink_arrivals [lmap pin $all_sinks {arrival $pin}]
    set means {}
    foreach root $roots {
        if {[string match "${port}_tap_*" [$root getName]]} {
            lappend means [latest_arrival [clock_sinks [[output_iterm $root] getNet]]]
        }
    }
    if {![llength $means]} {
        set means [list [latest_arrival $all_sinks]]
    }
    report_stage [format "%s: input buffer %.3f ns, %d tap roots at %.3f to %.3f ns, latest behind each root %.3f to %.3f ns, sinks %.3f to %.3f ns (ss, placed wires at maximum RC, late derate)" \
        $port $input [llength $tap_pins] [tcl::mathfunc::min {*}$tap_arrivals] [tcl::mathfunc::max {*}$tap_arrivals] \
        [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] \
        [tcl::mathfunc::min {*}$sink_arrivals] [tcl::mathfunc::max {*}$sink_arrivals]]
}
report_stage [format "%d gates with %d copies and %d gated leaves, %d trunk and tap cells, %d leaf clusters, %d delay cells, %d trunk nets on %s" \
    [llength $gates] $copies $gated_leaves $trunk_cells [llength $leaves] $delays [llength $trunks] $clock_trunk_layers]
report_stage [format "worst setup slack %.3f ns, total %.1f ns, worst hold slack %.3f ns (func, ss and ff, placed wires at maximum RC)" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]

source flow/clock_estimate.tcl
report_clock_power "placed wires at maximum RC"
