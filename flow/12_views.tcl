# =============================================================================
# 12_views.tcl    Abstract and timing views of the routed block
# =============================================================================

source flow/settings.tcl
source flow/common.tcl

# One corner a session, so that each timing view keeps its own
# clock-to-output delays
set corner $::env(VIEW_CORNER)
set out    $::env(VIEW_DIR)

read_views $corner
read_db $::env(LAYOUT_DIR)/11_final.odb
set ::clock_tree_built 1
read_constraints $::env(VIEW_SDC)
read_spef $::env(LAYOUT_DIR)/11_final_$::env(VIEW_RC).spef

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/$::env(TOP).lef
}
write_timing_model -library_name $::env(TOP)_$corner $out/$::env(TOP)_$corner.lib

report_stage "views of the $corner corner written to $out"
