# =============================================================================
# check_clocks.tcl    Clock insertion delay and skew of the routed block
# =============================================================================

set mode   $::env(MODE)
set corner $::env(CORNER)

# Targets of the specification, 5% inside the limits of 3.5 and 0.6 ns
set max_insertion {clk 3.325 cfg_clk 3.325 tb_clk 3.5}
set max_skew      0.57

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)
read_liberty $::env(CELL_LIB)
read_liberty $::env(SRAM_LIB)
read_def $::env(FINAL_DEF)

set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
read_spef $::env(SPEF)

# The earliest and latest arrival at the register and macro clock pins of a
# clock, from the timer's latency report; clock gates are no sinks
proc latencies {clock} {
    tee -quiet -variable text [list report_clock_latency -clock $clock -digits 4]
    set found {}
    set edge  ""
    foreach line [split $text "\n"] {
        if {[regexp {^(rise|fall) -> (rise|fall)$} $line -> edge]} {
            set early_pin ""
            set late_pin  ""
        } elseif {[regexp {^\s{0,3}[0-9.]+\s+network latency (\S+)$} $line -> early_pin]} {
        } elseif {[regexp {^\s{6,}[0-9.]+ network latency (\S+)$} $line -> late_pin]} {
        } elseif {[regexp {^\s+([0-9.]+)\s+([0-9.]+) latency$} $line -> low high]} {
            if {$edge eq "" || $early_pin eq "" || $late_pin eq ""} {
                error "unread latency report for $clock:\n$text"
            }
            lappend found $edge [list $low $high $early_pin $late_pin]
        }
    }
    if {![llength $found]} {
        error "no latency report for $clock:\n$text"
    }
    return $found
}

# Insertion delay is the latest arrival with the late derate of the mode's
# constraints. Skew is the spread of the arrivals with the derates taken
# off, as the derates' share between two registers is timed by the checks.
set insertion {}
foreach clock [lmap object [all_clocks] {get_name $object}] {
    dict set insertion $clock [latencies $clock]
}
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late  1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late  1.0 -net_delay

set failures 0
dict for {clock edges} $insertion {
    if {![dict exists $max_insertion $clock]} {
        puts [format "FAIL %-22s no insertion target" "$clock/$mode/$corner"]
        incr failures
        continue
    }
    set insertion_target [dict get $max_insertion $clock]
    foreach {edge figures} [latencies $clock] {
        lassign $figures low high early_pin late_pin
        set latest  [lindex [dict get $edges $edge] 1]
        set spread  [expr {$high - $low}]
        set passed  [expr {$latest <= $insertion_target && $spread <= $max_skew}]
        if {!$passed} {
            incr failures
        }
        puts [format "%-4s %-22s insertion %.3f ns (target %.3f), skew %.3f ns (target %.2f), earliest %s, latest %s" \
            [expr {$passed ? "PASS" : "FAIL"}] "$clock/$edge/$mode/$corner" $latest $insertion_target $spread $max_skew $early_pin $late_pin]
    }
}

# Where the time goes: from the port through the input buffer, along the
# trunk to the roots at its taps, and down the trees behind them. A point
# behind an odd number of inverters sees the rising edge as a fall.
proc rising_arrival {clock pin} {
    tee -quiet -variable text [list report_arrival -digits 4 $pin]
    set head "($clock ^) "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] "r %s f %s" rise fall] != 2} {
        error "no arrival of $clock at $pin:\n$text"
    }
    foreach value [list $rise $fall] {
        if {[scan $value %f:%f early late] == 2} {
            return $late
        }
    }
    error "no arrival of $clock at $pin:\n$text"
}

set block [ord::get_db_block]
foreach clock [lmap object [all_clocks] {get_name $object}] {
    set inputs [[[$block findBTerm $clock] getNet] getITerms]
    if {[llength $inputs] != 1} {
        puts [format "FAIL %-22s the port drives %d pins, not one input buffer" "$clock/parts/$mode/$corner" [llength $inputs]]
        incr failures
        continue
    }
    set buffer [[lindex $inputs 0] getInst]
    set input_delay [rising_arrival $clock [$buffer getName]/X]
    set roots {}
    foreach inst [$block getInsts] {
        if {[regexp "^${clock}_tap_\[0-9\]+_root\$" [$inst getName]]} {
            lappend roots [$inst getName]/A
        }
    }
    set tap_arrivals [lmap pin $roots {rising_arrival $clock $pin}]
    set trunk_delay  [expr {[llength $roots] ? [tcl::mathfunc::max {*}$tap_arrivals] - $input_delay : 0.0}]
    set trunk_spread [expr {[llength $roots] ? [tcl::mathfunc::max {*}$tap_arrivals] - [tcl::mathfunc::min {*}$tap_arrivals] : 0.0}]
    set latest       [lindex [dict get $insertion $clock] 1 1]
    puts [format "PART %-22s port and input buffer %s %.3f ns, trunk to %d taps %.3f ns (spread %.3f ns), trees %.3f ns (late derate)" \
        "$clock/$mode/$corner" [$buffer getName] $input_delay [llength $roots] $trunk_delay $trunk_spread \
        [expr {$latest - $input_delay - $trunk_delay}]]
}

puts [expr {$failures ? "CLOCK CHECK FAIL ($failures)" : "CLOCK CHECK PASS"}]
exit [expr {$failures ? 1 : 0}]
