# =============================================================================
# 12_constraints.tcl    Constraints of one mode, resolved on the routed block
# =============================================================================

source flow/settings.tcl
source flow/common.tcl

# Port budgets count from the register whose clock arrival lies nearest the
# tree's mean. With both sign-off corners loaded, that register is chosen
# for both, and the written file names it outright.
set mode   $::env(VIEW_MODE)
set source constraints/$mode.sdc

read_views {slow fast}
read_db $::env(FINAL_ODB)
read_spef -corner slow $::env(FINAL_SPEF)_max.spef
read_spef -corner fast $::env(FINAL_SPEF)_min.spef
set ::clock_tree_built 1
read_constraints $source

set written $::env(VIEW_WORK)/$mode.sdc
write_sdc -digits 4 $written

# The writer binds each driving cell to the slow corner's library, which a
# session at another corner does not hold, so the binding is dropped
set channel [open $written]
set text    [regsub -all {(set_driving_cell) -library \S+ } [read $channel] {\1 }]
close $channel
set channel [open $::env(VIEW_SDC_OUT) w]
puts $channel "# $source of $::env(TOP), resolved on the routed block by flow/12_constraints.tcl"
puts -nonewline $channel $text
close $channel

report_stage "constraints of the $mode mode written to $::env(VIEW_SDC_OUT)"
