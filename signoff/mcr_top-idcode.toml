# ----------------------------------------------------------------------------
# mcr_top-idcode.toml  Sign-off configuration of release 1.1
# ----------------------------------------------------------------------------
# Release 1.1 is a functional ECO on the routed top of release 1.0: the
# identification code reads version 2 (0x2A3C5001). The design is the
# patched copy of the RTL (eco/idcode.patch), the synthesized netlist that of
# the patched copy, and the layout the ECO stage's, made on 1.0's final
# database (flow/mcr_top/eco_idcode.tcl). The top's locked limits and every
# other setting are 1.0's.
include = ["signoff/mcr_top.limits.toml", "flow/mcr_top/power_sources.toml", "signoff/mcr_top.common.toml"]
design  = "designs/mcr_top-idcode.json"
patience = 3

[files]
synth = "build/mcr_top_idcode/synth/mcr_top.v"
def   = "build/mcr_top_idcode/final/mcr_top.def"
gds   = "build/mcr_top_idcode/final/mcr_top.gds"

# ============================================================================
# What the ECO keeps of release 1.0
# ============================================================================
[frozen]
start  = "build/mcr_top/final/mcr_top.def"
keep   = ["pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "release 1.1 changes two registers' next state by an ECO on the routed top of release 1.0, which keeps every start cell in its place"

# ============================================================================
# The ECO's own targets
# ============================================================================
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"
max    = 20

[[goal]]
figure = "cells_removed"
max    = 20

[[goal]]
figure = "nets_rerouted"
