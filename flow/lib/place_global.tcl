# ----------------------------------------------------------------------------
# place_global.tcl : global placement and scan stitching stage
# ----------------------------------------------------------------------------

source $::env(FLOW_LIB)/setup.tcl
source $::env(FLOW_LIB)/checks.tcl
source $::env(FLOW_LIB)/reports.tcl
source $::env(FLOW_LIB)/scan.tcl
source $::env(BLOCK_DIR)/place.tcl
check_constraints_matched $sdc_messages

# Synthesis buffers go before placement, which buffers anew by distance
remove_buffers

# First placement, for the chain order
global_placement -density $place_density -skip_io
scan_stitch_chains $scan_masters $scan_clock_chains scan_en

# Pins in the order of the placement, within their edges
source $::env(BLOCK_DIR)/pins.tcl

# Room under the straps
# The via stacks under each strap of the top supply layer leave 7 of the 17
# vertical routing tracks of a gcell, where global routing ended one track
# over. Cells fill at most a share of a band around each strap.
set block [ord::get_db_block]
set core  [$block getCoreArea]
set band  [expr {round($strap_band_margin * [$block getDefUnits])}]
set bands 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne $strap_layer || [$wire getDY] < [$wire getDX]} {
        continue
      }
      set blockage [odb::dbBlockage_create $block [expr {[$wire xMin] - $band}] [$core yMin] \
        [expr {[$wire xMax] + $band}] [$core yMax]]
      $blockage setMaxDensity $strap_band_density
      incr bands
    }
  }
}
utl::info FLW 34 "$bands bands under $strap_layer straps filled to at most $strap_band_density%"

# Timed and routable placement
# Cells spread where the routes would fill more than 0.8 of the tracks, so
# that global routing ends without overflow.
global_placement -density $place_density -timing_driven -routability_driven -routability_target_rc_metric 0.8

# Legal places, so that the checks and the early sign-off see cells in rows
detailed_placement
global_connect
check_endpoints_constrained
check_macros_legal
check_supplies_connected {VDD VSS}

estimate_parasitics -placement
write_timing_reports global

write_db      $::env(STAGE_OUTPUT).odb
write_def     $::env(STAGE_OUTPUT).def
write_verilog $::env(STAGE_OUTPUT).v
