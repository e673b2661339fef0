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

# Groups of at most max points {iterm x y}, by halving along the wider side
proc split_by_place {points max} {
    if {[llength $points] <= $max} {
        return [list $points]
    }
    set xs     [lmap point $points {lindex $point 1}]
    set ys     [lmap point $points {lindex $point 2}]
    set wide   [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $points]
    set half   [expr {[llength $sorted] / 2}]
    return [concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $max] \
                   [split_by_place [lrange $sorted $half end] $max]]
}

# The filter window's gate alone drives over a thousand registers, and the
# tree below such a gate sets the latency of the whole core clock. Each gate
# is copied until no copy drives more than a few clusters, every copy with
# the gate's own clock, enable and scan enable, and each gate and copy
# stands among its own sinks.
set gate_master [[ord::get_db] findMaster $clock_gate_cell]
set gates       {}
foreach inst [$block getInsts] {
    if {[regexp {__s?dlclkp_} [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
set copies 0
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
    set groups [split_by_place $points $clock_gate_sinks]
    set first  [lindex $groups 0]
    $gate setLocation [expr {round([tcl::mathop::+ {*}[lmap point $first {lindex $point 1}]] / double([llength $first]))}] \
                      [expr {round([tcl::mathop::+ {*}[lmap point $first {lindex $point 2}]] / double([llength $first]))}]
    $gate setPlacementStatus PLACED
    set index 0
    foreach group [lrange $groups 1 end] {
        incr index
        set copy [odb::dbInst_create $block $gate_master "[$gate getName]_copy_$index"]
        foreach pin {CLK GATE SCE} {
            [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block "[$output getName]_copy_$index"]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        set xs {}
        set ys {}
        foreach point $group {
            lassign $point iterm x y
            $iterm disconnect
            $iterm connect $net
            lappend xs $x
            lappend ys $y
        }
        $copy setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                          [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        $copy setPlacementStatus PLACED
        incr copies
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
# Trees
# =============================================================================

# The tree builder grows each tree from its port and balances the branches
# behind the gates against the rest. It puts roots of its own beside the
# input buffer, and of a chain of buffers there only the last is kept, so
# that one buffer at the pin drives the trunk up the channel to the tree.
# The SRAM clock pins are sinks of the core clock's tree like its flops.
estimate_parasitics -placement
build_clock_trees {} $clock_buffers $clock_root_buffer $clock_cluster_size $clock_buffer_distance \
    $clock_max_slew $clock_max_skew
detailed_placement

proc input_loads {net} {
    lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}
}

set removed 0
foreach port $clock_ports {
    set port_net [[$block findBTerm $port] getNet]
    while {1} {
        set loads [input_loads $port_net]
        if {[llength $loads] != 1} {
            break
        }
        set first [[lindex $loads 0] getInst]
        set next  [input_loads [[$first findITerm X] getNet]]
        if {[llength $next] != 1 || [[[lindex $next 0] getMTerm] getName] ne "A"
            || [[[[lindex $next 0] getInst] getMaster] getName] ne $clock_root_buffer} {
            break
        }
        set second [[lindex $next 0] getInst]
        lassign [$first getLocation] x0 y0
        lassign [$second getLocation] x1 y1
        if {abs($x1 - $x0) + abs($y1 - $y0) > $clock_pin_reach * [$block getDbUnitsPerMicron]} {
            break
        }
        set output [[$first findITerm X] getNet]
        [lindex $next 0] disconnect
        [lindex $next 0] connect $port_net
        odb::dbInst_destroy $first
        odb::dbNet_destroy $output
        $second setPlacementStatus FIRM
        incr removed
    }
}
global_connect

# Port budgets now count from the mean arrival at the registers
set ::clock_tree_built 1
read_constraints constraints/func.sdc
estimate_parasitics -placement

# =============================================================================
# Synchronous pair
# =============================================================================

# The register clock's tree is the smaller, so its root is delayed until its
# mean arrival meets the core clock's. Delay cells take the bulk of the gap
# and clock buffers, whose steps are under twice the tolerance, the rest.
# They stand between the port and the input buffer, which goes on driving
# the tree, as a delay cell there drove the gates at 0.97 ns (run r07).
set pair_gap [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival cfg_clk slow]}]
set delays   0
while {$pair_gap > $clock_pair_tolerance} {
    if {$delays >= $clock_max_delays} {
        error "the register clock still arrives $pair_gap ns ahead of the core clock"
    }
    set cell [expr {$pair_gap > $clock_coarse_gap ? $clock_delay_cell : $clock_trim_cell}]
    set root [[$block findBTerm cfg_clk] getNet]
    insert_buffer -net [$root getName] -buffer_cell $cell -buffer_name cfg_clk_delay -net_name cfg_clk_delayed
    incr delays
    detailed_placement
    estimate_parasitics -placement
    set pair_gap [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival cfg_clk slow]}]
}
if {$pair_gap < -$clock_pair_tolerance} {
    error "the register clock arrives [expr {-$pair_gap}] ns after the core clock"
}

# =============================================================================
# Trunks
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

report_cts -out_file $report_dir/7_cts_tree.txt
report_checks -path_delay max -group_path_count 20 -format end > $report_dir/7_cts_endpoints.txt
report_checks -path_delay min -group_path_count 20 -format end > $report_dir/7_cts_hold_endpoints.txt
report_checks -path_delay max -fields {slew cap input fanout} > $report_dir/7_cts_worst_path.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/7_cts_electrical.txt

foreach port $clock_ports {
    set input [lindex [[[$block findBTerm $port] getNet] getITerms] 0]
    set trunk [[$input getInst] findITerm X]
    set loads {}
    foreach iterm [[$trunk getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    set pin_delay  [clock_arrival_at $port [$trunk getName] slow]
    set root_delay [tcl::mathfunc::max {*}[lmap iterm $loads {clock_arrival_at $port [$iterm getName] slow}]]
    set mean       [mean_clock_arrival $port slow]
    report_stage [format "%s: input buffer %s %.3f ns, trunk to %d loads %.3f ns, tree to the mean sink %.3f ns, mean %.3f ns (slow, placed wires)" \
        $port [[$input getInst] getName] $pin_delay [llength $loads] [expr {$root_delay - $pin_delay}] [expr {$mean - $root_delay}] $mean]
}
report_stage [format "%d gates with %d copies, %d roots at the pins merged, %d trunk nets on %s, %d delay cells on cfg_clk, clk and cfg_clk means %.3f and %.3f ns (slow)" \
    [llength $gates] $copies $removed [llength $trunks] $clock_trunk_layers $delays [mean_clock_arrival clk slow] [mean_clock_arrival cfg_clk slow]]
report_stage [format "worst setup slack %.3f ns, total %.1f ns, worst hold slack %.3f ns (func, slow and fast, placed wires)" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
