# =============================================================================
# dlf_top.toml    Sign-off of release 1.3
# =============================================================================

include = ["signoff/dlf_top.limits.toml", "signoff/dlf_top.setup.toml"]
design  = "design.json"

[files]
synth = "build/flow/synth/dlf_top.v"
def   = "build/flow/layout/11_final.def"
gds   = "build/flow/layout/dlf_top.gds"

# -----------------------------------------------------------------------------
# Power on the workload at ss_100C_1v60
# -----------------------------------------------------------------------------

# Release 1.2: 27.874 mW (run r17)
[[goal]]
figure = "clock_power_mw"
max    = 22.0

# Release 1.2: 124.482 mW (run r17)
[[goal]]
figure = "power_mw"
max    = 119.0

# Release 1.2: 188106.25 ns (run r17), so the window is not shortened
[[goal]]
figure = "workload_ns"
min    = 188106.25
