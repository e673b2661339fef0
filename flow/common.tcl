# =============================================================================
# common.tcl    Procedures shared by the layout stages
# =============================================================================

source $::env(LAYOUT_HOOKS)

# The slow corner alone times the stages, and the fast one joins it where
# the flow repairs
proc read_views {{corners slow}} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    read_lef $::env(SRAM_LEF)
    if {$corners eq "slow"} {
        read_liberty $::env(SLOW_LIB)
        read_liberty $::env(SRAM_LIB)
    } else {
        define_corners {*}$corners
        foreach corner $corners {
            read_liberty -corner $corner $::env([string toupper $corner]_LIB)
            read_liberty -corner $corner $::env(SRAM_LIB)
        }
    }
}

# The stages' reports judge setup on the wires at the kit's maximum RC, as
# sign-off does at the slow corner: extracted with its rules once routed,
# and estimated before that with the layer RC scaled to it
set maximum_rc_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre

proc use_maximum_rc {} {
    source flow/wire_rc_max.tcl
}

proc read_stage {stage {corners slow}} {
    read_views $corners
    read_db $::env(LAYOUT_DIR)/$stage.odb
    read_constraints constraints/func.sdc
    source $::env(PLATFORM_DIR)/setRC.tcl
}

# So does an endpoint that no constraint reaches. The timer lists endpoints
# that only a set_max_delay bounds as well, so a path to each is looked for.
# Once port delays count from a reference pin it also lists the address and
# data inputs that drive nothing, which hold no path and are passed over.
proc check_endpoints {} {
    tee -quiet -variable messages {check_setup -verbose -unconstrained_endpoints}
    set block [ord::get_db_block]
    set open  {}
    foreach line [split $messages "\n"] {
        if {![regexp {^\s+(\S+)$} $line -> name]} {
            continue
        }
        set endpoint [get_pins -quiet $name]
        if {![llength $endpoint]} {
            set endpoint [get_ports -quiet $name]
            set bterm    [$block findBTerm $name]
            if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT"
                && ([$bterm getNet] eq "NULL" || ![llength [[$bterm getNet] getITerms]])} {
                continue
            }
        }
        if {![llength $endpoint] || ![llength [find_timing_paths -to $endpoint -path_delay max]]} {
            lappend open $name
        }
    }
    if {[llength $open]} {
        error "[llength $open] endpoints are unconstrained: [lrange $open 0 4]"
    }
}

# Slew, capacitance and fanout against their limits, into
# REPORT_DIR/STAGE_electrical.txt. Each mode's constraints hold scan_en and
# test_mode constant, and the timer gives a net that a constant drives no
# slew, so under either mode's constraints the nets of the scan enable's
# tree are never judged. The tester switches both pins between shift and
# capture, so the report is read with them free, which judges every net
# and every arc of both modes. Returns the pins over a limit and leaves
# the functional constraints in force.
proc report_electrical {stage} {
    unset_case_analysis [get_ports {scan_en test_mode}]
    report_check_types -max_slew -max_capacitance -max_fanout -violators \
        > $::env(REPORT_DIR)/${stage}_electrical.txt
    set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
                     + [sta::max_fanout_violation_count]}]
    read_constraints constraints/func.sdc
    report_stage [format "%d pins over a slew, capacitance or fanout limit (scan_en and test_mode free)" $count]
    return $count
}

# And a supply pin or grid shape that is cut off
proc check_supplies {block} {
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                incr open
            }
        }
    }
    if {$open} {
        error "$open supply pins are on no net"
    }
    foreach net {VDD VSS} {
        if {![check_power_grid -net $net]} {
            error "the $net grid is not in one piece"
        }
    }
}

# Congested gcell edges, as the markers that global routing leaves in the
# database. A route without congestion leaves none, but guides on its nets.
proc clear_congestion {block} {
    foreach category [$block getMarkerCategories] {
        if {[$category getName] eq "Global route"} {
            odb::dbMarkerCategory_destroy $category
        }
    }
}

proc congested_edges {block} {
    foreach category [$block getMarkerCategories] {
        if {[$category getName] eq "Global route"} {
            return [$category getMarkerCount]
        }
    }
    foreach net [$block getNets] {
        if {[llength [$net getGuides]]} {
            return 0
        }
    }
    error "global routing left neither guides nor congestion markers"
}

# Where global routing leaves edges over their capacity, the movable cells
# within a gcell of each edge get a free site on either side and are
# legalized again, and the block is routed again, for a few rounds. The
# repair's hold buffers land in the densest windows of the street, and in
# a run r12 trial one edge there came out one track over on a placement
# that was clean before repair. Where no movable cell lies that near, as
# beside the fixed trunk cells at a channel's mouth on run r20's third
# placement, the next round looks a gcell further out. So does a round
# after one whose padding left as many edges over, as at the soft-blocked
# mouth of the clock trunk's channel on the third placement of run r26,
# where the few cells within two gcells did not free the edge.
proc relieve_congestion {block report rounds} {
    set padded {}
    set reach  1
    set last   ""
    for {set round 1} {$round <= $rounds} {incr round} {
        set edges [congested_edges $block]
        if {$edges == 0} {
            return
        }
        if {$last ne "" && $edges >= $last} {
            incr reach
        }
        set last $edges
        set boxes {}
        foreach category [$block getMarkerCategories] {
            if {[$category getName] ne "Global route"} {
                continue
            }
            foreach marker [$category getAllMarkers] {
                set box    [$marker getBBox]
                set margin [expr {$reach * max([$box dx], [$box dy])}]
                lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                                    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
            }
        }
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] getType] ne "CORE"} {
                continue
            }
            set cell [$inst getBBox]
            foreach box $boxes {
                lassign $box x0 y0 x1 y1
                if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
                    dict set padded [$inst getName] 1
                    break
                }
            }
        }
        puts [format "congestion round %d: %d edges over, %d cells padded" $round $edges [dict size $padded]]
        if {![dict size $padded]} {
            incr reach
            set last ""
            continue
        }
        set_placement_padding -instances [dict keys $padded] -left 1 -right 1
        detailed_placement
        clear_congestion $block
        global_route -congestion_report_file $report
    }
}

proc save_stage {stage} {
    write_db  $::env(LAYOUT_DIR)/$stage.odb
    write_def $::env(LAYOUT_DIR)/$stage.def
}

# One line of figures per stage, which the make rule prints
proc report_stage {text} {
    puts "\[stage\] $text"
}

# Registers of the netlist that the block's register places file names
# (flow/register_places.py) stand at those places, held against global
# placement, so that a netlist change keeps the register arrangement of the
# layout that the file was read from. A register is found by its name up
# to the '$' that begins its kind. Registers that the file does not name,
# and every other cell, are placed freely. Returns the held instances.
proc hold_register_places {block file} {
    set dbu    [$block getDefUnits]
    set places [dict create]
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {[string match "#*" $line] || [string trim $line] eq ""} {
            continue
        }
        if {[llength $line] != 4} {
            close $channel
            error "$file: unparsed line: $line"
        }
        lassign $line name x y orient
        dict set places $name [list $x $y $orient]
    }
    close $channel
    if {[dict size $places] == 0} {
        error "$file names no register"
    }
    if {$dbu != 1000} {
        error "$file is in units of 1000 a micron, the block in $dbu"
    }
    set held {}
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        set stem [lindex [split $name \$] 0]
        if {![dict exists $places $stem]} {
            continue
        }
        lassign [dict get $places $stem] x y orient
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        lappend held $inst
    }
    return $held
}

# Held registers become movable again for repair and legalization
proc release_register_places {held} {
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
}

# One site each side of scan flops, of every master with five or more signal
# pins, and of the tie cell, which breaks a rule beside some cells. The
# padding lives in the session, so each stage that places sets it again.
proc set_padding {} {
    global pad_sites pad_pin_count tie_cell
    set masters {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            if {[$master getType] ne "CORE"} {
                continue
            }
            set signal_pins 0
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {POWER GROUND}} {
                    incr signal_pins
                }
            }
            set name [$master getName]
            if {$signal_pins >= $pad_pin_count || [regexp {__se?df} $name] || $name eq $tie_cell} {
                lappend masters $name
            }
        }
    }
    set_placement_padding -masters $masters -left $pad_sites -right $pad_sites
    return [llength $masters]
}

# Clock nets from the clock ports down to the last buffer before the
# registers: every net of a clock network that feeds a buffer, inverter or
# clock gate. The nets into registers and macros alone are the leaves.
proc clock_trunks {block} {
    global clock_ports
    set trunks  {}
    set visited {}
    set front   [lmap port $clock_ports {[$block findBTerm $port] getNet}]
    while {[llength $front]} {
        set net   [lindex $front 0]
        set front [lrange $front 1 end]
        if {[dict exists $visited $net]} {
            continue
        }
        dict set visited $net 1
        set feeds_cell 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![clock_cell_input $iterm]} {
                continue
            }
            set feeds_cell 1
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend front [$output getNet]
                }
            }
        }
        if {$feeds_cell} {
            lappend trunks $net
        }
    }
    return $trunks
}

# The clock input of a buffer, inverter, delay cell or clock gate
proc clock_cell_input {iterm} {
    set master [[[$iterm getInst] getMaster] getName]
    set pin    [[$iterm getMTerm] getName]
    if {[regexp {__s?dlclkp_} $master]} {
        return [expr {$pin eq "CLK"}]
    }
    return [expr {$pin eq "A" && [regexp {__(clkbuf|clkinv|clkinvlp|clkdlybuf4s[0-9]+|buf|inv|bufbuf|dlygate4sd[0-9]|dlymetal6s[0-9]s)_[0-9]+$} $master]}]
}

# The shapes of a net's routing as {wire|via LAYER x0 y0 x1 y1}, a via by
# its metal on each of its two routing layers
proc wire_shapes {wire} {
    set shapes {}
    set paths  [odb::dbWirePathItr]
    set path   [odb::dbWirePath]
    set piece  [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $piece]} {
            set shape [$piece cget -shape]
            if {![$shape isVia]} {
                lappend shapes [list wire [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                continue
            }
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            lassign [via_metal $via] outline metal
            set dx [expr {[$shape xMin] - [lindex $outline 0]}]
            set dy [expr {[$shape yMin] - [lindex $outline 1]}]
            foreach box $metal {
                lassign $box layer x0 y0 x1 y1
                lappend shapes [list via $layer [expr {$x0 + $dx}] [expr {$y0 + $dy}] [expr {$x1 + $dx}] [expr {$y1 + $dy}]]
            }
        }
    }
    return $shapes
}

# A via's outline and its metal boxes, in its own coordinates
proc via_metal {via} {
    global via_metal_cache
    set key [$via getName]
    if {[info exists via_metal_cache($key)]} {
        return $via_metal_cache($key)
    }
    set metal {}
    set xs    {}
    set ys    {}
    foreach box [$via getBoxes] {
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
        if {[[$box getTechLayer] getType] eq "ROUTING"} {
            lappend metal [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set outline [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys]]
    set via_metal_cache($key) [list $outline $metal]
    return $via_metal_cache($key)
}

# A box of a master as placed, by the instance's outline and orientation
proc placed_box {inst box} {
    set master  [$inst getMaster]
    set outline [$inst getBBox]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set y0 [$box yMin]
    set y1 [$box yMax]
    if {[$inst getOrient] in {MY R180}} {
        lassign [list [expr {[$master getWidth] - $x1}] [expr {[$master getWidth] - $x0}]] x0 x1
    }
    if {[$inst getOrient] in {MX R180}} {
        lassign [list [expr {[$master getHeight] - $y1}] [expr {[$master getHeight] - $y0}]] y0 y1
    }
    return [list [expr {[$outline xMin] + $x0}] [expr {[$outline yMin] + $y0}] \
                 [expr {[$outline xMin] + $x1}] [expr {[$outline yMin] + $y1}]]
}
