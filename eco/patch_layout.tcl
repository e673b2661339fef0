# =============================================================================
# patch_layout.tcl    Spare-cell patch on the routed base database
# =============================================================================

source flow/settings.tcl
source flow/common.tcl

set eco_dir    $::env(ECO_DIR)
set eco_layers $::env(ECO_LAYERS)
set bottom     [lindex $eco_layers 0]
set top        [lindex $eco_layers end]
set ::clock_tree_built 1

read_views {slow fast}
read_db $::env(ECO_BASE_DB)
read_constraints constraints/func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(ECO_PATCH)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc patch_net {block name} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    return $net
}

# =============================================================================
# Connections
# =============================================================================

# A spare's inputs leave their tie nets for the patch nets, and the loads of
# each patched net move to the patch output. Nothing is placed or sized.
set placements {}
foreach inst [$block getInsts] {
    lappend placements [$inst getName] [$inst getMaster] [$inst getLocation] [$inst getOrient]
}

set touched {}
set spares  {}
foreach edit $eco_edits {
    set kind [lindex $edit 0]
    if {$kind eq "spare"} {
        lassign $edit kind name inputs output_pin output_net
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![string match "${spare_prefix}_*" $name]} {
            error "no spare cell $name"
        }
        $inst setDoNotTouch 0
        lappend spares $name
        foreach {pin net_name} $inputs {
            set iterm    [$inst findITerm $pin]
            set tie_net  [$iterm getNet]
            if {$tie_net eq "NULL" || ![string match "${spare_prefix}_*_tie_*" [$tie_net getName]]} {
                error "spare input $name/$pin is not on a tie net"
            }
            lappend touched [$tie_net getName] $net_name
            $iterm disconnect
            $iterm connect [patch_net $block $net_name]
        }
        set iterm [$inst findITerm $output_pin]
        if {[$iterm getNet] ne "NULL"} {
            error "spare output $name/$output_pin already drives [[$iterm getNet] getName]"
        }
        $iterm connect [patch_net $block $output_net]
        lappend touched $output_net
    } elseif {$kind eq "load"} {
        lassign $edit kind name pin old_net new_net
        set iterm [[$block findInst $name] findITerm $pin]
        if {[[$iterm getNet] getName] ne $old_net} {
            error "$name/$pin is on [[$iterm getNet] getName], not $old_net"
        }
        $iterm disconnect
        $iterm connect [patch_net $block $new_net]
        lappend touched $old_net $new_net
    } else {
        error "unknown patch edit $kind"
    }
}
set touched [lsort -unique $touched]

foreach name $touched {
    set net [$block findNet $name]
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
        error "the patch touches the supply or clock net $name"
    }
}

# =============================================================================
# Held wiring
# =============================================================================

# The router rips up neighbours of the nets that it routes, clock trunks
# too, so every other net is made special for the session, with its wiring
# copied as special shapes, and gets its own wiring back afterwards.
foreach name $touched {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

set held {}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
        continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    foreach item [wire_shape_list $wire] {
        if {[lindex $item 0] eq "via"} {
            lassign $item kind via x y
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            lassign $item kind layer x0 y0 x1 y1
            odb::dbSBox_create $special $layer $x0 $y0 $x1 $y1 NONE
        }
    }
    $wire detach
    $net setSpecial
    lappend held $net $wire $special
}
report_stage [format "patch: %d spares, %d nets to route, %d nets held" [llength $spares] [llength $touched] [expr {[llength $held] / 3}]]

# =============================================================================
# Routing of the patch nets
# =============================================================================

set_routing_layers -signal $min_routing_layer-$max_routing_layer
route_nets_on_layers $bottom-$top $touched
global_route -congestion_report_file $eco_dir/patch_congestion.rpt
set route_options [list -bottom_routing_layer $bottom -top_routing_layer $top -droute_end_iter $route_end_iteration]
detailed_route {*}$route_options -output_drc $eco_dir/patch_route_drc.rpt

# Antennas are mended by bridges to another layer alone, since no diode may
# be added
set patch_antennas [check_antennas]
for {set round 0} {$patch_antennas && $round < $antenna_rounds} {incr round} {
    repair_antennas $diode_cell -jumper_only
    detailed_route {*}$route_options -output_drc $eco_dir/patch_route_drc.rpt
    set patch_antennas [check_antennas]
}
set patch_markers [router_markers]

# Wire length and layers of each routed net
set routed {}
foreach name $touched {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} {
        set pins [llength [[$block findNet $name] getITerms]]
        if {$pins > 1} {
            error "patch net $name with $pins pins has no wiring"
        }
        lappend routed [list $name 0.0 {}]
        continue
    }
    set layers {}
    foreach item [wire_shape_list $wire] {
        if {[lindex $item 0] eq "via"} {
            foreach box [[lindex $item 1] getBoxes] {
                lappend layers [[$box getTechLayer] getName]
            }
        } else {
            lappend layers [[lindex $item 1] getName]
        }
    }
    lappend routed [list $name [expr {[$wire getLength] / double($dbu)}] [lsort -unique $layers]]
}

# =============================================================================
# Held wiring back
# =============================================================================

foreach {net wire special} $held {
    odb::dbSWire_destroy $special
    $net clearSpecial
    $wire attach $net
}

# Every instance where it stood, of the same master
set moved 0
foreach {name master location orient} $placements {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst getMaster] ne $master || [$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        incr moved
    }
}
if {$moved || [llength [$block getInsts]] != [llength $placements] / 4} {
    error "$moved instances changed or moved, and the count went from [expr {[llength $placements] / 4}] to [llength [$block getInsts]]"
}

set markers  [router_markers]
set antennas [check_antennas -report_file $eco_dir/patch_antennas.txt]
set faults   [wiring_faults]

write_db  $eco_dir/eco_final.odb
write_def $eco_dir/eco_final.def
write_verilog $eco_dir/eco_final.v

set channel [open $eco_dir/patch_nets.txt w]
foreach item $routed {
    lassign $item name length layers
    puts $channel [format "%-24s %8.1f %s" $name $length [join $layers ,]]
}
close $channel

# =============================================================================
# Parasitics and timing
# =============================================================================

set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
foreach rc {max nom min} {
    extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rc.calibre
    write_spef $eco_dir/eco_final_$rc.spef
}

extract_for_timing $maximum_rc_rules
report_checks -path_delay max -group_path_count 20 -format end > $eco_dir/eco_endpoints.txt
report_checks -path_delay min -group_path_count 20 -format end > $eco_dir/eco_hold_endpoints.txt

report_stage [format "patch routed on %s to %s: %d router markers in the patch session, %d in the block, %d antenna nets, %d wiring faults" \
    $bottom $top $patch_markers $markers $antennas $faults]
report_stage [format "worst setup slack %.3f ns, worst hold slack %.3f ns (func, ss and ff, extracted at maximum RC)" \
    [sta::worst_slack -max] [sta::worst_slack -min]]
