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


# =============================================================================
# Power at the workload
# =============================================================================

# Release 2.0 had to draw at least 10% less than revision 1.1 (56.62 mW in
# its release run, so at most 50.9 mW), or at most the gating plan's estimate
# where that is lower. The plan (specification, section 12.5) estimated
# 33.67 mW with the bank masks held high and 33.83 mW once that hold was
# dropped; the lower figure is the goal, and release 3.0 keeps it.
[[goal]]
figure = "power_mw"
max    = 33.67


# =============================================================================
# Cell area
# =============================================================================

# Release 3.0 must place at least 5% less cell area than release 2.0
# (1,295,990 um2 in sign-off run S10, so at most 1,231,190 um2), or at most
# the area plan's estimate (specification, section 13.7) where that is lower.
# The estimate, 1,263,300 um2, is higher, so the 5% bound is the goal.
[[goal]]
figure = "cell_area_um2"
max    = 1231190


# =============================================================================
# Cases beyond the locked runs
# =============================================================================

# The locked bench runs four more cases of tests/cases, which answer
# mutants that its twelve runs leave alive: a core reset with the free map
# empty, a late format error on the sixth context slot, an age period that
# sets the upper half of the tick count, and packets of 1 to 32 cells
# dropped at a full ring, whose release must free the whole chain and no
# cell past its tail. Four more check faults found at the ports: stream
# packets under two bytes, CTRL written during a long full PPDU, the fragment
# rate of each kind of two-word fragment, and stream packets 512 words or
# more longer than PPDU_Length. One more holds ingress on bank 0 with a
# first stored word that is written together with the next word. They stand
# here because the design's own bench takes at most twelve runs.
[[extra_bench]]
top      = "bru_tb"
files    = ["tb/bru_tb.sv"]
plusargs = ["+test=reset_full", "+test=late_format_slot5", "+test=aging_long_period", "+test=ring_drop",
            "+test=short_stream", "+test=ctrl_full_write", "+test=kind_rate", "+test=long_stream",
            "+test=held_collision"]
