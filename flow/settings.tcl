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
# less the keep-out
set utilization            0.46
set aspect_ratio           1.5
set die_margin             5.44
set keepout_size           200.0

# Margins and channels around the two macro rows. The street between the
# rows takes the height that they leave.
set south_margin           80.0
set north_margin           210.0
set read_channel           40.0
set write_channel          40.0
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
set route_adjustment       0.2

# Every fourth met4 track, counted from the die's first, is kept free for the
# SoC outside the macros
set reserved_layer         met4
set reserved_track_step    4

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
set channel_density_limit  0.25
set density_window         100.0
set pad_sites              1
set pad_pin_count          5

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
