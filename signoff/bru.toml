# -----------------------------------------------------------------------------
# bru.toml : sign-off configuration of the BRU block
# -----------------------------------------------------------------------------

include = ["signoff/bru.limits.toml", "signoff/bru_common.toml"]
design  = "design.json"

# =============================================================================
# Built views
# =============================================================================

[files]
synth = "build/bru/synth.v"
def   = "build/bru/eco.def"
gds   = "build/bru/final.gds"

