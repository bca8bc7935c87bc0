# ----------------------------------------------------------------------------
# extract_timing.tcl : extracted parasitics handed to the timer
# ----------------------------------------------------------------------------

# The result goes to the timer directly, without a SPEF file in between.
extract_parasitics -for_timing -ext_model_file $extraction_rules
