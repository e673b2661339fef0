# =============================================================================
# dlf_top.toml    Sign-off of release 1.1, the base layers
# =============================================================================

include = ["signoff/dlf_top.limits.toml", "signoff/dlf_top.setup.toml"]
design  = "design.json"

[files]
synth = "build/flow/synth/dlf_top.v"
def   = "build/flow/layout/11_final.def"
gds   = "build/flow/layout/dlf_top.gds"
