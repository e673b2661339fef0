# =============================================================================
# dlf_top_eco.toml    Sign-off of release 1.2, the metal patch
# =============================================================================

name    = "dlf_top"
include = ["signoff/dlf_top.limits.toml", "signoff/dlf_top.setup.toml"]
design  = "eco/design.json"

[files]
synth = "build/eco/synth/dlf_top.v"
def   = "build/eco/layout/eco_final.def"
gds   = "build/eco/layout/dlf_top.gds"

# The routed block of release 1.1, rebuilt from its own sources by make
[frozen]
start  = "build/flow/layout/11_final.def"
keep   = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
reason = "release 1.2 changes the metal and via masks alone, on spare cells that release 1.1 placed"
