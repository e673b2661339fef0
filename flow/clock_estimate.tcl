# =============================================================================
# clock_estimate.tcl    Clock network power from the gates' enables
# =============================================================================

source flow/clock_enables.tcl

# The power at the slow corner of every cell whose output carries a clock,
# with the clocks' activity from the constraints and each gate's enable from
# the workload's table, by the gate's name in the RTL. The timer passes an
# enable through the gate as if the latch were open, which adds half the
# enable's own toggles to the gated clock, so each gate's output is set to
# two transitions in each enabled cycle. A gate missing from the table is
# taken as always enabled.
proc report_clock_power {label} {
    global clock_enables
    set scene [expr {[llength [sta::scenes]] > 1 ? [sta::find_scene slow] : [sta::cmd_scene]}]
    set to_user [sta::time_ui_sta 1.0]

    # Every clock read before any is set, as each setting makes the next
    # reading propagate the whole design's activity again
    set gates   {}
    set missing 0
    foreach gate [get_cells -hierarchical * -filter {ref_name =~ *dlclkp*}] {
        regsub {_copy_[0-9]+$} [get_full_name $gate] {} key
        set key [string map {\\ {}} $key]
        if {[dict exists $clock_enables $key]} {
            lassign [dict get $clock_enables $key] duty toggles
        } else {
            lassign {1.0 0.0} duty toggles
            incr missing
        }
        set clock [lindex [get_property [get_pins -of_objects $gate -filter {lib_pin_name == CLK}] activity] 0]
        lappend gates $gate $duty $toggles $clock
    }
    foreach {gate duty toggles clock} $gates {
        set_power_activity -pins [get_pins -of_objects $gate -filter {lib_pin_name == GATE}] \
            -density [expr {$toggles * $clock / 2.0 * $to_user}] -duty $duty
        set_power_activity -pins [get_pins -of_objects $gate -filter {lib_pin_name == GCLK}] \
            -density [expr {$duty * $clock * $to_user}] -duty [expr {$duty / 2.0}]
    }

    set cells 0
    set sums  {0.0 0.0 0.0}
    foreach pin [get_pins -hierarchical * -filter {direction == output}] {
        if {[llength [get_property $pin clocks]]} {
            incr cells
            set sums [lmap sum $sums part [lrange [sta::instance_power [$pin instance] $scene] 0 2] {expr {$sum + $part}}]
        }
    }
    lassign $sums internal switching leakage
    report_stage [format "clock power %.3f mW on %s (internal %.3f, switching %.3f, leakage %.3f) over %d cells, %d gates, %d not in the enable table (ss, func)" \
        [expr {($internal + $switching + $leakage) * 1e3}] $label [expr {$internal * 1e3}] [expr {$switching * 1e3}] \
        [expr {$leakage * 1e3}] $cells [expr {[llength $gates] / 4}] $missing]
}
