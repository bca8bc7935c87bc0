# -----------------------------------------------------------------------------
# bru_eco1.toml : sign-off configuration of BRU revision 1.1
# -----------------------------------------------------------------------------

include = ["signoff/bru.limits.toml", "signoff/bru_common.toml"]
design  = "build/eco1/design.json"     # written by make eco1-src from design.json

# =============================================================================
# Built views
# =============================================================================

# The reference netlist is the synthesis of the patched RTL, so the layout of
# the ECO is proved against revision 1.1 and not against 1.0.
[files]
synth = "build/eco1/synth.v"
def   = "build/eco1/eco1.def"
gds   = "build/eco1/final.gds"

# =============================================================================
# Frozen database of release 1.0
# =============================================================================

# The ECO rewires spare cells and reroutes the touched nets on Metal1 to
# Metal5 and Via1 to Via4, which are therefore not held. Cells, places, fill,
# pins and outline stay those of 1.0, and so do the layers listed, which
# carry the grid and are left to the chip. A spare flip-flop joins the
# core_clk tree as a sink, so the clock tree is not held.
[frozen]
start  = "build/bru/eco.def"
keep   = ["base_layers", "pins", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "metal-only revision on spare cells: Metal1 and Via1 reach the spares' pins and Metal2 to Metal5 with Via2 to Via4 carry the rerouted nets, while TopVia1 and TopMetal1 hold the grid straps and block supply pins and TopVia2 and TopMetal2 belong to the chip"

# =============================================================================
# ECO goals
# =============================================================================

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "nets_rerouted"
