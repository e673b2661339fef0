# =============================================================================
# scan.tcl    Scan flop swap and chain stitching by location
# =============================================================================

# =============================================================================
# Swap
# =============================================================================

# The scan twin of a flop master (df to sdf, edf to sedf), or "" for a cell
# that is no plain flop
proc scan_twin {master} {
    if {![regexp {^(.*__)(e?df[a-z]+_[0-9]+)$} [$master getName] -> library cell]} {
        return ""
    }
    set twin [[ord::get_db] findMaster "${library}s$cell"]
    if {$twin eq "NULL"} {
        error "[$master getName] has no scan twin"
    }
    return $twin
}

# The twin has two more pins, so the flop is made anew under its own name and
# its nets are joined again. The scan enable is joined here, the scan data at
# stitching.
proc swap_scan_flops {block scan_enable} {
    set count 0
    foreach inst [$block getInsts] {
        set twin [scan_twin [$inst getMaster]]
        if {$twin eq ""} {
            continue
        }
        set name        [$inst getName]
        set connections {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block $twin $name]
        foreach {pin net} $connections {
            [$flop findITerm $pin] connect $net
        }
        [$flop findITerm SCE] connect $scan_enable
        incr count
    }
    return $count
}

# =============================================================================
# Domains
# =============================================================================

# The clock port behind a clock pin, through clock gates, buffers and
# inverters, and whether the flop takes its falling edge
proc clock_source {flop} {
    set pin      [$flop findITerm CLK]
    set inverted 0
    if {$pin eq "NULL"} {
        set pin      [$flop findITerm CLK_N]
        set inverted 1
    }
    set net [$pin getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [list [$bterm getName] $inverted]
        }
        set driver [output_of $net]
        if {$driver eq ""} {
            break
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {__s?dlclkp_} $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {__(clk)?(buf|inv|bufinv)_} $master -> clock kind]} {
            set net [[$inst findITerm A] getNet]
            set inverted [expr {$inverted ^ ($kind ne "buf")}]
        } else {
            break
        }
    }
    error "no clock port found behind [$flop getName]"
}

proc output_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# The clock port and edge of every scan flop
proc scan_flop_clocks {block} {
    set clocks {}
    foreach inst [$block getInsts] {
        if {[regexp {__se?df} [[$inst getMaster] getName]]} {
            dict set clocks $inst [clock_source $inst]
        }
    }
    return $clocks
}

# The first stage of a synchronizer takes its data from an asynchronous
# input, a tie cell or a flop of another clock, and its output goes to the
# second stage alone.
# Found before placement, when no buffer stands between them, and the net
# between the stages is kept free of buffers from then on.
proc find_synchronizers {clocks} {
    set followers {}
    dict for {flop clock} $clocks {
        set source [[$flop findITerm D] getNet]
        set output [[$flop findITerm Q] getNet]
        if {$source eq "NULL" || $output eq "NULL" || [llength [$output getBTerms]]} {
            continue
        }
        set foreign 0
        foreach bterm [$source getBTerms] {
            if {[$bterm getName] in $::asynchronous_inputs} {
                set foreign 1
            }
        }
        set driver [output_of $source]
        if {$driver ne ""} {
            set inst [$driver getInst]
            if {[dict exists $clocks $inst]} {
                set foreign [expr {[lindex [dict get $clocks $inst] 0] ne [lindex $clock 0]}]
            } elseif {[regexp {__conb_} [[$inst getMaster] getName]]} {
                set foreign 1
            }
        }
        set loads [lsearch -all -inline -not -exact [$output getITerms] [$flop findITerm Q]]
        if {!$foreign || [llength $loads] != 1} {
            continue
        }
        set next [[lindex $loads 0] getInst]
        if {[[[lindex $loads 0] getMTerm] getName] eq "D" && [dict exists $clocks $next]} {
            dict set followers $flop $next
            $output setDoNotTouch 1
        }
    }
    return $followers
}

# =============================================================================
# Stitching
# =============================================================================

# Order units along a U from the south edge: up the west half of the group's
# span and down the east half, in bands that alternate direction
proc chain_order {units band} {
    set xs     [lsort -real [lmap unit $units {lindex $unit 1}]]
    set middle [lindex $xs [expr {[llength $xs] / 2}]]
    set up     {}
    set down   {}
    foreach unit $units {
        lassign $unit flops x y
        set row [expr {int($y / $band)}]
        set key [expr {$row % 2 ? -$x : $x}]
        if {$x < $middle} {
            lappend up [list $row $key $flops]
        } else {
            lappend down [list $row [expr {-$key}] $flops]
        }
    }
    set order {}
    foreach entry [lsort -integer -index 0 [lsort -real -index 1 $up]] {
        lappend order {*}[lindex $entry 2]
    }
    foreach entry [lsort -integer -decreasing -index 0 [lsort -real -index 1 $down]] {
        lappend order {*}[lindex $entry 2]
    }
    return $order
}

# Splits each clock's flops into its chains by x with equal lengths, keeps
# the stages of a synchronizer next to each other, puts falling-edge flops
# first, and joins scan data from scan_in[i] through to scan_out[i]
proc stitch_scan_chains {block chains clocks followers report} {
    set dbu [$block getDbUnitsPerMicron]
    set led [dict values $followers]

    set units {}
    dict for {flop clock} $clocks {
        if {$flop in $led} {
            continue
        }
        set group [list $flop]
        while {[dict exists $followers [lindex $group end]]} {
            lappend group [dict get $followers [lindex $group end]]
        }
        set box [$flop getBBox]
        set x   [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y   [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        lassign $clock port inverted
        dict lappend units $port [list $group $x $y $inverted]
    }

    set channel [open $report w]
    set index 0
    set lengths {}
    foreach {clock count} $chains {
        if {![dict exists $units $clock]} {
            error "no scan flop runs on $clock"
        }
        set members [lsort -real -index 1 [dict get $units $clock]]
        set total 0
        foreach unit $members {
            incr total [llength [lindex $unit 0]]
        }
        set done 0
        for {set part 0} {$part < $count} {incr part} {
            set target [expr {round(double($total) * ($part + 1) / $count)}]
            set rising  {}
            set falling {}
            while {[llength $members] && ($done < $target || $part == $count - 1)} {
                set unit    [lindex $members 0]
                set members [lrange $members 1 end]
                incr done [llength [lindex $unit 0]]
                if {[lindex $unit 3]} {
                    lappend falling [lrange $unit 0 2]
                } else {
                    lappend rising [lrange $unit 0 2]
                }
            }
            set order [concat [chain_order $falling 20.0] [chain_order $rising 20.0]]
            join_chain $block $index $order
            puts $channel "chain $index clock $clock flops [llength $order]"
            foreach flop $order {
                puts $channel "  [$flop getName]"
            }
            lappend lengths [llength $order]
            incr index
        }
    }
    close $channel
    return $lengths
}

# Removes a cell whose outputs reach nothing, then the cells that fed it
# alone, such as the tie and buffer that held a scan output low
proc remove_unread {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
            return
        }
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        $iterm disconnect
        if {[$iterm isInputSignal]} {
            lappend inputs $net
        } elseif {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
            odb::dbNet_destroy $net
        }
    }
    odb::dbInst_destroy $inst
    foreach net $inputs {
        if {![llength [$net getBTerms]] && [llength [$net getITerms]] == 1 && [output_of $net] ne ""} {
            remove_unread [[output_of $net] getInst]
        }
    }
}

# Joins one chain's scan data and moves scan_out off its tie
proc join_chain {block index order} {
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach flop $order {
        set kept [$previous isDoNotTouch]
        $previous setDoNotTouch 0
        [$flop findITerm SCD] connect $previous
        $previous setDoNotTouch $kept
        set output [$flop findITerm Q]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "scan_chain_${index}_[$flop getId]"]
        }
        set previous [$output getNet]
    }

    set port [$block findBTerm "scan_out\[$index\]"]
    set tied [$port getNet]
    $port disconnect
    $port connect $previous
    if {$tied ne "NULL" && [output_of $tied] ne ""} {
        remove_unread [[output_of $tied] getInst]
    }
}
