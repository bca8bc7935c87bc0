# ----------------------------------------------------------------------------
# clock_nets.tcl : trunk and leaf nets of the clock trees
# ----------------------------------------------------------------------------

# Clock nets by kind: a trunk net feeds a buffer, inverter or gate of the
# tree, a leaf net only registers and macros.
proc clock_net_kinds {} {
  set block [ord::get_db_block]
  set clock_nets [dict create]
  foreach clock [all_clocks] {
    foreach source [get_full_name [get_ports -quiet [get_property $clock sources]]] {
      set bterm [$block findBTerm $source]
      if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        dict set clock_nets [[$bterm getNet] getName] [$bterm getNet]
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      dict set clock_nets [$net getName] $net
    }
  }

  set trunk {}
  set leaf {}
  dict for {name net} $clock_nets {
    set feeds_tree 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      foreach other [[$iterm getInst] getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL" &&
            [dict exists $clock_nets [[$other getNet] getName]]} {
          set feeds_tree 1
        }
      }
    }
    if {$feeds_tree} {
      lappend trunk $net
    } else {
      lappend leaf $net
    }
  }
  return [dict create trunk $trunk leaf $leaf]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc net_fanout {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Narrowed trunk wire
# A piece of a trunk net on a trunk layer below the rule's width is pin
# access only if it is short and near a cell of its own net, as the trunk
# check counts it, or near a port. Every other such piece is returned as {net layer box}.
proc trunk_tapers {nets rule layers access_um} {
  set block  [ord::get_db_block]
  set ndr    [$block findNonDefaultRule $rule]
  set access [expr {round($access_um * [$block getDefUnits])}]
  set tapers {}
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set cells [concat [lmap iterm [$net getITerms] {[$iterm getInst] getBBox}] \
                      [lmap bterm [$net getBTerms] {$bterm getBBox}]]
    set shapes [odb::dbWireShapeItr]
    set shape  [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia] || [lsearch -exact $layers [[$shape getTechLayer] getName]] < 0} {
        continue
      }
      set layer [$shape getTechLayer]
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      lassign $box x0 y0 x1 y1
      if {min($x1 - $x0, $y1 - $y0) >= [[$ndr getLayerRule $layer] getWidth]} {
        continue
      }
      set near 0
      foreach cell $cells {
        if {$x0 <= [$cell xMax] + $access && $x1 >= [$cell xMin] - $access &&
            $y0 <= [$cell yMax] + $access && $y1 >= [$cell yMin] - $access} {
          set near 1
          break
        }
      }
      if {!$near || max($x1 - $x0, $y1 - $y0) > $access} {
        lappend tapers [list $net $layer $box]
      }
    }
  }
  return $tapers
}
