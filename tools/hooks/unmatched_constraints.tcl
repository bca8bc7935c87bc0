# ----------------------------------------------------------------------------
# unmatched_constraints.tcl : constraint reader warnings that match nothing
# ----------------------------------------------------------------------------

# laypnr words these warnings "does nothing" or "matches nothing", and the
# object lookups "not found".
foreach line [split $messages "\n"] {
  if {[regexp {not found|does nothing|matches nothing} $line]} {
    lappend unmatched [string trim $line]
  }
}
