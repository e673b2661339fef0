# =============================================================================
# dlf_top_compact.toml    Sign-off of the compact derivative
# =============================================================================

# dlf_top's netlist laid out in the second SoC's slot. The limits are the
# derivative's own, with the slot as goals; modes, ports and checks are
# dlf_top's.
include = ["signoff/dlf_top_compact.limits.toml", "signoff/dlf_top.setup.toml"]
design  = "design.json"

# Each tool's time-out is multiplied by this. The sign-off's own choice of
# 3 stopped dlf_top's DRC after 90 minutes in run r36, short of its end.
patience = 5

[files]
synth = "build/flow/synth/dlf_top.v"
def   = "build/compact/layout/11_final.def"
gds   = "build/compact/layout/dlf_top.gds"

# -----------------------------------------------------------------------------
# Clock-pin slew at tt_025C_1v80
# -----------------------------------------------------------------------------

# The specification's target, 5% inside the limit of 150 ps
[limits]
clock_slew_ps = 142.5

# -----------------------------------------------------------------------------
# Power on the workload at ss_100C_1v60
# -----------------------------------------------------------------------------

# Release 1.4's goals: the same function and clocks in a shorter die
[[goal]]
figure = "clock_power_mw"
max    = 27.5

[[goal]]
figure = "power_mw"
max    = 148.75

[[goal]]
figure = "workload_ns"
min    = 150485.0
