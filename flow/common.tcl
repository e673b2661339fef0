# =============================================================================
# common.tcl    Procedures shared by the layout stages
# =============================================================================

# The slow corner alone times the stages, and the fast one joins it where
# the flow repairs
proc read_views {{corners slow}} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    read_lef $::env(SRAM_LEF)
    if {$corners eq "slow"} {
        read_liberty $::env(SLOW_LIB)
        read_liberty $::env(SRAM_LIB)
    } else {
        define_corners {*}$corners
        foreach corner $corners {
            read_liberty -corner $corner $::env([string toupper $corner]_LIB)
            read_liberty -corner $corner $::env(SRAM_LIB)
        }
    }
}

proc read_stage {stage {corners slow}} {
    read_views $corners
    read_db $::env(LAYOUT_DIR)/$stage.odb
    read_constraints constraints/func.sdc
    source $::env(PLATFORM_DIR)/setRC.tcl
}

# A constraint that matches nothing stops the flow
proc read_constraints {file} {
    tee -quiet -variable messages [list read_sdc $file]
    puts -nonewline $messages
    if {[regexp -line {^.*not found.*$} $messages line]} {
        error "$file matches nothing: $line"
    }
}

# So does an endpoint that no constraint reaches. The timer lists endpoints
# that only a set_max_delay bounds as well, so a path to each is looked for.
proc check_endpoints {} {
    tee -quiet -variable messages {check_setup -verbose -unconstrained_endpoints}
    set open {}
    foreach line [split $messages "\n"] {
        if {![regexp {^\s+(\S+)$} $line -> name]} {
            continue
        }
        set endpoint [get_pins -quiet $name]
        if {![llength $endpoint]} {
            set endpoint [get_ports -quiet $name]
        }
        if {![llength $endpoint] || ![llength [find_timing_paths -to $endpoint -path_delay max]]} {
            lappend open $name
        }
    }
    if {[llength $open]} {
        error "[llength $open] endpoints are unconstrained: [lrange $open 0 4]"
    }
}

# And a supply pin or grid shape that is cut off
proc check_supplies {block} {
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                incr open
            }
        }
    }
    if {$open} {
        error "$open supply pins are on no net"
    }
    foreach net {VDD VSS} {
        if {![check_power_grid -net $net]} {
            error "the $net grid is not in one piece"
        }
    }
}

proc save_stage {stage} {
    write_db  $::env(LAYOUT_DIR)/$stage.odb
    write_def $::env(LAYOUT_DIR)/$stage.def
}

# One line of figures per stage, which the make rule prints
proc report_stage {text} {
    puts "\[stage\] $text"
}

# One site each side of scan flops, of every master with five or more signal
# pins, and of the tie cell, which breaks a rule beside some cells. The
# padding lives in the session, so each stage that places sets it again.
proc set_padding {} {
    global pad_sites pad_pin_count tie_cell
    set masters {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            if {[$master getType] ne "CORE"} {
                continue
            }
            set signal_pins 0
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {POWER GROUND}} {
                    incr signal_pins
                }
            }
            set name [$master getName]
            if {$signal_pins >= $pad_pin_count || [regexp {__se?df} $name] || $name eq $tie_cell} {
                lappend masters $name
            }
        }
    }
    set_placement_padding -masters $masters -left $pad_sites -right $pad_sites
    return [llength $masters]
}
