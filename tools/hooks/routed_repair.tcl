# ----------------------------------------------------------------------------
# routed_repair.tcl : timing repair on extracted wires
# ----------------------------------------------------------------------------

repair_routed_timing -hold_margin $::env(HOLD_MARGIN) \
  -extract_args [list -ext_model_file $extraction_rules]
