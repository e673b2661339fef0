# =============================================================================
# dlf_top_compact.limits.toml    Sign-off limits of the compact derivative
# =============================================================================

kind  = "block"
kit   = "sky130hd"
cells = 72000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "met4"
top_supply_layer = "met5"

# Static IR drop at the slow corner, each SRAM taken at 3 mW at 80 MHz,
# scaled to 3.75 mW for full rate at 100 MHz
[power]
corner = "ss_100C_1v60"
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 3.75

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

# 100 MHz grade from release 1.4 (80 MHz, 12.5 ns, up to release 1.3)
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name           = "cfg_clk"
modes          = ["func"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name           = "tb_clk"
modes          = ["func"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.375]

# Scan shift at 25 MHz on every clock port
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.375]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------

# The SoC's delays stay as at 80 MHz, so the block takes the whole of the
# shorter cycle

# Engine streams
[[timing.port]]
name      = "s_eng*"
modes     = ["func"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Packet stream to the DMA
[[timing.port]]
name      = "m_pkt_*"
modes     = ["func"]
input_ns  = [0.0, 6.25]
output_ns = [0.0, 6.25]

# Register file
[[timing.port]]
name      = "s_axil_*"
modes     = ["func"]
input_ns  = [0.0, 11.0]
output_ns = [0.0, 11.0]

[[timing.port]]
name      = "irq"
modes     = ["func"]
output_ns = [0.0, 11.0]

# Time base
[[timing.port]]
name      = "frame_sync"
modes     = ["func"]
input_ns  = [0.0, 18.0]

# -----------------------------------------------------------------------------
# Bench figures
# -----------------------------------------------------------------------------

# One detection per core cycle through the merge tree
[[goal]]
figure = "bench_merge_rate_pct"
min    = 100.0

# Tile close to its first detection beat
[[goal]]
figure = "bench_tile_latency_cycles"
max    = 16

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

# The second SoC's slot, at most 2950 x 1870 um
[[goal]]
figure = "die_width_um"
max    = 2950.0

[[goal]]
figure = "die_height_um"
max    = 1870.0

[[goal]]
figure = "die_area_um2"
max    = 5516500
