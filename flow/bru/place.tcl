# ----------------------------------------------------------------------------
# place.tcl : BRU placement settings
# ----------------------------------------------------------------------------

# Layers
# Signals stay on Metal1 to Metal5. TopMetal1 holds the grid and TopMetal2
# belongs to the chip.
set_routing_layers -signal $signal_layers -clock $clock_layers

# Cells
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set clock_gate_master sg13g2_slgcp_1
set clock_gate_output GCLK
set clock_gate_enable GATE
set scan_masters [concat [dict values $scan_flop_map] sg13g2_sdfbbp_1]

# Scan enable
# Held at 0, the scan enable makes every scan data pin a don't-care, and
# repair then rewires the chains. Layout releases it and times the scan ports
# at the functional period, so the shift paths are repaired with margin.
unset_case_analysis [get_ports scan_en]
set scan_delay 2.0
foreach clock {core_clk pclk} {
  set budget [at_mean_arrival $clock]
  set_input_delay  {*}$budget $scan_delay -add_delay [get_ports scan_en]
  set_input_delay  {*}$budget -max $scan_delay -add_delay [get_ports {scan_in[*]}]
  set_output_delay {*}$budget -max $scan_delay -add_delay [get_ports {scan_out[*]}]
}

# Chain ports, hold
# Shift mode gives the chain ports no delay at all for hold, so the first
# flip-flop of each chain needs padding that the functional budget hides.
foreach clock {core_clk pclk} {
  set budget [at_mean_arrival $clock]
  set_input_delay  {*}$budget -min 0.0 -add_delay [get_ports {scan_in[*]}]
  set_output_delay {*}$budget -min 0.0 -add_delay [get_ports {scan_out[*]}]
}

# Density
set place_density 0.60

# Slack for area
# Setup slack beyond the clock goes back into area in timed placement and
# repair, because release 3.0 is an area respin whose paths met with 1 ns
# to spare.
source $::env(PNR_HOOKS)/slack_for_area.tcl

# Bands under the straps
# A band 1 um wider than each supply strap (strap_layer) on either side is
# filled to at most 40%, which ended the global-route overflow on the
# straps' gcells without more cell area (run record 18).
set strap_band_margin  1.0
set strap_band_density 40

# Pin-dense cells
# The wide read multiplexers are built of AND-OR-invert and four-input NAND
# cells whose pins crowd Metal2 where many abut. One site on each side gives
# their pins room.
set_placement_padding -masters {sg13g2_a22oi_1 sg13g2_nand4_1} -left 1 -right 1

# Scan enable tree
# Eight loads a buffer, the fanout limit. The group spans (um) and buffers of
# each level, from the leaves up, are derived in the specification. The port's
# own net joins the top level and is left to repair.
set scan_enable_port    scan_en
set tree_fanout         8
set enable_tree_spans   {150 600 1500 3000}
set enable_tree_masters {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_8 sg13g2_buf_16}

# Shared tie cells
# A tie cell serves at most eight pins within a box of 100 um half perimeter,
# the bound that the SRAM pins' own slew limit sets.
set tie_fanout 8
set tie_span   100

# Final checks
# A hold cell on a path within 1 ns of the setup limit would cost that path
# its margin. The scan enable pins keep the data slew limit.
set hold_cell_setup_margin 1.0
set scan_enable_slew_limit 0.8
