# =============================================================================
# layout_hooks.tcl    Layout tool commands and messages used by the stages
# =============================================================================

# The stages keep to OpenROAD's commands. What only the layout tool has, and
# every reading of a tool's message text, stands here.

# =============================================================================
# Constraints
# =============================================================================

# A constraint that matches nothing stops the flow
proc read_constraints {file} {
    tee -quiet -variable messages [list read_sdc $file]
    puts -nonewline $messages
    if {[regexp -line {^.*not found.*$} $messages line]} {
        error "$file matches nothing: $line"
    }
}

# Late arrival of a clock's rising edge at a pin, in one corner
proc clock_arrival_at {clock pin corner} {
    tee -quiet -variable text [list report_arrival -scene $corner -digits 4 $pin]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "no arrival of $clock at $pin:\n$text"
    }
    return $late
}

# =============================================================================
# Placement
# =============================================================================

# The seed of the placer's random choices, where PLACE_SEED draws a
# placement other than the release's
proc placement_draw {} {
    if {[info exists ::env(PLACE_SEED)]} {
        return [list -random_seed $::env(PLACE_SEED)]
    }
    return {}
}

# =============================================================================
# Clock trees and routing layers
# =============================================================================

# Trees on the listed nets, or from the clock sources where none is listed
proc build_clock_trees {nets buffers root cluster distance max_slew max_skew} {
    set options [list \
        -buf_list                 $buffers \
        -root_buf                 $root \
        -sink_clustering_size     $cluster \
        -distance_between_buffers $distance \
        -max_slew                 $max_slew \
        -max_skew                 $max_skew]
    if {[llength $nets]} {
        lappend options -clk_nets $nets
    }
    clock_tree_synthesis {*}$options
}

proc route_nets_on_layers {layers nets} {
    set_net_routing -layers $layers $nets
}

# =============================================================================
# Routed database
# =============================================================================

proc extract_for_timing {rules} {
    extract_parasitics -ext_model_file $rules -for_timing
}

# Rounds of repair on extracted wires, each routed and kept only if it gains.
# Its own antenna repair places buffers without the padding, so the stage
# repairs antennas itself after the last round.
proc repair_on_routes {rounds hold_margin rules slew_margin cap_margin bottom top} {
    repair_routed_timing \
        -skip_antennas \
        -rounds       $rounds \
        -setup_margin 0.0 \
        -hold_margin  $hold_margin \
        -extract_args [list -ext_model_file $rules] \
        -design_args  [list -slew_margin $slew_margin -cap_margin $cap_margin] \
        -route_args   [list -bottom_routing_layer $bottom -top_routing_layer $top]
}

# The router's markers mended, and the count left
proc mend_route_markers {} {
    return [finish_route]
}

# Opens and loops in the wiring of the routed nets
proc wiring_faults {} {
    return [check_wiring]
}

# Markers of the router's own rule check on the wires as they stand
proc router_markers {} {
    tee -quiet -variable messages {detailed_route -check_only}
    puts -nonewline $messages
    if {![regexp {Number of violations = (\d+)} [lindex [regexp -all -inline {Number of violations = \d+} $messages] end] -> count]} {
        error "the router's check gave no count"
    }
    return $count
}

# =============================================================================
# Metal patch
# =============================================================================

# Every shape of a net's wiring, patches included, as {via VIA X Y} or
# {rect LAYER X0 Y0 X1 Y1}. The path iterator that OpenROAD's Tcl offers
# leaves out the router's small patch rectangles.
proc wire_shape_list {wire} {
    set shapes {}
    set shape  [odb::new_dbShape]
    set pieces [odb::new_dbWireShapeItr]
    $pieces begin $wire
    while {[$pieces next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            lappend shapes [list via $via {*}[$shape getViaXY]]
        } else {
            lappend shapes [list rect [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return $shapes
}

# =============================================================================
# Power
# =============================================================================

# The sign-off's activity file sets each pin and port through two timer
# commands that the layout tool lacks. Its own set_power_activity stands in,
# and takes transitions per time unit where the file gives them per second.
# The file keeps its figures in a namespace that must exist before it is read.
proc read_activity {file} {
    proc ::sta::set_power_pin_activity {pin density duty} {
        set_power_activity -pins $pin -density [expr {$density * [sta::time_ui_sta 1.0]}] -duty $duty
    }
    proc ::sta::set_power_input_port_activity {port density duty} {
        set_power_activity -input_ports $port -density [expr {$density * [sta::time_ui_sta 1.0]}] -duty $duty
    }
    namespace eval ::so {}
    uplevel #0 [list source $file]
}
