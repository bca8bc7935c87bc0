# ----------------------------------------------------------------------------
# route.tcl : global route, antenna repair and detailed route stage
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
source $::env(FLOW_LIB)/corners.tcl
source $::env(FLOW_LIB)/setup.tcl
source $::env(FLOW_LIB)/checks.tcl
source $::env(FLOW_LIB)/reports.tcl
source $::env(FLOW_LIB)/clock_nets.tcl
source $::env(FLOW_LIB)/fanout_trees.tcl
source $::env(FLOW_LIB)/corner_reports.tcl
source $::env(BLOCK_DIR)/place.tcl
source $::env(BLOCK_DIR)/route.tcl
set_propagated_clock [all_clocks]

# Clock trunk rule
source $::env(GRADE_DIR)/clock_ndr.tcl
set kinds [clock_net_kinds]
set trunk_names [lmap net [dict get $kinds trunk] {$net getName}]
set leaf_names  [lmap net [dict get $kinds leaf] {$net getName}]
foreach name $trunk_names {
  assign_ndr -ndr $trunk_rule -net $name
}
source $::env(PNR_HOOKS)/clock_net_layers.tcl
utl::info FLW 30 "[llength $trunk_names] clock trunk nets, [llength $leaf_names] leaf nets"

# Diodes at the SRAM inputs
# An SRAM input gives its gate area on Metal3 while its pin lies on Metal2,
# and the layout's antenna check counts from Metal3 on, so it never repairs
# the Metal2 below. Each input whose net's pins span sram_diode_span or more
# (half the perimeter of their box), about the Metal2 that the gate allows,
# gets a diode beside the pin before routing.
set block  [ord::get_db_block]
set diode  [[ord::get_db] findMaster $diode_cell]
set span   [expr {round($sram_diode_span * [$block getDefUnits])}]
set diodes 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$net getTermBBox]
    if {[$box dx] + [$box dy] < $span} {
      continue
    }
    set cell [odb::dbInst_create $block $diode "sram_diode_[incr diodes]"]
    $cell setLocation {*}[pin_location $iterm]
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
  }
}
utl::info FLW 35 "$diodes diodes at SRAM inputs whose nets span $sram_diode_span um or more"
detailed_placement
global_connect

# Global route
file delete -force $::env(REPORT_DIR)/congestion.rpt
utl::teeStringBegin
global_route -congestion_iterations 100 -congestion_report_file $::env(REPORT_DIR)/congestion.rpt -verbose
set route_messages [utl::teeStringEnd]

# The report file is kept for later incremental routes, which overwrite it,
# so the first route's report is copied apart. A route without overflow
# writes none.
if {[file exists $::env(REPORT_DIR)/congestion.rpt]} {
  file copy -force $::env(REPORT_DIR)/congestion.rpt $::env(REPORT_DIR)/congestion_groute.rpt
} else {
  file delete -force $::env(REPORT_DIR)/congestion_groute.rpt
}

# Overflow
# The router ends its rounds once every gcell edge over its derated capacity
# still has free tracks, so a few such edges may stay. The flow stops before
# detailed routing if any area needs more than detailed routing can fill.
source $::env(PNR_HOOKS)/route_overflow.tcl
utl::info FLW 31 "global route: $derated_overflow tracks over derated capacity, $crowded_share% of the die over what detailed routing can fill"
if {$crowded_share != 0} {
  flow_fail "global route leaves $crowded_share% of the die over what detailed routing can fill"
}
estimate_parasitics -global_routing
write_timing_reports groute
write_corner_reports groute

# Antennas
repair_antennas $diode_cell -ratio_margin 30
detailed_placement
check_placement -verbose
global_connect

write_db  $::env(STAGE_OUTPUT)_groute.odb
write_def $::env(STAGE_OUTPUT)_groute.def

# Detailed route
# Trunks go first, so that they keep their rule's width and spacing between
# the pins of the tree.
source $::env(PNR_HOOKS)/detailed_route.tcl

# Repair on extracted wires
source $::env(PNR_HOOKS)/routed_repair.tcl

# Narrowed trunks
# Where the router cannot keep the trunk rule's spacing, also away from any
# pin (DRT-9920), it narrows the trunk to the default width. Beside the
# landing of a supply via on Metal5 that left 0.22 um to the via where the
# rule asks 0.24. Each such net is routed again with the narrowed piece and
# the rule's width and spacing around it blocked on that layer.
set trunk_nets [dict get $kinds trunk]
set tapers [trunk_tapers $trunk_nets $trunk_rule $trunk_check_layers $trunk_access]
set ndr [[ord::get_db_block] findNonDefaultRule $trunk_rule]
for {set round 1} {$round <= 3 && [llength $tapers] > 0} {incr round} {
  global_route -start_incremental
  set blockages {}
  set rerouted {}
  foreach taper $tapers {
    lassign $taper net layer box
    lassign $box x0 y0 x1 y1
    set rule [$ndr getLayerRule $layer]
    set margin [expr {[$rule getWidth] + [$rule getSpacing]}]
    lappend blockages [odb::dbObstruction_create [ord::get_db_block] $layer \
      [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
    if {[lsearch -exact $rerouted $net] < 0} {
      lappend rerouted $net
    }
  }
  foreach net $rerouted {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORT_DIR)/route_taper_drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer    [lindex [split $signal_layers -] 1]
  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }
  set tapers [trunk_tapers $trunk_nets $trunk_rule $trunk_check_layers $trunk_access]
  utl::info FLW 32 "narrowed trunks, round $round: [llength $rerouted] nets routed again, [llength $tapers] narrowed pieces left"
}
foreach taper $tapers {
  lassign $taper net layer box
  utl::warn FLW 33 "[$net getName] narrowed on [$layer getName] at $box"
}
check_antennas -report_file $::env(REPORT_DIR)/antenna.rpt
write_corner_reports routed

write_db  $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
