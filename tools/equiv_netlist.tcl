# =============================================================================
# equiv_netlist.tcl    Placed netlist without the scan outputs
# =============================================================================

source flow/common.tcl

read_views
read_db $::env(LAYOUT_DIR)/$::env(STAGE).odb

# The reference has no chains, so their outputs leave both sides
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}

write_verilog $::env(EQUIV_NETLIST)
