# ----------------------------------------------------------------------------
# views.tcl : BRU hand-off view settings
# ----------------------------------------------------------------------------

# Corner roles
# The role picks the grade's derates when the constraints are read.
set view_roles {
  slow_1p08V_125C slow
  typ_1p20V_25C   typical
  fast_1p32V_m40C fast
}

# Corner capacitance
# The extraction rules are nominal only. The rc max and rc min parasitics
# scale every capacitance by the spread of the kit's max and min rule sets,
# which sign-off applies too.
set view_capacitance {
  slow_1p08V_125C 1.12
  typ_1p20V_25C   1.00
  fast_1p32V_m40C 0.88
}
