# =============================================================================
# settings.tcl    Floorplan, placement and scan settings of dlf_top
# =============================================================================

# =============================================================================
# Cells
# =============================================================================

# Enable flops are barred, so every register becomes a plain flop with a mux
# in front, whose scan twin is faster than the scan enable flop
set dont_use_cells {
    sky130_fd_sc_hd__probe_p_8
    sky130_fd_sc_hd__probec_p_8
    sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__edfxtp_1
    sky130_fd_sc_hd__edfxbp_1
}

set sram_master            sky130_sram_2kbyte_1rw1r_32x512_8
set clock_gate_cells       sky130_fd_sc_hd__sdlclkp_*
set tap_cell               sky130_fd_sc_hd__tapvpwrvgnd_1
set tie_cell               sky130_fd_sc_hd__conb_1
set site                   unithd

# =============================================================================
# Floorplan
# =============================================================================

# Utilization counts standard cells (scan flops in) and macros over the core
# less the keep-out. The die was sized to 46% at RTL freeze and is fixed
# since, and release 1.6's final netlist fills it to 48.1% (run r41).
set utilization            0.481
set aspect_ratio           1.5
set die_width              3140.26
set die_height             2097.12
set die_margin             5.44
set keepout_size           200.0

# Margins and channels around the two macro rows. The street between the
# rows takes the height that they leave.
set south_margin           80.0
set north_margin           210.0
set read_channel           40.0
# The channel between banks carries the write buses of two macros and the
# clock trunk down to the south margin, and overflowed at 40 um (run r06)
set write_channel          100.0
set channel_corner         40.0
set macro_halo             4.0
set min_row_width          14.0
set tap_distance           14.0

# SRAM top edges stand this far above a multiple of the grid step
set sram_grid_step         6.9
set sram_top_offset        0.8

# =============================================================================
# Routing
# =============================================================================

set min_routing_layer      met1
set max_routing_layer      met4
set clock_pin_layer        met4
set side_pin_layer         met3
set south_pin_layer        met2
# Share of each layer's tracks that global routing leaves to detailed
# routing. Cell pins are reached on met1 and met2. met3 and met4 carry no
# cell pin and lose their blocked tracks to the grid and the reserved
# tracks already. In run r05 detailed routing finished clean from global
# routes 1,064 tracks over a flat 0.2.
set route_adjustments      {met1 0.2 met2 0.05 met3 0.0 met4 0.0}
set route_overflow_limit   0

# Rounds of padding around edges that stay over capacity after repair
set congestion_rounds      5

# Shares that global routing takes where the relief rounds end with edges
# still over, before it routes again with relief rounds of its own. On the
# seed placements every such edge was a track over the share kept for
# detailed routing, with free tracks left, at the street's south edge
# beside the mouth of the channel that brings the clock trunk up, and the
# padding moved the excess from edge to edge (runs r35, r39). The
# release's placements route without relief rounds and never come here.
set route_fallback_adjustments {met1 0.15 met2 0.05 met3 0.0 met4 0.0}

# Of the met4 tracks clear of the macros, every fourth, counted from the
# die's first, is kept free for the SoC
set reserved_layer         met4
set reserved_track_step    4

# Whether the grid stage moves straps that pdngen adds off the reserved
# tracks
set shift_straps_off_tracks 0

# =============================================================================
# Power grid
# =============================================================================

set rail_width             0.48
set met4_strap_width       1.6
set met4_strap_tracks      32
set met5_strap_width       1.6
set met5_strap_pitch       27.2

# =============================================================================
# Placement
# =============================================================================

set place_density          0.55
set street_density_limit   0.55
set density_window         100.0
set pad_sites              1
set pad_pin_count          5

# Sites each side of the same cells while the routing stage legalizes its
# repair and its relief rounds
set route_pad_sites        1

# Whether global placement is kept in the street, out of the row ends and
# the margins as well as the channels
set place_street_only      0

# Register places held through the scan stage's global placement
# (hold_register_places in flow/common.tcl), from which the placement
# stage's incremental global placement starts with them free: those of run
# r40's placed layout, whose clock trees met every target. Global placement of a changed netlist otherwise draws a new
# arrangement. On the netlist of commit be1e972 it drew 45% of the leaf
# entries' registers into the street's southern 300 um (30% in run r40)
# and 373 of them out of the street, which took the gated leaves from 799
# to 1063, clk's insertion over its target and the clock network over its
# goal, and left global routing with 63 congested edges (run r41).
set register_places        flow/places/dlf_top.txt

# =============================================================================
# Spare cells
# =============================================================================

# Clusters on a grid over the street, and one among the register file's
# configuration registers, whose flops run on their clock
set spare_prefix           spare
set spare_columns          12
set spare_rows             4
set spare_register_file    u_axil_regs
set spare_register_clock   cfg_clk

# Cells of each function in a cluster whose area holds the mean count of
# standard cells. The count scales with the cells around the point, within
# the limits, and the register file's cluster takes the upper one.
set spare_mix {
    inverter    sky130_fd_sc_hd__inv_2      2
    nand2       sky130_fd_sc_hd__nand2_2    2
    nor2        sky130_fd_sc_hd__nor2_2     2
    and2        sky130_fd_sc_hd__and2_2     2
    or2         sky130_fd_sc_hd__or2_2      2
    xor2        sky130_fd_sc_hd__xor2_2     1
    mux2        sky130_fd_sc_hd__mux2_2     1
    buffer      sky130_fd_sc_hd__buf_8      1
    flop        sky130_fd_sc_hd__sdfxtp_1   2
    reset_flop  sky130_fd_sc_hd__sdfrtp_1   1
}
set spare_scale_limits     {0.5 2.0}

# Flops only where the cluster's area holds a leaf cluster of registers on
# its clock. A spare flop far from other sinks needs a branch of its own and
# lengthened the whole tree (mean clk arrival +0.59 ns at placement with
# flops in every cluster).
set spare_flop_registers   32
set spare_cells_per_tie    4
set spare_cluster_width    30.0
set spare_channel_clearance 60.0

# =============================================================================
# Clock tree
# =============================================================================

set clock_ports            {clk cfg_clk tb_clk}

# The core clock's trunk cuts the street three times and ends in eight
# taps, with inverters on its long wires. Each cut falls where the sinks'
# weight halves, so that the dense half of the street gets taps of its
# own. The register clock's single tap stands this far inside the east
# edge, at the height of its pin.
set clock_input_buffer     sky130_fd_sc_hd__buf_16
set clock_trunk_cell       sky130_fd_sc_hd__clkinv_16
set clock_trunk_splits     3
set clock_trunk_weighted   1
set register_clock_reach   220.0
set clock_trunk_layers     met3-met4

# Behind each tap, leaf clusters of registers and levels of at most a
# dozen cells, until the tap's roots drive 36 cells or fewer, 6 to a root.
# The release's placements keep 24 or fewer at each tap. Seed placements
# that spread a leaf's entries over the street hold up to half as many
# gate copies again, and a level more behind their taps put clk at 3.5 to
# 3.8 ns; six roots a tap kept them to 3.2 to 3.33 ns at the tree stage,
# and left the release's trees as they were (run r35).
# The levels are clock buffers, which draw a fifth less power a stage than
# plain ones for some 40 ps more at the slow corner (Liberty tables), and
# the roots are clock inverters of size 8, as the odd trunk needs (run r19
# trials).
set clock_root_buffer      sky130_fd_sc_hd__clkbuf_16
set clock_root_inverter    sky130_fd_sc_hd__clkinv_8
set clock_cluster_size     32
set clock_fanout           12
set clock_top_items        36
set clock_root_fanout      6

# Each leaf is driven by a small clock inverter and a large one. A leaf of
# 0.15 pF then rises in about 0.11 ns at the typical corner, against the
# clock-pin limit of 150 ps there; clusters whose estimated load passes it
# are split. Wire capacitance per um of the leaf nets, in pF, as extracted
# at the typical corner in run r11 (0.098 pF on 722 um to 0.22 pF on
# 1,874 um).
set clock_leaf_cells       {sky130_fd_sc_hd__clkinv_2 sky130_fd_sc_hd__clkinv_16}
set clock_leaf_load        0.15
set clock_leaf_reach       200.0
set clock_leaf_wire_cap    0.000120

# Clock pins this near a macro row's edge, in um, count as the street's
set clock_edge_margin      5.0

# Whether the levels above the leaves are split at the street's edges as
# the leaves are, so that no level cell drives both a row's or margin's
# gates and the street's
set clock_levels_by_side   0

# A gate drives its registers itself where two copies hold them, each with
# up to 8 registers within 150 um. The gate's output rises in 0.12 ns into
# 0.035 pF and 0.16 ns into 0.05 pF at the typical corner (Liberty
# tables): groups whose estimated load passes the limit are split further.
# In run r11, copies with 8 registers on some 160 um of wire loaded 0.041
# to 0.043 pF, of which 0.027 pF wire, and drove their clock pins at 0.13
# to 0.15 ns.
set clock_gate_cell        sky130_fd_sc_hd__sdlclkp_4
set clock_gate_sinks       8
set clock_gate_reach       150.0
set clock_gate_load        0.040
set clock_gate_wire_cap    0.000177
set clock_gate_direct_copies 2

# The gates that get gated leaves: those of the leaf buffers (on 1.3% of
# the workload's cycles), the register file (0.05%) and the merge control
# (0.1%), but not the filter window's (82%), as run r18 measured, and
# those of the merge nodes (0.5% to 84%, 22% on average, on release 1.6's
# workload in trial p1 of run r33). A gated
# leaf holds up to 16 registers, split further where the estimated load
# passes 0.10 pF, and is driven by a pair of clock inverters behind its
# gate, so that a leaf loaded well over its estimate keeps its clock pins'
# slew. A clock buffer in place of the pair, on the same estimate, drove a
# leaf of four registers 470 um apart, 0.15 pF once routed, at 172 ps at
# the typical corner (run r20).
set clock_gated_leaf_gates {*u_leaf.gen_buffer* *u_node.u_gate* *u_config_gate* *u_merge_ctrl*}
set clock_gated_cells      {sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16}
set clock_gated_sinks      16
set clock_gated_load       0.10

# Registers of a gate that stand in two clumps at least this far apart
# along the wider side of their box are cut at the widest gap, where they
# would be halved at the middle register. Seed placements fold a leaf
# entry's 64 registers into two bands of the street, and a halving that
# takes some of one band with the other leaves a leaf over its load,
# split again. The cut took 4% to 10% of the seeds' gate copies off (1,288
# to 1,168 on dlf_top's seed 2), and the release's placements, with no
# such gap, keep their trees byte for byte (run r39). The merge nodes'
# gates keep their reach instead.
set clock_gated_gap        400.0

# A merge node's gate clocks its 272 entry registers, which stand bit by
# bit beside the node's selects. Its gated leaves hold up to 32 registers
# and 0.15 pF, as the ungated leaves do, so that the nodes' registers take
# about as many leaves as they took ungated. Gates of 68 registers in
# leaves of 16 took 485 gated leaves for the 4,080 registers, whose copies
# put a second level of clock buffers behind five of the eight taps and
# the latest register 0.4 ns later (trial s1 of run r33). A cluster spans
# at most 400 um across its registers' box (width and height together):
# on trial p5 a cluster of eight registers in two groups 450 um apart
# loaded 0.207 pF once routed, 0.194 pF of it wire, and its clock pins saw
# 144.2 ps at the typical corner. Half the nodes' clusters span less than
# 110 um.
set clock_wide_gated_gates {*u_node.u_gate*}
set clock_wide_gated_sinks 32
set clock_wide_gated_load  0.15
set clock_wide_gated_reach 400.0

# The test clock's tree is the tree builder's. Slew at the slow corner: at
# 0.25 ns the typical corner read up to 167 ps at the clock pins, over its
# limit of 150 ps.
set clock_buffers          {sky130_fd_sc_hd__buf_16}
set clock_buffer_distance  1000.0
set clock_max_slew         0.22
set clock_max_skew         0.25

# Leaves and gates whose latest register is more than the tolerance ahead
# of the clock's latest take delay cells of some 0.5 ns at the slow corner
# while the gap is wider than the coarse gap, and clock buffers of some
# 0.2 ns after that. A tolerance of 0.40 ns left a skew of 0.45 ns on the
# routed block, against the specification's 0.6 ns, with a third fewer
# delay cells than 0.30 ns (run r19 trials).
set clock_balance_tolerance 0.40
set clock_coarse_gap       0.70
set clock_delay_cell       sky130_fd_sc_hd__clkdlybuf4s25_2
set clock_trim_cell        sky130_fd_sc_hd__clkbuf_4
set clock_max_delays       12

# =============================================================================
# Timing repair
# =============================================================================

set setup_margin           0.05
set hold_margin            0.10

# Slew and load limits are met with a margin, in percent, as sign-off reads
# the slow corner with the maximum RC of the kit's rules
set slew_margin            20
set cap_margin             20

# =============================================================================
# Routing stages
# =============================================================================

# Antenna repair keeps this share under the rule's ratio, as the router's
# later detours can add to a net
set diode_cell             sky130_fd_sc_hd__diode_2
set antenna_margin         30
set fill_cells             {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
set route_end_iteration    64
set antenna_rounds         3
set eco_rounds             3

# =============================================================================
# Decap
# =============================================================================

# Capacitance of each decap cell in fF, from the kit's netlist at the tt
# corner and 1.60 V (flow/decap_cap.spice)
set decap_cells {
    sky130_fd_sc_hd__decap_12  51.1
    sky130_fd_sc_hd__decap_8   31.4
    sky130_fd_sc_hd__decap_6   21.5
    sky130_fd_sc_hd__decap_4   11.6
    sky130_fd_sc_hd__decap_3    6.7
}
set decap_clock_reach      10.0
set decap_dense_density    0.50

# Decap needed by the whole block in pF, and by the logic in fF per um2 of
# standard-cell area, which each street window needs for its own cells,
# as derived at 100 MHz from release 1.4's power by part (run r25)
set decap_need             4810.0
set decap_need_density     2.66

# =============================================================================
# Scan
# =============================================================================

# Asynchronous inputs, each of which enters a synchronizer
set asynchronous_inputs    {rst_n cfg_rst_n tb_rst_n}

# Chains per clock, numbered in this order on scan_in and scan_out
set scan_chains {
    clk      14
    cfg_clk  1
    tb_clk   1
}

# =============================================================================
# Derivative and trial settings
# =============================================================================

# A derivative block reads what differs from a file of its own, which the
# make variable BLOCK selects
if {[info exists ::env(BLOCK_SETTINGS)] && $::env(BLOCK_SETTINGS) ne ""} {
    source $::env(BLOCK_SETTINGS)
}

# A trial run reads its changes from a file of its own
if {[info exists ::env(TRIAL_SETTINGS)]} {
    source $::env(TRIAL_SETTINGS)
}
