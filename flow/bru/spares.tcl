# ----------------------------------------------------------------------------
# spares.tcl : BRU spare cells for metal-only ECOs
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]

# Group contents
# One of each kind per group, about 1% of the cells in all, every input on the
# group's own tie cell.
set spare_kinds {
  inv   sg13g2_inv_1
  nand2 sg13g2_nand2_1
  nor2  sg13g2_nor2_1
  mux2  sg13g2_mux2_1
  dff   sg13g2_dfrbp_1
}
set spare_tie   sg13g2_tielo
set spare_share 0.01

set cells 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    incr cells
  }
}
set groups [expr {max(1, round($spare_share * $cells / [dict size $spare_kinds]))}]

# Logic band and I/O channel
# Both are found from the placed macros and their halos, as for the pins.
proc macro_edge {names side} {
  set edges {}
  foreach inst [[ord::get_db_block] getInsts] {
    regsub {[./]u_macro$} [$inst getName] {} wrapper
    if {[[$inst getMaster] isBlock] && $wrapper in $names} {
      lappend edges [[$inst getBBox] $side]
    }
  }
  return $edges
}
set halo [expr {round($macro_halo * $dbu)}]
set band_low     [expr {[tcl::mathfunc::max {*}[macro_edge $south_row yMax]] + $halo}]
set band_high    [expr {[tcl::mathfunc::min {*}[macro_edge $north_row yMin]] - $halo}]
set channel_low  [expr {[tcl::mathfunc::max {*}[macro_edge $context_macros xMax]] + $halo}]
set channel_high [expr {[tcl::mathfunc::min {*}[macro_edge $bank_macros xMin]] - $halo}]
set regions [list \
  [list [$core xMin] $band_low [$core xMax] $band_high] \
  [list $channel_low [$core yMin] $channel_high $band_low] \
  [list $channel_low $band_high $channel_high [$core yMax]]]

# Group sites
# A square lattice over the regions, its pitch adjusted until the number of
# sites meets the group count.
set area 0.0
foreach region $regions {
  lassign $region x0 y0 x1 y1
  set area [expr {$area + double($x1 - $x0) * ($y1 - $y0)}]
}
set pitch [expr {sqrt($area / $groups)}]
for {set round 0} {$round < 20} {incr round} {
  set sites {}
  foreach region $regions {
    lassign $region x0 y0 x1 y1
    set columns [expr {max(1, round(($x1 - $x0) / $pitch))}]
    set lines   [expr {max(1, round(($y1 - $y0) / $pitch))}]
    for {set i 0} {$i < $columns} {incr i} {
      for {set j 0} {$j < $lines} {incr j} {
        lappend sites [list \
          [expr {round($x0 + ($i + 0.5) * ($x1 - $x0) / $columns)}] \
          [expr {round($y0 + ($j + 0.5) * ($y1 - $y0) / $lines)}]]
      }
    }
  }
  if {[llength $sites] == $groups} {
    break
  }
  set pitch [expr {$pitch * sqrt(double([llength $sites]) / $groups)}]
}

# Groups
# The cells of a group stand side by side in one row and are legalized with
# the rest. Gates and tie cells are kept from repair, the flip-flop is not,
# because the tree builder stops on a register under dont_touch.
set tie_master [$db findMaster $spare_tie]
set placed [dict create band 0 channel 0]
set group 0
foreach site $sites {
  lassign $site x y
  set kind [expr {$x >= $channel_low && $x <= $channel_high ? "channel" : "band"}]
  set y [expr {[$core yMin] + (($y - [$core yMin]) / [$tie_master getHeight]) * [$tie_master getHeight]}]

  set tie [odb::dbInst_create $block $tie_master "spare_${group}_tie"]
  set low [odb::dbNet_create $block "spare_${group}_low"]
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $low
    }
  }
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  set keep [list $tie $low]
  set x [expr {$x + [$tie_master getWidth]}]

  dict for {name master_name} $spare_kinds {
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master "spare_${group}_$name"]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $low
      }
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    if {$name ne "dff"} {
      lappend keep $inst
    }
    set x [expr {$x + [$master getWidth]}]
  }

  # The flags go on last, because a net under dont_touch takes no new pins.
  foreach object $keep {
    $object setDoNotTouch 1
  }
  dict incr placed $kind
  incr group
}
utl::info FLW 50 [format "%d spare groups of %d cells for %d cells, pitch %.0f um: %d in the I/O channel, %d elsewhere in the band" \
  $group [dict size $spare_kinds] $cells [expr {$pitch / $dbu}] [dict get $placed channel] [dict get $placed band]]
