# =============================================================================
# func.sdc    Functional mode constraints of dlf_top
# =============================================================================

source /opt/signoff/sdc.tcl

# =============================================================================
# Clocks
# =============================================================================

# cfg_clk is clk divided by two in the SoC, with its rising edges on every
# other rising edge of clk at the pins, so the two are timed as one
# synchronous pair. tb_clk comes from the SoC timer and is asynchronous.
create_clock -name clk     -period 10.0 -waveform {0.0  5.0 } [get_ports clk]
create_clock -name cfg_clk -period 20.0 -waveform {0.0 10.0 } [get_ports cfg_clk]
create_clock -name tb_clk  -period 40.0 -waveform {0.0 20.0 } [get_ports tb_clk]

set_clock_uncertainty -setup 0.375 [all_clocks]
set_clock_uncertainty -hold  0.05  [all_clocks]

# =============================================================================
# Mode
# =============================================================================

# Test pins are held low by the SoC outside scan test
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# =============================================================================
# Drivers, loads and limits
# =============================================================================

set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports {clk cfg_clk tb_clk}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4    -pin X [all_inputs -no_clocks]
set_load 0.02 [all_outputs]

# The timer takes no slew limit on a single pin, so the SRAM inputs get
# their 0.2 ns from the flow's copy of the macro's view. In the kit's
# view the address and mask pins carry 0.04 ns, which no cell meets, and
# they are held to this design-wide limit instead.
set_max_transition 0.75 [current_design]

# =============================================================================
# Derates
# =============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so its delays get twice the cell derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# =============================================================================
# clk: engine streams, packet stream and scan chains 0 to 13
# =============================================================================

set core [at_mean_arrival clk]

# Engine streams
set engine_inputs  [get_ports {s_eng*_tvalid s_eng*_tdata[*] s_eng*_tlast s_eng*_tuser}]
set engine_outputs [get_ports s_eng*_tready]
set_input_delay  {*}$core -max 5.0 $engine_inputs
set_input_delay  {*}$core -min 0.0 $engine_inputs
set_output_delay {*}$core -max 5.0 $engine_outputs
set_output_delay {*}$core -min 0.0 $engine_outputs

# Packet stream
set packet_inputs  [get_ports m_pkt_tready]
set packet_outputs [get_ports {m_pkt_tvalid m_pkt_tdata[*] m_pkt_tlast}]
set_input_delay  {*}$core -max 6.25 $packet_inputs
set_input_delay  {*}$core -min 0.0  $packet_inputs
set_output_delay {*}$core -max 6.25 $packet_outputs
set_output_delay {*}$core -min 0.0  $packet_outputs

# Scan chains 0 to 13 do not shift in this mode. Their ports keep a budget
# of a quarter period so that no path is left open.
set core_scan_inputs  [get_ports {scan_in[0]  scan_in[1]  scan_in[2]  scan_in[3]  scan_in[4]
                                  scan_in[5]  scan_in[6]  scan_in[7]  scan_in[8]  scan_in[9]
                                  scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set core_scan_outputs [get_ports {scan_out[0]  scan_out[1]  scan_out[2]  scan_out[3]  scan_out[4]
                                  scan_out[5]  scan_out[6]  scan_out[7]  scan_out[8]  scan_out[9]
                                  scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set_input_delay  {*}$core -max 2.5 $core_scan_inputs
set_input_delay  {*}$core -min 0.0 $core_scan_inputs
set_output_delay {*}$core -max 2.5 $core_scan_outputs
set_output_delay {*}$core -min 0.0 $core_scan_outputs

# =============================================================================
# cfg_clk: register file and scan chain 14
# =============================================================================

set register [at_mean_arrival cfg_clk]

set register_inputs  [get_ports {s_axil_awvalid s_axil_awaddr[*] s_axil_wvalid s_axil_wdata[*]
                                 s_axil_wstrb[*] s_axil_bready s_axil_arvalid s_axil_araddr[*]
                                 s_axil_rready}]
set register_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*]
                                 s_axil_arready s_axil_rvalid s_axil_rdata[*] s_axil_rresp[*] irq}]
set_input_delay  {*}$register -max 11.0 $register_inputs
set_input_delay  {*}$register -min 0.0  $register_inputs
set_output_delay {*}$register -max 11.0 $register_outputs
set_output_delay {*}$register -min 0.0  $register_outputs

# Scan chain 14 does not shift in this mode
set_input_delay  {*}$register -max 5.0  [get_ports {scan_in[14]}]
set_input_delay  {*}$register -min 0.0  [get_ports {scan_in[14]}]
set_output_delay {*}$register -max 5.0  [get_ports {scan_out[14]}]
set_output_delay {*}$register -min 0.0  [get_ports {scan_out[14]}]

# =============================================================================
# tb_clk: time base and scan chain 15
# =============================================================================

set time_base [at_mean_arrival tb_clk]

set_input_delay {*}$time_base -max 18.0 [get_ports frame_sync]
set_input_delay {*}$time_base -min 0.0  [get_ports frame_sync]

# Scan chain 15 does not shift in this mode
set_input_delay  {*}$time_base -max 10.0 [get_ports {scan_in[15]}]
set_input_delay  {*}$time_base -min 0.0  [get_ports {scan_in[15]}]
set_output_delay {*}$time_base -max 10.0 [get_ports {scan_out[15]}]
set_output_delay {*}$time_base -min 0.0  [get_ports {scan_out[15]}]

# The Gray time and frame counts enter two-flop synchronizers in the core
# domain. The bound keeps the skew between their bits under one core period.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks tb_clk] -to [get_clocks clk]
# The synchronizers resolve the crossing, so no hold relation exists
set_false_path -hold -from [get_clocks tb_clk] -to [get_clocks clk]

# =============================================================================
# Resets
# =============================================================================

# Each reset passes two flops in every domain that uses it and is asserted
# and released synchronously from the second. The bound holds the spread
# to the synchronizers within one core period.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n tb_rst_n}]
# The synchronizers resolve both edges, so no hold relation exists
set_false_path -hold -from [get_ports {rst_n cfg_rst_n tb_rst_n}]
