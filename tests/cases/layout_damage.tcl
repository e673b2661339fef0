# =============================================================================
# layout_damage.tcl    Placed layout with faults the layout check must find
# =============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(PLACED_DEF)

set block [ord::get_db_block]
set core  [$block getCoreArea]
set die   [$block getDieArea]

# A flop inside the keep-out
foreach inst [$block getInsts] {
    if {[regexp {__sdf} [[$inst getMaster] getName]]} {
        $inst setLocation [expr {[$core xMax] - 50000}] [expr {[$core yMax] - 54400}]
        break
    }
}

# A north-row macro left unflipped
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "R180"} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setPlacementStatus FIRM
        break
    }
}

# The interrupt pin on the north edge
set pin [lindex [[$block findBTerm irq] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer 1000000 [expr {[$die yMax] - 1000}] 1000300 [$die yMax]

# Chain 3 cut before its output
set port [$block findBTerm "scan_out\[3\]"]
$port disconnect
$port connect [odb::dbNet_create $block scan_out_cut]

# A chain that ends on the first stage of a synchronizer: a flop on one clock
# port whose data comes from a flop on another and whose output goes to one
# flop alone, that follower cut off the chain
foreach inst [$block getInsts] {
    if {![regexp {__sdf} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
        continue
    }
    set clock  [[$inst findITerm CLK] getNet]
    set output [[$inst findITerm Q] getNet]
    set other  ""
    foreach iterm [[[$inst findITerm D] getNet] getITerms] {
        set driver [$iterm getInst]
        if {[$iterm isOutputSignal] && [regexp {__sdf} [[$driver getMaster] getName]]} {
            set source [[$driver findITerm CLK] getNet]
            if {[llength [$clock getBTerms]] && [llength [$source getBTerms]] && $source ne $clock} {
                set other $driver
            }
        }
    }
    set readers [lsort -unique [lmap iterm [$output getITerms] {$iterm getInst}]]
    if {$other eq "" || [llength $readers] != 2 || [llength [$output getBTerms]]} {
        continue
    }
    foreach iterm [$output getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            $output setDoNotTouch 0
            $iterm disconnect
            $iterm connect [odb::dbNet_create $block scan_cut_after_synchronizer]
        }
    }
    break
}

# A spare flop resized, as a repair might
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [[$inst getMaster] getName] eq "sky130_fd_sc_hd__sdfxtp_1"} {
        $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__sdfxtp_2]
        break
    }
}

# Another spare flop clocked behind a clock gate
set gate ""
foreach inst [$block getInsts] {
    if {[regexp {__s?dlclkp_} [[$inst getMaster] getName]]} {
        set gate $inst
        break
    }
}
set skipped 0
foreach inst [$block getInsts] {
    if {[string match spare_*_flop_* [$inst getName]] && [[$inst getMaster] getName] eq "sky130_fd_sc_hd__sdfxtp_1" && [incr skipped] == 2} {
        set clock [$inst findITerm CLK]
        $clock disconnect
        $clock connect [[$gate findITerm GCLK] getNet]
        break
    }
}

# A piece of strap on the first reserved met4 track, in the south margin
set layer [[ord::get_db_tech] findLayer met4]
set grid  [$block findTrackGrid $layer]
set track [lindex [$grid getGridPatternX 0] 0]
set swire [lindex [[$block findNet VDD] getSWires] 0]
odb::dbSBox_create $swire $layer [expr {$track - 800}] 10000 [expr {$track + 800}] 40000 STRIPE

write_def $::env(DAMAGED_DEF)
