# =============================================================================
# pin_plan.tcl    Pin places of the compact derivative, by rule
# =============================================================================

# Sourced by 3_pins.tcl for a block whose settings name a pin plan, after
# the street and the clock pins' tracks are known. It sets released_pins in
# the form of flow/pins.tcl: each pin's name, layer and rectangle in um.
#
# - West edge, met3: the four engine streams from south to north, each in
#   its own quarter of the street and centred there.
# - East edge, met3: the packet stream in the street's south half, and the
#   register interface with cfg_clk, cfg_rst_n and irq in its north half.
# - Within a group the ports keep the RTL's order, and a bus runs from bit
#   0 northwards, at pin_pitch on met3 tracks.
# - South edge: clk and tb_clk on their met4 tracks from 3_pins.tcl, the
#   scan pairs spread evenly over the core's width, scan_en beside clk, and
#   the other pins at release 1.2's distances from the die's east edge, on
#   met2 tracks.

set pin_tech [ord::get_db_tech]

proc track_grid {layer axis} {
    global block pin_tech
    set grid [$block findTrackGrid [$pin_tech findLayer $layer]]
    if {$axis eq "y"} {
        lassign [$grid getGridPatternY 0] origin count pitch
    } else {
        lassign [$grid getGridPatternX 0] origin count pitch
    }
    set dbu [$block getDbUnitsPerMicron]
    return [list [expr {$origin / double($dbu)}] [expr {$pitch / double($dbu)}]]
}

# A bus's bits from 0 upwards, in the netlist's names
proc bus_bits {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

proc engine_ports {engine} {
    return [concat s_eng${engine}_tvalid s_eng${engine}_tready [bus_bits s_eng${engine}_tdata 64] \
        s_eng${engine}_tlast s_eng${engine}_tuser]
}

set packet_ports [concat m_pkt_tvalid m_pkt_tready [bus_bits m_pkt_tdata 128] m_pkt_tlast]
set register_ports [concat cfg_clk cfg_rst_n \
    s_axil_awvalid s_axil_awready [bus_bits s_axil_awaddr 12] \
    s_axil_wvalid s_axil_wready [bus_bits s_axil_wdata 32] [bus_bits s_axil_wstrb 4] \
    s_axil_bvalid s_axil_bready [bus_bits s_axil_bresp 2] \
    s_axil_arvalid s_axil_arready [bus_bits s_axil_araddr 12] \
    s_axil_rvalid s_axil_rready [bus_bits s_axil_rdata 32] [bus_bits s_axil_rresp 2] irq]

# Groups of ports on a side edge, each centred in an equal share of the
# street, snapped to the layer's tracks
proc side_pins {groups x0 x1} {
    global street_y0 street_y1 pin_pitch side_pin_layer
    lassign [track_grid $side_pin_layer y] origin pitch
    set step  [expr {round($pin_pitch / $pitch)}]
    set share [expr {($street_y1 - $street_y0) / [llength $groups]}]
    set pins  {}
    set index 0
    foreach group $groups {
        set centre [expr {$street_y0 + ($index + 0.5) * $share}]
        set first  [expr {round(($centre - ([llength $group] - 1) * $step * $pitch / 2.0 - $origin) / $pitch)}]
        set first_y [expr {$origin + $first * $pitch}]
        set last_y  [expr {$first_y + ([llength $group] - 1) * $step * $pitch}]
        if {$first_y < $street_y0 + $index * $share || $last_y > $street_y0 + ($index + 1) * $share} {
            error [format "a group of %d pins at %.2f um does not fit %.1f um of the street" [llength $group] $pin_pitch $share]
        }
        set track $first
        foreach name $group {
            set y [expr {$origin + $track * $pitch}]
            lappend pins $name $side_pin_layer $x0 [expr {$y - 0.15}] $x1 [expr {$y + 0.15}]
            incr track $step
        }
        incr index
    }
    return $pins
}

set released_pins {}
lappend released_pins {*}[side_pins [list [engine_ports 0] [engine_ports 1] [engine_ports 2] [engine_ports 3]] 0.0 0.8]
lappend released_pins {*}[side_pins [list $packet_ports $register_ports] [expr {$die_x1 - 0.8}] $die_x1]

# South edge
lassign [track_grid $south_pin_layer x] south_origin south_pitch
proc south_track {x} {
    global south_origin south_pitch
    return [expr {$south_origin + round(($x - $south_origin) / $south_pitch) * $south_pitch}]
}
proc south_pin {name layer x} {
    if {$layer eq $::south_pin_layer} {
        return [list $name $layer [expr {$x - 0.07}] 0.0 [expr {$x + 0.07}] 0.485]
    }
    return [list $name $layer [expr {$x - 0.15}] 0.0 [expr {$x + 0.15}] 0.8]
}

lappend released_pins {*}[south_pin clk $clock_pin_layer $clock_x]
lappend released_pins {*}[south_pin tb_clk $clock_pin_layer $time_base_x]
lappend released_pins {*}[south_pin scan_en $south_pin_layer [south_track [expr {$clock_x + 27.37}]]]

set chain_count [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in*}]]
set chain_pitch [expr {($core_x1 - $core_x0) / $chain_count}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set x [south_track [expr {$core_x0 + ($chain + 0.5) * $chain_pitch}]]
    lappend released_pins {*}[south_pin "scan_in\[$chain\]" $south_pin_layer $x]
    lappend released_pins {*}[south_pin "scan_out\[$chain\]" $south_pin_layer [expr {$x + 8 * $south_pitch}]]
}

# Release 1.2's distances from the die's east edge, in um
foreach {name distance} {rst_n 804.15 frame_sync 768.27 test_mode 638.55 tb_rst_n 624.75} {
    lappend released_pins {*}[south_pin $name $south_pin_layer [south_track [expr {$die_x1 - $distance}]]]
}

# No two pins of an edge may overlap or stand closer than two tracks
set south_xs [lsort -real [lmap {name layer x0 y0 x1 y1} $released_pins {
    if {$y0 != 0.0} { continue }
    expr {($x0 + $x1) / 2}
}]]
foreach left [lrange $south_xs 0 end-1] right [lrange $south_xs 1 end] {
    if {$right - $left < 2 * $south_pitch} {
        error [format "south pins at %.3f and %.3f um stand too close" $left $right]
    }
}
