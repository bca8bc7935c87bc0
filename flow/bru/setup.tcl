# ----------------------------------------------------------------------------
# setup.tcl : BRU block settings
# ----------------------------------------------------------------------------

# Outline
set site_name          CoreSite
set utilization_target 0.52
set aspect_ratio       4.0
set macro_halo         40.0
set io_channel_width   350.0

# Outline of RTL freeze
# Core inside a die of 4251.84 um by 1077.30 um, sized at the utilization
# target from the netlist of RTL freeze.
set frozen_core        {4236.48 1062.18}

# Tracks
# Vertical tracks fall on the 0.48 um sites, horizontal ones nine to a row.
set track_pitch_y      0.42

# Routing layers
set signal_layers         Metal1-Metal5
set clock_layers          Metal4-Metal5
set pin_layer_north_south Metal4
set pin_layer_west        Metal3

# Supply layer
# TopMetal1 carries the block's supply pins and straps: the grid is built on
# it, and placement keeps room in a band under each of its straps.
set strap_layer           TopMetal1

# Macro rows, listed from west to east
set north_row      {u_ctx_ram0 u_lbl_ram u_bank0_ram u_bank1_ram}
set south_row      {u_ctx_ram1 u_dsc_ram u_bank2_ram u_bank3_ram}
set context_macros {u_ctx_ram0 u_lbl_ram u_ctx_ram1 u_dsc_ram}
set bank_macros    {u_bank0_ram u_bank1_ram u_bank2_ram u_bank3_ram}
set macro_masters  {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}

# Port groups by edge
set north_ports {s_axis_*}
set south_ports {m_axis_* dsc_*}
set west_ports  {apb_* core_clk core_rst_n pclk preset_n scan_en test_mode scan_in* scan_out*}

# Scan chains by clock
set scan_clock_chains {
  core_clk {0 1 2 3 4 5 6}
  pclk     {7}
}
set scan_flop_map {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
