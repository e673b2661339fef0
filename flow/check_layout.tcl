# =============================================================================
# check_layout.tcl    Placed layout against the floorplan and scan targets
# =============================================================================

source flow/settings.tcl
source flow/common.tcl

# =============================================================================
# Targets
# =============================================================================

# The die was sized at 46% at RTL freeze and is fixed since. Release 1.6's
# final netlist fills it to 48.1% at the floorplan (run r41). Placement adds some 4%
# of cell area in buffers and spares, so the placed figure may lie 4.5% of
# the target either side, the 2 points that the check allowed at 46%.
set target_utilization  48.1
set utilization_share   0.045
set target_aspect       1.5
set aspect_margin       0.05
set target_keepout      200.0
set target_chains       {clk 14 cfg_clk 1 tb_clk 1}
set target_asynchronous {rst_n cfg_rst_n tb_rst_n}
set chain_spread        0.02
set east_ports          {m_pkt_* s_axil_* irq cfg_clk cfg_rst_n}
set west_ports          {s_eng*}
set south_ports         {clk rst_n tb_clk tb_rst_n frame_sync scan_en test_mode scan_in* scan_out*}
set south_row_orients   {R0 MY R0 MY}
set north_row_orients   {MX R180 MX R180}

# A derivative's settings name its own utilization, aspect, slot and limits
set limits_file signoff/dlf_top.limits.toml
if {[info exists check_utilization]} {
    set target_utilization $check_utilization
    set target_aspect      $check_aspect
    set limits_file        $check_limits
}

# The routing layers come from the locked limits
set channel [open $limits_file]
set limits  [read $channel]
close $channel
if {![regexp -line {^top_layer\s*=\s*"(\w+)"} $limits -> top_signal_layer]
    || ![regexp -line {^top_supply_layer\s*=\s*"(\w+)"} $limits -> top_supply_layer]} {
    error "the limits name no top routing layers"
}

set failures 0
proc judge {name passed figure} {
    global failures
    puts [format "%-4s %-26s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $figure]
    if {!$passed} {
        incr failures
    }
}

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(PLACED_DEF)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]
proc um {value} {
    return [expr {$value / double($::dbu)}]
}

# =============================================================================
# Settings
# =============================================================================

judge settings/utilization [expr {abs(100 * $utilization - $target_utilization) < 1e-6}] "[expr {100 * $utilization}]%"
judge settings/keepout     [expr {$keepout_size == $target_keepout}] "$keepout_size um"
judge settings/chains      [expr {[join $scan_chains] eq [join $target_chains]}] [join $scan_chains]
judge settings/top_layer   [expr {$max_routing_layer eq $top_signal_layer}] $max_routing_layer

# =============================================================================
# Outline and utilization
# =============================================================================

set keepout_x0 [expr {[$core xMax] - round($target_keepout * $dbu)}]
set keepout_y0 [expr {[$core yMax] - round($target_keepout * $dbu)}]
proc in_keepout {x0 y0 x1 y1} {
    global keepout_x0 keepout_y0 die
    return [expr {$x1 > $keepout_x0 && $y1 > $keepout_y0 && $x0 < [$die xMax] && $y0 < [$die yMax]}]
}

set cell_area  0.0
set macro_area 0.0
set macros     {}
set in_square  {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box    [$inst getBBox]
    if {[in_keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        lappend in_square [$inst getName]
    }
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
        lappend macros [list [um [$box xMin]] [um [$box yMin]] [um [$box yMax]] [$inst getOrient] [$inst getName] [um [$box xMax]]]
    } elseif {[$master getType] eq "CORE"} {
        set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
set usable      [expr {[um [$core dx]] * [um [$core dy]] - $target_keepout * $target_keepout}]
set utilization [expr {100 * ($cell_area + $macro_area) / $usable}]
set aspect      [expr {double([$die dx]) / [$die dy]}]
set utilization_text [format "%.1f%% (cells %.0f um2, macros %.0f um2, core less keep-out %.0f um2)" \
    $utilization $cell_area $macro_area $usable]

# The specification's utilization is the floorplan's, before taps, the tree
# and repair, so a routed layout only reports its own
if {[info exists ::env(ROUTED)]} {
    puts [format "%-4s %-26s %s" NOTE utilization "$utilization_text, routed"]
} else {
    judge utilization [expr {abs($utilization - $target_utilization) <= $utilization_share * $target_utilization}] $utilization_text
}
judge aspect [expr {abs($aspect - $target_aspect) <= $aspect_margin}] [format "%.3f (%.1f x %.1f um)" $aspect [um [$die dx]] [um [$die dy]]]

# A slot in the limits bounds the die's width and height
if {[regexp {figure\s*=\s*"die_width_um"\s*\n\s*max\s*=\s*([0-9.]+)} $limits -> slot_width]
    + [regexp {figure\s*=\s*"die_height_um"\s*\n\s*max\s*=\s*([0-9.]+)} $limits -> slot_height] == 1} {
    error "the limits bound only one side of the die"
} elseif {[info exists slot_width]} {
    judge die [expr {[um [$die dx]] <= $slot_width && [um [$die dy]] <= $slot_height}] \
        [format "%.2f x %.2f um in a slot of %.1f x %.1f um" [um [$die dx]] [um [$die dy]] $slot_width $slot_height]
}

# =============================================================================
# Keep-out
# =============================================================================

foreach row [$block getRows] {
    set box [$row getBBox]
    if {[in_keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        lappend in_square [$row getName]
    }
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[in_keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
                lappend in_square [$bterm getName]
            }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[in_keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
                lappend in_square "[$net getName] special wire"
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [wire_shapes $wire] {
            if {[in_keepout {*}[lrange $shape 2 5]]} {
                lappend in_square "[$net getName] wire"
            }
        }
    }
}
judge keepout [expr {[llength $in_square] == 0}] \
    "[llength $in_square] objects in the ${target_keepout} um square at ([um $keepout_x0], [um $keepout_y0]) [lrange [lsort -unique $in_square] 0 4]"

# =============================================================================
# Pins
# =============================================================================

set middle    [um [expr {([$core yMin] + [$core yMax]) / 2}]]
set south_row {}
set north_row {}
foreach macro [lsort -real -index 0 $macros] {
    if {[lindex $macro 2] < $middle} {
        lappend south_row $macro
    } else {
        lappend north_row $macro
    }
}
set street_y0 [tcl::mathfunc::max {*}[lmap macro $south_row {lindex $macro 2}]]
set street_y1 [tcl::mathfunc::min {*}[lmap macro $north_row {lindex $macro 1}]]

proc edge_of {box} {
    global die
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    return inside
}

set misplaced {}
set counted   0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    set wanted ""
    foreach {side patterns} [list west $west_ports east $east_ports south $south_ports] {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set wanted $side
            }
        }
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            incr counted
            set side  [edge_of $box]
            set layer [[$box getTechLayer] getName]
            set y     [um [expr {([$box yMin] + [$box yMax]) / 2}]]
            if {$side ne $wanted || [$tech findLayer $layer] eq "NULL"
                || [[$tech findLayer $layer] getRoutingLevel] > [[$tech findLayer $top_signal_layer] getRoutingLevel]
                || ($side in {west east} && ($y < $street_y0 || $y > $street_y1))} {
                lappend misplaced "$name ($side, $layer, y $y)"
            }
        }
    }
}
judge pins/sides [expr {[llength $misplaced] == 0}] "[llength $misplaced] of $counted pins off their side or the street [lrange $misplaced 0 3]"

# clk on met4, in the channel between banks 0 and 1, off the reserved tracks
set clock_pin [lindex [[$block findBTerm clk] getBPins] 0]
set clock_box [lindex [$clock_pin getBoxes] 0]
set clock_x   [um [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]]
set grid      [$block findTrackGrid [$tech findLayer $reserved_layer]]
lassign [$grid getGridPatternX 0] origin count pitch
set track     [expr {([$clock_box xMin] + [$clock_box xMax]) / 2.0 - $origin}]
set channel   [list [lindex $south_row 1 5] [lindex $south_row 2 0]]
judge pins/clk [expr {[[$clock_box getTechLayer] getName] eq $clock_pin_layer
                      && $clock_x > [lindex $channel 0] && $clock_x < [lindex $channel 1]
                      && fmod($track, $reserved_track_step * $pitch) != 0}] \
    [format "%s at x %.2f, channel %.2f to %.2f" [[$clock_box getTechLayer] getName] $clock_x {*}$channel]

# The block's supply pins are its top straps
set supply_layers {}
foreach net {VDD VSS} {
    foreach pin [[$block findBTerm $net] getBPins] {
        foreach box [$pin getBoxes] {
            dict set supply_layers [[$box getTechLayer] getName] 1
        }
    }
}
judge pins/supply [expr {[dict keys $supply_layers] eq $top_supply_layer}] [dict keys $supply_layers]

# =============================================================================
# Macros
# =============================================================================

set orients [concat [lmap macro $south_row {lindex $macro 3}] [lmap macro $north_row {lindex $macro 3}]]
judge macros/orientation [expr {$orients eq [concat $south_row_orients $north_row_orients]}] "south [lrange $orients 0 3], north [lrange $orients 4 7]"

set off_grid {}
foreach macro [concat $south_row $north_row] {
    set top   [lindex $macro 2]
    set above [expr {$top - $sram_top_offset - round(($top - $sram_top_offset) / $sram_grid_step) * $sram_grid_step}]
    if {abs($above) > 0.001} {
        lappend off_grid "[lindex $macro 4] top $top"
    }
}
judge macros/top_edges [expr {[llength $off_grid] == 0 && [llength $macros] == 8}] \
    "[llength $macros] macros, [llength $off_grid] top edges off the $sram_grid_step um grid + $sram_top_offset um"

# =============================================================================
# Scan chains
# =============================================================================

# Clock gates between a flop's clock pin and its port
proc gates_before {flop} {
    set gates {}
    set net   [[$flop findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL" && ![llength [$net getBTerms]]} {incr depth} {
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set inst [$iterm getInst]
                if {[regexp {__s?dlclkp_} [[$inst getMaster] getName]]} {
                    lappend gates [$inst getName]
                }
                foreach input {CLK A} {
                    if {[$inst findITerm $input] ne "NULL"} {
                        set next [[$inst findITerm $input] getNet]
                        break
                    }
                }
            }
        }
        set net $next
    }
    return $gates
}

proc clock_of {flop} {
    set pin [$flop findITerm CLK]
    if {$pin eq "NULL"} {
        set pin [$flop findITerm CLK_N]
    }
    set net [$pin getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set inst [$iterm getInst]
                foreach input {CLK A} {
                    if {[$inst findITerm $input] ne "NULL"} {
                        set next [[$inst findITerm $input] getNet]
                        break
                    }
                }
            }
        }
        set net $next
    }
    return ""
}

# Buffers, inverters and delay cells, which placement and repair put into
# scan and clock nets
set repeaters {__(buf|bufbuf|bufinv|clkbuf|clkinv|clkinvlp|inv|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]s)_[0-9]+$}

# Pins and ports that a net reaches through repeaters
proc reached {net} {
    set pins  {}
    set ports {}
    set front [list $net]
    while {[llength $front]} {
        set net   [lindex $front 0]
        set front [lrange $front 1 end]
        foreach bterm [$net getBTerms] {
            lappend ports [$bterm getName]
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal]} {
                continue
            }
            if {[[$iterm getMTerm] getName] eq "A" && [regexp $::repeaters [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend front [$output getNet]
                    }
                }
            } else {
                lappend pins $iterm
            }
        }
    }
    return [list $pins $ports]
}

# What drives a net behind repeaters: {port BTERM}, {pin ITERM} or nothing
proc source_of {net} {
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return [list port [lindex [$net getBTerms] 0]]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return {}
        }
        if {![regexp $::repeaters [[[$driver getInst] getMaster] getName]]} {
            return [list pin $driver]
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return {}
}

proc is_flop {inst} {
    return [regexp {__se?df} [[$inst getMaster] getName]]
}

# Spare flops are scan cells kept off the chains, and are told apart by
# their names
set scan_flops  0
set spare_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {__se?df} $name] && [string match "${spare_prefix}_*" [$inst getName]]} {
        incr spare_flops
    } elseif {[regexp {__se?df} $name]} {
        incr scan_flops
    } elseif {[regexp {__e?df} $name]} {
        lappend plain_flops [$inst getName]
    }
}
judge scan/flops [expr {[llength $plain_flops] == 0}] \
    "$scan_flops scan flops and $spare_flops spares, [llength $plain_flops] others [lrange $plain_flops 0 2]"

set index    0
set stitched 0
set lengths  {}
foreach {clock count} $target_chains {
    for {set part 0} {$part < $count} {incr part} {
        set port_in  [$block findBTerm "scan_in\[$index\]"]
        set length   0
        set domains  {}
        set last     ""
        set net      [expr {$port_in eq "NULL" ? "NULL" : [$port_in getNet]}]
        set reaches  0
        while {$net ne "NULL" && $length <= $scan_flops} {
            lassign [reached $net] pins ports
            set reaches [expr {"scan_out\[$index\]" in $ports}]
            set next    {}
            foreach pin $pins {
                if {[[$pin getMTerm] getName] eq "SCD" && [is_flop [$pin getInst]]} {
                    lappend next [$pin getInst]
                }
            }
            if {[llength $next] != 1} {
                break
            }
            set last [lindex $next 0]
            incr length
            dict set domains [clock_of $last] 1
            set net [[$last findITerm Q] getNet]
        }

        # The last flop is no first stage of a synchronizer, whose data comes
        # from an asynchronous input, a tie or another clock and which feeds
        # one flop alone
        set sync_end 0
        if {$last ne ""} {
            set functional {}
            foreach pin [lindex [reached [[$last findITerm Q] getNet]] 0] {
                if {[[$pin getMTerm] getName] ne "SCD"} {
                    lappend functional $pin
                }
            }
            set source [source_of [[$last findITerm D] getNet]]
            if {[llength $functional] == 1 && [[[lindex $functional 0] getMTerm] getName] eq "D"
                && [is_flop [[lindex $functional 0] getInst]] && [llength $source]} {
                lassign $source kind object
                if {$kind eq "port"} {
                    set foreign [expr {[$object getName] in $target_asynchronous}]
                } else {
                    set driver  [$object getInst]
                    set foreign [expr {[regexp {__conb_} [[$driver getMaster] getName]]
                                       || [is_flop $driver] && [clock_of $driver] ne $clock}]
                }
                set sync_end $foreign
            }
        }
        judge scan/chain_$index [expr {$reaches && [dict keys $domains] eq $clock && !$sync_end}] \
            "$length flops on [dict keys $domains], [expr {$reaches ? "reaches" : "misses"}] scan_out\[$index\][expr {$sync_end ? ", ends on a synchronizer" : ""}]"
        dict lappend lengths $clock $length
        incr stitched $length
        incr index
    }
}
judge scan/count [expr {$index == [llength [lsearch -all -inline [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in*}]]
                        && $stitched == $scan_flops}] "$index chains, $stitched of $scan_flops flops stitched"
dict for {clock list} $lengths {
    set mean [expr {double([tcl::mathop::+ {*}$list]) / [llength $list]}]
    set wide [expr {[tcl::mathfunc::max {*}$list] - [tcl::mathfunc::min {*}$list]}]
    judge scan/balance_$clock [expr {$wide <= max(2, $chain_spread * $mean)}] "lengths [join $list /]"
}

# =============================================================================
# Spare cells
# =============================================================================

# Every spare of the placement stage's list stands with its master, each
# input on a tie cell of its own cluster at its inactive level (active-low
# pins high), each flop on its cluster's clock, and every output open
proc tied_level {iterm cluster} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        return ""
    }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            set driver [$other getInst]
            if {[string match "${cluster}_tie_*" [$driver getName]] && [[$driver getMaster] getName] eq $::tie_cell} {
                return [[$other getMTerm] getName]
            }
        }
    }
    return ""
}

set spare_faults {}
set spare_cells  0
set listed       {}
set clusters     {}

# Spares that a metal patch put to use: their inputs leave the ties and
# their outputs drive the patch
set used_spares {}
if {[info exists ::env(USED_SPARES)]} {
    set channel [open $::env(USED_SPARES)]
    foreach name [split [read -nonewline $channel] "\n"] {
        dict set used_spares $name 0
    }
    close $channel
}
if {![info exists ::env(SPARE_LIST)] || ![file readable $::env(SPARE_LIST)]} {
    lappend spare_faults "no spare list"
} else {
    set channel [open $::env(SPARE_LIST)]
    set lines   [split [read -nonewline $channel] "\n"]
    close $channel
    foreach line $lines {
        if {[regexp {^cluster (\S+) \S+ \S+ (\S+) \S+ \S+$} $line -> cluster clock]} {
            dict set clusters $cluster $clock
        } elseif {[regexp {^cell (\S+) (\S+) (\S+) (\S+)$} $line -> cluster name master function]} {
            dict set listed $name 1
            incr spare_cells
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                lappend spare_faults "$name missing"
                continue
            }
            if {[[$inst getMaster] getName] ne $master} {
                lappend spare_faults "$name is [[$inst getMaster] getName], not $master"
            }
            if {[dict exists $used_spares $name]} {
                dict set used_spares $name 1
                set connections {}
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                        continue
                    }
                    if {$net eq "NULL"} {
                        lappend spare_faults "used spare $name/[[$iterm getMTerm] getName] is open"
                        continue
                    }
                    if {[$iterm isInputSignal] && [tied_level $iterm $cluster] ne ""} {
                        lappend spare_faults "used spare $name/[[$iterm getMTerm] getName] still tied"
                    }
                    if {[$iterm isOutputSignal] && [llength [$net getITerms]] < 2} {
                        lappend spare_faults "used spare $name/[[$iterm getMTerm] getName] drives nothing"
                    }
                    lappend connections "[[$iterm getMTerm] getName]=[$net getName]"
                }
                set box [$inst getBBox]
                puts [format "NOTE spares/used %s %s at %.2f %.2f %s" $name $master \
                    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [join $connections " "]]
                continue
            }
            foreach iterm [$inst getITerms] {
                set pin [[$iterm getMTerm] getName]
                if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                    continue
                }
                if {$pin eq "CLK"} {
                    if {[clock_of $inst] ne [dict get $clusters $cluster]} {
                        lappend spare_faults "$name clocked by '[clock_of $inst]'"
                    }
                    if {[llength [gates_before $inst]]} {
                        lappend spare_faults "$name behind clock gate [lindex [gates_before $inst] 0]"
                    }
                } elseif {[$iterm isInputSignal]} {
                    set wanted [expr {[string match *_B $pin] ? "HI" : "LO"}]
                    if {[tied_level $iterm $cluster] ne $wanted} {
                        lappend spare_faults "$name/$pin not tied $wanted"
                    }
                } elseif {$function ne "tie" && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] + [llength [[$iterm getNet] getBTerms]] > 1} {
                    lappend spare_faults "$name/$pin drives a load"
                }
            }
        } elseif {$line ne ""} {
            lappend spare_faults "unread line '$line'"
        }
    }
    foreach inst [$block getInsts] {
        if {[string match "${spare_prefix}_*" [$inst getName]] && ![dict exists $listed [$inst getName]]} {
            lappend spare_faults "[$inst getName] not in the list"
        }
    }
    if {!$spare_cells} {
        lappend spare_faults "an empty list"
    }
    dict for {name found} $used_spares {
        if {!$found} {
            lappend spare_faults "used spare $name not in the list"
        }
    }
}
judge spares [expr {[llength $spare_faults] == 0}] \
    "[dict size $clusters] clusters, $spare_cells cells ([dict size $used_spares] used, the rest on their ties), $spare_flops flops, [llength $spare_faults] faults [lrange $spare_faults 0 7]"

# =============================================================================
# Routing layers
# =============================================================================

set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set high      {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    foreach shape [wire_shapes $wire] {
        if {[[$tech findLayer [lindex $shape 1]] getRoutingLevel] > $top_level} {
            lappend high [$net getName]
            break
        }
    }
}
judge routing/layers [expr {[llength $high] == 0}] "[llength $high] signal nets above $top_signal_layer [lrange $high 0 3]"

# Nothing of the block's own on a reserved met4 track, the fourth of the
# tracks whose wire and spacing clear every macro's columns
set layer     [$tech findLayer $reserved_layer]
set clearance [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
set step      [expr {$reserved_track_step * $pitch}]
set footprints {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend footprints [$inst getBBox]
    }
}
proc clear_of_macros {x} {
    foreach footprint $::footprints {
        if {$x + $::clearance > [$footprint xMin] && $x - $::clearance < [$footprint xMax]} {
            return 0
        }
    }
    return 1
}
proc on_reserved {x0 x1} {
    global origin step clearance
    set track [expr {$origin + round(double($x0 - $origin) / $step) * $step}]
    foreach near [list [expr {$track - $step}] $track [expr {$track + $step}]] {
        if {$x1 > $near - $clearance && $x0 < $near + $clearance && [clear_of_macros $near]} {
            return 1
        }
    }
    return 0
}

set blocked {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $layer && [on_reserved [$box xMin] [$box xMax]]} {
                lappend blocked "[$net getName] strap at [um [$box xMin]]"
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [wire_shapes $wire] {
            lassign $shape kind metal x0 y0 x1 y1
            if {$kind eq "wire" && $metal eq $reserved_layer && [on_reserved $x0 $x1]} {
                lappend blocked "[$net getName] wire at [um $x0]"
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[$box getTechLayer] eq $layer && [on_reserved [$box xMin] [$box xMax]]} {
                lappend blocked "[$bterm getName] pin"
            }
        }
    }
}
judge routing/reserved_tracks [expr {[llength $blocked] == 0}] "[llength $blocked] shapes on reserved $reserved_layer tracks [lrange $blocked 0 3]"

puts [expr {$failures ? "LAYOUT CHECK FAIL ($failures)" : "LAYOUT CHECK PASS"}]
exit [expr {$failures ? 1 : 0}]
