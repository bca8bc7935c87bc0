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

# Port clocks of the view check
# Each port is compared on the clock its budget counts from. The scan ports
# are listed so that a model arc on them shows, although the functional
# constraints leave them untimed.
set view_port_clocks {
  core_clk {s_axis_* m_axis_* dsc_* core_rst_n
            scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
            scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
            scan_en test_mode}
  pclk     {apb_* preset_n scan_in[7] scan_out[7]}
}

# Reset inputs, bounded by a maximum delay in the constraints
set view_reset_ports {core_rst_n preset_n}

# Conditions of the view check
set view_input_slew  0.1
set view_output_load 0.020
