# =============================================================================
# patch_timing.tcl    Timing of the paths that the patch changed
# =============================================================================

source flow/settings.tcl
source flow/common.tcl

# One corner a session, on the extracted wires of that corner
set corner $::env(TIMING_CORNER)
set mode   $::env(TIMING_MODE)

read_views $corner
read_db $::env(FINAL_ODB)
set ::clock_tree_built 1
read_constraints constraints/$mode.sdc
read_spef $::env(FINAL_SPEF)_$::env(TIMING_RC).spef
source $::env(ECO_PATCH)

# =============================================================================
# Changed paths
# =============================================================================

# The outputs of the patch, and every net whose pins it changed
set outputs {}
set nets    {}
foreach edit $eco_edits {
    if {[lindex $edit 0] eq "load"} {
        lassign $edit kind name pin old_net new_net
        lappend outputs $new_net
        lappend nets $old_net $new_net
    } else {
        lassign $edit kind name inputs output_pin output_net
        foreach {pin net} $inputs {
            lappend nets $net
        }
        lappend nets $output_net
    }
}
set nets [lsort -unique $nets]

proc worst {args} {
    set paths [find_timing_paths {*}$args -group_path_count 1]
    if {![llength $paths]} {
        return [list "" "untimed"]
    }
    set path [lindex $paths 0]
    return [list [get_full_name [$path pin]] [format "%.3f" [sta::time_sta_ui [$path slack]]]]
}

set channel [open $::env(TIMING_REPORT) w]
puts $channel [format "%-8s %-6s %-44s %10s %10s  %s" corner mode through setup_ns hold_ns endpoint]
set unmet 0
foreach net $nets {
    lassign [worst -through [get_nets $net] -path_delay max] setup_end setup
    lassign [worst -through [get_nets $net] -path_delay min] hold_end hold
    puts $channel [format "%-8s %-6s %-44s %10s %10s  %s" $corner $mode $net $setup $hold $setup_end]
    foreach slack [list $setup $hold] {
        if {$slack ne "untimed" && $slack < 0} {
            incr unmet
        }
    }
}
close $channel

foreach net [lsort -unique $outputs] {
    report_checks -through [get_nets $net] -path_delay max -fields {slew cap fanout} -digits 3
    report_checks -through [get_nets $net] -path_delay min -fields {slew cap fanout} -digits 3
}
report_stage [format "patch paths at %s in %s: %d nets, %d negative slacks, worst setup %.3f ns, worst hold %.3f ns" \
    $corner $mode [llength $nets] $unmet [sta::worst_slack -max] [sta::worst_slack -min]]
if {$unmet} {
    error "$unmet slacks of the patch paths are negative"
}
