# =============================================================================
# rules_damage.tcl    Routed layout with one fault of each rule
# =============================================================================

source flow/settings.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(ROUTED_DEF)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set core  [$block getCoreArea]

# A met1 segment on the net that leaves the core clock's root buffer, 20 um
# clear of the buffer, where it is no way into a pin
set root  [[$block findBTerm clk] getNet]
set trunk ""
foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} {
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                set trunk [$output getNet]
            }
        }
    }
}
if {$trunk eq "" || [$trunk getWire] eq "NULL"} {
    error "no routed net behind the root of clk"
}
set box     [[[lindex [$trunk getITerms] 0] getInst] getBBox]
set encoder [odb::dbWireEncoder]
$encoder append [$trunk getWire]
$encoder newPath [$tech findLayer met1] ROUTED
$encoder addPoint [expr {[$box xMin] + 20000}] [expr {[$box yMin] + 1360}]
$encoder addPoint [expr {[$box xMin] + 25000}] [expr {[$box yMin] + 1360}]
$encoder end

# A scan flop moved one site into the east edge of a plain cell
set plain ""
set flop  ""
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {$flop eq "" && [regexp {__sdf} $name]} {
        set flop $inst
    } elseif {$plain eq "" && [regexp {__(nand2|nor2|inv)_[0-9]+$} $name]} {
        set plain $inst
    }
}
set box [$plain getBBox]
$flop setPlacementStatus PLACED
$flop setOrient [$plain getOrient]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
$flop setLocation [expr {[$box xMax] - $site}] [$box yMin]

# A piece of supply strap on a reserved met4 track in the street
set layer  [$tech findLayer $reserved_layer]
set grid   [$block findTrackGrid $layer]
lassign [$grid getGridPatternX 0] origin count pitch
set step   [expr {$reserved_track_step * $pitch}]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set track  [expr {$origin + (($middle - $origin) / $step) * $step}]
set y      [expr {([$core yMin] + [$core yMax]) / 2}]
set swire  [lindex [[$block findNet VDD] getSWires] 0]
odb::dbSBox_create $swire $layer [expr {$track - 800}] $y [expr {$track + 800}] [expr {$y + 20000}] STRIPE

write_def $::env(DAMAGED_DEF)
