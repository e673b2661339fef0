# =============================================================================
# leaves_damage.tcl    Routed layout with a leaf across a macro row's edge
# =============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(FINAL_DEF)

set block [ord::get_db_block]

# The clock pin of a register in a macro row moved onto a leaf in the street,
# from a row leaf that drives another, so that the leaf keeps a sink and the
# moved pin is the one offender. Where the rows hold no such register, as in
# a layout whose placement is kept in the street, an SRAM's clock pin is
# moved in the same way.
proc leaf_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
}

set row       ""
set row_macro ""
set street    ""
foreach inst [$block getInsts] {
    if {![regexp {_leaf_[0-9]+_drive$} [$inst getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    foreach iterm [[leaf_net $inst] getITerms] {
        if {![$iterm isInputSignal] || [$iterm getMTerm] eq "NULL"} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "CLK"} {
            if {$y < 508500 && $row eq "" && [llength [[leaf_net $inst] getITerms]] > 2} {
                set row $iterm
            } elseif {$y > 600000 && $y < 1400000 && $street eq ""} {
                set street $inst
            }
        } elseif {$pin eq "clk0" && $y < 508500 && $row_macro eq "" && [llength [[leaf_net $inst] getITerms]] > 2} {
            set row_macro $iterm
        }
    }
}
if {$row eq ""} {
    set row $row_macro
}
if {$row eq "" || $street eq ""} {
    error "no row register or street leaf to damage"
}
$row disconnect
$row connect [leaf_net $street]

write_def $::env(DAMAGED_DEF)
