# =============================================================================
# timing.tcl    Setup slack of a stage in one mode, clocks ideal
# =============================================================================

source flow/common.tcl

set stage $::env(STAGE)
set mode  $::env(MODE)

read_views
read_db $::env(LAYOUT_DIR)/$stage.odb
read_constraints constraints/$mode.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set prefix $::env(REPORT_DIR)/${stage}_$mode
check_endpoints
report_checks -path_delay max -group_path_count 20 -format end > $prefix.endpoints.txt
report_checks -path_delay max -group_path_count 3 -fields {slew cap input fanout} > $prefix.paths.txt
report_tns > $prefix.tns.txt

report_stage [format "%s: worst setup slack %.3f ns, total %.1f ns (ss, ideal clocks)" \
    $mode [sta::worst_slack -max] [sta::total_negative_slack -max]]
