# ----------------------------------------------------------------------------
# eco_spares.tcl : metal-only ECO with spare cells
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
source $::env(FLOW_LIB)/setup.tcl
source $::env(FLOW_LIB)/checks.tcl
source $::env(FLOW_LIB)/clock_nets.tcl
source $::env(BLOCK_DIR)/route.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set ::clock_kinds [clock_net_kinds]
set ::eco_touched [dict create]
set ::eco_taken {}
set ::eco_ties [dict create]

# ============================================================================
# Netlist edits
# ============================================================================
proc eco_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    flow_fail "ECO: no instance $name"
  }
  return $inst
}

proc eco_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    flow_fail "ECO: no net $name"
  }
  return $net
}

proc eco_pin {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    flow_fail "ECO: [$inst getName] has no pin $pin"
  }
  return $iterm
}

proc eco_pin_net {inst pin} {
  set net [[eco_pin $inst $pin] getNet]
  if {$net eq "NULL"} {
    flow_fail "ECO: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc eco_new_net {name} {
  if {[[ord::get_db_block] findNet $name] ne "NULL"} {
    flow_fail "ECO: net $name exists already"
  }
  set net [odb::dbNet_create [ord::get_db_block] $name]
  dict set ::eco_touched $name 1
  return $net
}

# Moves one pin to a net. Both the old and the new net are rerouted.
proc eco_connect {inst pin net} {
  set iterm [eco_pin $inst $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::eco_touched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::eco_touched [$net getName] 1
}

# Loads of a net other than the pins listed in keep, as {instance pin} pairs
proc eco_loads {net {keep {}}} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {[lsearch -exact $keep [list [[$iterm getInst] getName] $pin]] < 0} {
      lappend loads [list [$iterm getInst] $pin]
    }
  }
  return $loads
}

proc eco_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_distance {inst x y} {
  lassign [eco_center $inst] cx cy
  return [expr {abs($cx - $x) + abs($cy - $y)}]
}

# ============================================================================
# Spare cells
# ============================================================================
# A spare is free while every input is on its group's tie net and no output
# is connected. The nearest free one of a kind is taken.
proc eco_spare {kind x y} {
  set best ""
  set best_distance 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![regexp "^spare_(\\d+)_${kind}\$" $name -> group] || $name in $::eco_taken} {
      continue
    }
    set free 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && ($net eq "NULL" || [$net getName] ne "spare_${group}_low")} {
        set free 0
      }
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        set free 0
      }
    }
    set distance [eco_distance $inst $x $y]
    if {$free && ($best eq "" || $distance < $best_distance)} {
      set best $inst
      set best_group $group
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    flow_fail "ECO: no free spare $kind"
  }
  lappend ::eco_taken [$best getName]
  set dbu [[ord::get_db_block] getDefUnits]
  utl::info FLW 70 [format "spare %s taken, %.0f um from its target" [$best getName] [expr {double($best_distance) / $dbu}]]
  # The spare and its tie net leave dont_touch while pins move. The tie net
  # takes it back after the edits, for the spares still on it.
  $best setDoNotTouch 0
  set tie [[ord::get_db_block] findNet "spare_${best_group}_low"]
  $tie setDoNotTouch 0
  dict set ::eco_ties [$tie getName] $tie
  return $best
}

# ============================================================================
# Clock and reset taps
# ============================================================================
# A new register hangs on the nearest leaf net of its clock, or the nearest
# net of the reset tree that reaches the anchor, that still has room under
# the fanout limit.
proc eco_nearest_net {nets inst limit} {
  lassign [eco_center $inst] x y
  set best ""
  set best_distance 0
  foreach net $nets {
    set driver [net_driver $net]
    if {$driver eq "NULL" || [net_fanout $net] >= $limit} {
      continue
    }
    set distance [eco_distance [$driver getInst] $x $y]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    flow_fail "ECO: no net with room for [$inst getName]"
  }
  return $best
}

proc eco_clock_leaf {clock inst limit} {
  set leaves {}
  foreach net [dict get $::clock_kinds leaf] {
    if {[string match "clknet_*_$clock" [$net getName]]} {
      lappend leaves $net
    }
  }
  return [eco_nearest_net $leaves $inst $limit]
}

# A net followed up through buffers to the gate that drives them all
proc eco_buffer_root {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match "*_buf_*" [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [eco_pin_net [$driver getInst] A]
  }
}

# Nets of a buffer tree below its root, each with its polarity against the
# root (1 after an odd number of inverters)
proc eco_buffer_tree {root} {
  set tree [list [list $root 0]]
  for {set i 0} {$i < [llength $tree]} {incr i} {
    lassign [lindex $tree $i] net polarity
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[string match "*_buf_*" $master]} {
        lappend tree [list [eco_pin_net $load X] $polarity]
      } elseif {[string match "*_inv_*" $master]} {
        lappend tree [list [eco_pin_net $load Y] [expr {1 - $polarity}]]
      }
    }
  }
  return $tree
}

# The copy of a signal of the given polarity nearest to an instance that
# still has room under the fanout limit
proc eco_signal_copy {root polarity inst limit} {
  set nets {}
  foreach pair [eco_buffer_tree $root] {
    if {[lindex $pair 1] == $polarity} {
      lappend nets [lindex $pair 0]
    }
  }
  return [eco_nearest_net $nets $inst $limit]
}

# The reset tree is followed up from the anchor's reset pin to its root, and
# every net of it with the reset's polarity is a candidate.
proc eco_reset_net {anchor inst limit} {
  return [eco_signal_copy [eco_buffer_root [eco_pin_net $anchor RESET_B]] 0 $inst $limit]
}

# True when every register that the instance's output reaches, through
# gates alone, matches the pattern and is reached at its data pin D
proc eco_feeds_only {inst pattern} {
  set front [list $inst]
  set seen [dict create]
  while {[llength $front]} {
    set next {}
    foreach gate $front {
      foreach iterm [$gate getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach load [[$iterm getNet] getITerms] {
          set load_inst [$load getInst]
          if {![$load isInputSignal] || [dict exists $seen [$load_inst getName]]} {
            continue
          }
          if {[$load_inst findITerm CLK] ne "NULL"} {
            if {![string match $pattern [$load_inst getName]] || [[$load getMTerm] getName] ne "D"} {
              return 0
            }
            continue
          }
          dict set seen [$load_inst getName] 1
          lappend next $load_inst
        }
      }
    }
    set front $next
  }
  return 1
}

# Registers whose outputs reach a net through gates alone
proc eco_fanin_registers {net} {
  set front [list $net]
  set seen [dict create]
  set registers [dict create]
  while {[llength $front]} {
    set next {}
    foreach wire $front {
      set driver [net_driver $wire]
      if {$driver eq "NULL"} {
        continue
      }
      set gate [$driver getInst]
      if {[$gate findITerm CLK] ne "NULL"} {
        dict set registers [$gate getName] 1
        continue
      }
      if {[dict exists $seen [$gate getName]]} {
        continue
      }
      dict set seen [$gate getName] 1
      foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend next [$iterm getNet]
        }
      }
    }
    set front $next
  }
  return [dict keys $registers]
}

proc eco_reads_only {net pattern} {
  set registers [eco_fanin_registers $net]
  if {![llength $registers]} {
    return 0
  }
  foreach name $registers {
    if {![string match $pattern $name]} {
      return 0
    }
  }
  return 1
}

# ============================================================================
# Edits of the block
# ============================================================================
# The block's change is the file named after the stage's output.
set eco_name [file tail $::env(STAGE_OUTPUT)]
global_route -start_incremental
source $::env(BLOCK_DIR)/$eco_name.tcl

dict for {name tie} $::eco_ties {
  $tie setDoNotTouch 1
}

set touched [lsort [dict keys $::eco_touched]]
utl::info FLW 71 "[llength $::eco_taken] spare cells used, [llength $touched] nets to reroute"
foreach name $touched {
  utl::info FLW 72 "reroute $name"
}

# ============================================================================
# Reroute of the touched nets
# ============================================================================
# Clock nets keep the layer ranges of the route stage within them.
set trunk_names [lmap net [dict get $::clock_kinds trunk] {$net getName}]
set leaf_names  [lmap net [dict get $::clock_kinds leaf] {$net getName}]
source $::env(PNR_HOOKS)/clock_net_layers.tcl

foreach name $touched {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORT_DIR)/${eco_name}_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer    [lindex [split $signal_layers -] 1]

# ============================================================================
# Checks and database
# ============================================================================
global_connect
check_placement -verbose
check_supplies_connected {VDD VSS}
source $::env(PNR_HOOKS)/check_wiring.tcl
check_antennas -report_file $::env(REPORT_DIR)/${eco_name}_antenna.rpt

write_db  $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
write_verilog $::env(STAGE_OUTPUT).v

# Timing of the new paths on extracted wires
source $::env(PNR_HOOKS)/extract_timing.tcl
set spares [get_cells $::eco_taken]
report_checks -through $spares -group_path_count 20 -format end > $::env(REPORT_DIR)/${eco_name}_setup.rpt
report_checks -through $spares -path_delay min -group_path_count 20 -format end > $::env(REPORT_DIR)/${eco_name}_hold.rpt
report_checks -through $spares -group_path_count 3
report_wns
report_tns
