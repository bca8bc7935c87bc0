# ----------------------------------------------------------------------------
# tie_fanout.tcl : one tie cell for each load
# ----------------------------------------------------------------------------

# Without a cell pin, laypnr repairs the loads of every tie cell at once.
repair_tie_fanout
