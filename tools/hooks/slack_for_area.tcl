# ----------------------------------------------------------------------------
# slack_for_area.tcl : spare setup slack given back as area
# ----------------------------------------------------------------------------

set_opt_config -area_per_period 0 -spend_slack 1
