# ----------------------------------------------------------------------------
# checks.tcl : stage checks that stop the flow
# ----------------------------------------------------------------------------

proc flow_fail {message} {
  puts "FLOW CHECK FAILED: $message"
  exit 1
}

# Constraints that match nothing
proc check_constraints_matched {messages} {
  set unmatched {}
  source $::env(PNR_HOOKS)/unmatched_constraints.tcl
  if {[llength $unmatched] > 0} {
    flow_fail "constraints match nothing:\n  [join $unmatched "\n  "]"
  }
  puts "check: every constraint matches"
}

# Unconstrained endpoints
# The timer also lists endpoints that only an exception covers (a false path
# from a scan input, a bound on a reset input). These count as constrained,
# as at sign-off, when no unconstrained path reaches them.
proc check_endpoints_constrained {} {
  utl::teeStringBegin
  check_setup -unconstrained_endpoints -verbose
  set report [utl::teeStringEnd]
  set open {}
  set excepted 0
  foreach line [split $report "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Warning*" $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      lappend open $name
      continue
    }
    # A port whose paths are all cut or bounded covers the endpoint, a
    # register start must have a timed path.
    set covered 1
    foreach start [get_fanin -to $pin -startpoints_only -flat] {
      foreach path [find_timing_paths -from $start -to $pin -path_delay max -unconstrained] {
        if {abs([$path slack]) > 1e20} {
          set covered 0
        }
      }
      set register [expr {[string first "/" [get_full_name $start]] >= 0}]
      if {$register && [llength [find_timing_paths -from $start -to $pin -path_delay max]] == 0} {
        set covered 0
      }
    }
    if {$covered} {
      incr excepted
    } else {
      lappend open $name
    }
  }
  if {[llength $open] > 0} {
    flow_fail "[llength $open] unconstrained endpoints, such as:\n  [join [lrange $open 0 9] "\n  "]"
  }
  puts "check: every endpoint is constrained ($excepted only by exceptions)"
}

# Macros inside the core, on the grid, apart
proc check_macros_legal {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set faults {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
      lappend faults "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
      lappend faults "$name is off the manufacturing grid"
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set a [[lindex $macros $i] getBBox]
      set b [[lindex $macros $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
          [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      }
    }
  }
  if {[llength $faults] > 0} {
    flow_fail "illegal macros:\n  [join $faults "\n  "]"
  }
  puts "check: [llength $macros] macros legal"
}

# Supply pins on a net, and the grid reaching them once cells are legal
proc check_supplies_connected {nets {grid_check 1}} {
  set block [ord::get_db_block]
  set faults {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        continue
      }
      if {[$iterm getNet] eq "NULL"} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] has no net"
      }
    }
  }
  if {[llength $faults] > 0} {
    flow_fail "[llength $faults] unconnected supply pins, such as:\n  [join [lrange $faults 0 9] "\n  "]"
  }
  foreach net $nets {
    if {!$grid_check} {
      break
    }
    if {[catch {check_power_grid -net $net} result]} {
      flow_fail "supply net $net: $result"
    }
  }
  puts "check: every supply pin is on the grid"
}

# Every supply port shape of every macro under a via of the grid
proc check_macro_supply_pins {} {
  set block [ord::get_db_block]
  set vias {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          continue
        }
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} {
          set via [$sbox getTechVia]
        }
        if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "Metal4"} {
          continue
        }
        lappend vias [list [$net getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  set missing {}
  set reached 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set transform [odb::dbTransform]
    $transform setOrient [$inst getOrient]
    $transform setOffset [odb::Point [lindex [$inst getOrigin] 0] [lindex [$inst getOrigin] 1]]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {POWER GROUND}} {
        continue
      }
      set net [[$iterm getNet] getName]
      set shapes 0
      set hit 0
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[[$box getTechLayer] getName] ne "Metal4"} {
            continue
          }
          set rect [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          $transform apply $rect
          incr shapes
          foreach via $vias {
            lassign $via via_net x0 y0 x1 y1
            if {$via_net eq $net && $x0 < [$rect xMax] && [$rect xMin] < $x1 &&
                $y0 < [$rect yMax] && [$rect yMin] < $y1} {
              incr hit
              break
            }
          }
        }
      }
      if {$hit < $shapes} {
        lappend missing "[$inst getName]/[$mterm getName]: $hit of $shapes shapes reached"
      } else {
        incr reached
      }
    }
  }
  if {[llength $missing] > 0} {
    flow_fail "macro supply pins not reached by the grid:\n  [join $missing "\n  "]"
  }
  puts "check: $reached macro supply pins reached on every shape"
}
