# =============================================================================
# dlf_top.toml    Sign-off of the block
# =============================================================================

include = ["signoff/dlf_top.limits.toml", "signoff/dlf_top.setup.toml"]
design  = "design.json"

# Each tool's time-out is multiplied by this. The sign-off's own choice of
# 3 stopped dlf_top's DRC after 90 minutes in run r36, short of its end.
patience = 5

[files]
synth = "build/flow/synth/dlf_top.v"
def   = "build/flow/layout/11_final.def"
gds   = "build/flow/layout/dlf_top.gds"

# -----------------------------------------------------------------------------
# Clock-pin slew at tt_025C_1v80
# -----------------------------------------------------------------------------

# The specification's target, 5% inside the limit of 150 ps
[limits]
clock_slew_ps = 142.5

# -----------------------------------------------------------------------------
# Power on the workload at ss_100C_1v60
# -----------------------------------------------------------------------------

# Release 1.3's 22.0 mW goal at 80 MHz, the same energy a cycle
[[goal]]
figure = "clock_power_mw"
max    = 27.5

# Release 1.3's 119.0 mW goal at 80 MHz, the same energy a cycle
[[goal]]
figure = "power_mw"
max    = 148.75

# Release 1.3's 15,048.5 cycles at 10 ns, so the window is not shortened
[[goal]]
figure = "workload_ns"
min    = 150485.0
