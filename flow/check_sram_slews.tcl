# =============================================================================
# check_sram_slews.tcl    Slew at every SRAM input of the routed block
# =============================================================================

# Every SRAM input but the clocks is held to 0.2 ns at the slow corner on
# extracted wires at maximum RC (Specification 5.5). The timer reads the
# slew at each macro pin through the flow's copy of the macro's view; a
# pin that no net drives has no slew and is listed apart.

set limit 0.2
set clock_pins {clk0 clk1}

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)
read_liberty $::env(SLOW_LIB)
read_liberty $::env(SRAM_LIB)
read_def $::env(FINAL_DEF)

set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_spef $::env(SPEF)

set block [ord::get_db_block]

set worst_pin   ""
set worst_slew  0.0
set over        {}
set checked     0
set undriven    {}
set by_macro    {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set macro_worst {0.0 ""}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {![$iterm isInputSignal] || [$mterm getSigType] in {POWER GROUND} || [$mterm getName] in $clock_pins} {
            continue
        }
        if {[$iterm getNet] eq "NULL"} {
            lappend undriven "$name/[$mterm getName]"
            continue
        }
        set pin [sta::find_pin "$name/[$mterm getName]"]
        if {$pin eq "NULL" || $pin eq ""} {
            error "the timer has no pin $name/[$mterm getName]"
        }
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        incr checked
        if {$slew > [lindex $macro_worst 0]} {
            set macro_worst [list $slew [$mterm getName]]
        }
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set worst_pin  "$name/[$mterm getName]"
        }
        if {$slew > $limit} {
            lappend over [format "%s %.3f" "$name/[$mterm getName]" $slew]
        }
    }
    dict set by_macro $name $macro_worst
}

if {!$checked} {
    error "no SRAM input was read"
}
puts [format "%-45s %-12s %s" macro "worst pin" "slew (ns)"]
dict for {name figures} $by_macro {
    lassign $figures slew pin
    puts [format "%-45s %-12s %.3f" $name $pin $slew]
}
if {[llength $undriven]} {
    puts "NOTE [llength $undriven] SRAM inputs have no net: [lrange $undriven 0 5]"
}
puts [format "%d SRAM inputs read at the slow corner, the worst %.3f ns at %s, %d over %.2f ns %s" \
    $checked $worst_slew $worst_pin [llength $over] $limit [lrange $over 0 4]]
if {[llength $over]} {
    puts "SRAM SLEW CHECK FAIL"
    exit 1
}
puts "SRAM SLEW CHECK PASS"
