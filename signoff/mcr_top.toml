# ----------------------------------------------------------------------------
# mcr_top.toml  Sign-off configuration of the top with its eight slices
# ----------------------------------------------------------------------------
# Release 1.0: the top's layout as the flow builds it from the RTL.
include = ["signoff/mcr_top.limits.toml", "flow/mcr_top/power_sources.toml", "signoff/mcr_top.common.toml"]
design  = "designs/mcr_top.json"
patience = 3

[files]
synth = "build/mcr_top/synth/mcr_top.v"
def   = "build/mcr_top/final/mcr_top.def"
gds   = "build/mcr_top/final/mcr_top.gds"
