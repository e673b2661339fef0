# =============================================================================
# dlf_top.setup.toml    Modes, ports and checks of the block
# =============================================================================

# cfg_clk is clk divided by two in the SoC, with aligned rising edges
related_clocks = [["cfg_clk", "clk"]]

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef  = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# The view limits these pins to a 0.04 ns slew, which no cell of the kit
# meets. They are held to the constraints' 0.75 ns instead.
[[timing.macro_pin]]
name   = ["*.u_macro/addr0", "*.u_macro/addr1", "*.u_macro/wmask0"]
reason = "the SRAM view's 0.04 ns input slew limit on address and mask pins is met by no cell"

# -----------------------------------------------------------------------------
# Ports
# -----------------------------------------------------------------------------

# Clock ports come from the SoC's clock buffers, all other inputs from its
# logic, and every output drives 20 fF
[[timing.port]]
name   = "*clk"
driver = "sky130_fd_sc_hd__clkbuf_8"

[[timing.port]]
name    = "*"
driver  = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# Scan ports take a quarter of their clock's period in both modes
[[timing.port]]
name       = "scan_*"
input_pct  = [0.0, 25.0]
output_pct = [0.0, 25.0]

# The functional ports keep their budgets while the chains shift
[[timing.port]]
name      = "s_eng*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name      = "m_pkt_*"
modes     = ["shift"]
input_ns  = [0.0, 6.25]
output_ns = [0.0, 6.25]

[[timing.port]]
name      = "s_axil_*"
modes     = ["shift"]
input_ns  = [0.0, 11.0]
output_ns = [0.0, 11.0]

[[timing.port]]
name      = "irq"
modes     = ["shift"]
output_ns = [0.0, 11.0]

[[timing.port]]
name     = "frame_sync"
modes    = ["shift"]
input_ns = [0.0, 18.0]

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "cfg_rst_n"]
modes  = ["func"]
reason = "outside resets, asserted and released through two-flop synchronizers on clk and cfg_clk"

[[crossing]]
scheme = "reset"
from   = ["tb_rst_n"]
to     = ["u_timebase.u_tb_reset_sync.first_stage", "u_timebase.u_flag_reset_sync.first_stage"]
modes  = ["func"]
reason = "outside reset, asserted and released through two-flop synchronizers on tb_clk for the time base and on clk for the timestamp flag"

[[crossing]]
scheme = "synchroniser"
from   = ["u_timebase.time_gray", "u_timebase.frame_gray"]
reason = "Gray time and frame counts from tb_clk into two-flop synchronizers on clk"

[[crossing]]
scheme = "static"
from   = ["scan_en", "test_mode"]
reason = "test pins, held low by the SoC in functional mode and high by the tester while it shifts"

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by location in the layout"

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

[power]
workload = "test=workload"

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["s_axil_bresp", "s_axil_rresp"]
reason = "the register file answers every access with OKAY"

[[allow]]
what   = "unread_input"
names  = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]",
          "s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]",
          "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]",
          "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]",
          "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]",
          "s_axil_wstrb[2]", "s_axil_wstrb[3]"]
reason = "registers are word aligned with address bits 1:0 ignored, and no field lies above bit 15, so the upper data bits and their strobes are never read"
