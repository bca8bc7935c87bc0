# ----------------------------------------------------------------------------
# pins.tcl : BRU pin places
# ----------------------------------------------------------------------------

# Release 2.0 keeps every signal pin where release 1.0 placed it, so that its
# abstract drops into the chip in place of 1.0's. Release 1.0 placed the
# ingress pins on the north edge of the I/O channel, the egress and
# descriptor pins on its south edge and the rest on the west edge of the
# central band, in the order of its cell placement; the places are read from
# its abstract into pin_positions.tcl.
source $::env(BLOCK_DIR)/pin_positions.tcl
