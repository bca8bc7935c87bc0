# ----------------------------------------------------------------------------
# route_overflow.tcl : overflow figures from the global route messages
# ----------------------------------------------------------------------------

# GRT-9010 counts the tracks over the derated capacity, and GRT-9011 gives
# the share of the die over what detailed routing can fill. A missing GRT-9011
# leaves the share at -1, which stops the flow.
set derated_overflow 0
set crowded_share -1
foreach line [split $route_messages "\n"] {
  regexp {GRT-9010\] \d+ gcell edges exceed the adjusted capacity by (\d+) tracks} $line -> derated_overflow
  regexp {GRT-9011\].* ([\d.]+)% of the die is above 100%} $line -> crowded_share
}
