# ----------------------------------------------------------------------------
# clock.tcl : BRU clock trees and early SRAM clocks
# ----------------------------------------------------------------------------

# Trees
# Leaves drive eight sinks at most, the fanout limit of the cell library. The
# leaves aim at 0.22 ns of slew at the registers at the slow corner. Sign-off
# allows 150 ps at the typical corner, and the slow corner's slew was 1.69
# times the typical one in release 2.0 (176 and 104 ps), so 0.22 ns keeps about
# 13% in hand. Left to itself, the tree builder aims at 185 ps wherever the
# rows have room, which the shared tie cells gave it, at 7,000 um2 more.
set leaf_fanout 8
set leaf_slew   0.22
set tree_skew   0.15

# Cells of the tree stand at most 1,000 um apart. The tree builder's wire
# estimate is low for the routed double-width trunks at the slow corner, so
# a longer net from one buffer can pass its estimate and still exceed the
# 0.4 ns limit on clock nets once extracted. At that corner a buf_16 drives
# a 1,250 um trunk net with six buffer loads at 0.19 ns.
set trunk_span  1000
source $::env(PNR_HOOKS)/clock_tree.tcl

# Root buffers
# Each root buffer is put in line with its clock port on the west edge, so
# the root net leaves the pin straight along Metal5. Routed up the edge on
# Metal4 instead, it could not keep the trunk rule's spacing.
set block       [ord::get_db_block]
set root_offset 12.0
set core        [$block getCoreArea]
foreach port {core_clk pclk} {
  set bterm [$block findBTerm $port]
  set pin [$bterm getBBox]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  foreach iterm [[$bterm getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set root [$iterm getInst]
    set height [[$root getMaster] getHeight]
    $root setLocation [expr {[$core xMin] + round($root_offset * [$block getDefUnits])}] \
      [expr {$pin_y - $height / 2}]
    utl::info FLW 22 "root buffer [$root getName] of $port placed in line with its pin"
  }
}

# Early SRAM clocks
# The tree balances the SRAM clock pins with the registers. Each pin is moved
# up its own branch, past buffers only, to the second net with room for one
# more load, so that the SRAM launches its read data about a buffer ahead of
# its capture flip-flops. One level is not enough, because the wire estimates
# here make the capture branch slower than it is once the trunks are routed.
# Port B of u_dsc_ram, one level up, arrived 0.14 ns after its capture
# flip-flops on extracted wires. A port without read loads (port A of the
# two-port SRAM only writes) moves one level. The bank SRAMs, whose write
# data, masks and addresses have setup to spare, move one level more and may
# look one level further, so that their inputs meet the macro's hold time of
# 0.41 ns without delay cells. The context SRAMs stay, because their address
# and write-back paths bind setup.
set climb_limit      3
set bank_macros_glob u_bank*
set bank_levels      3
set bank_climb_limit 4

proc branch_parent {net} {
  set driver [net_driver $net]
  if {$driver eq "NULL" || ![string match "sg13g2_buf_*" [[[$driver getInst] getMaster] getName]]} {
    return NULL
  }
  foreach iterm [[$driver getInst] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc read_loads {inst port} {
  set loads 0
  foreach iterm [$inst getITerms] {
    if {[string match "${port}_DOUT*" [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      incr loads [net_fanout [$iterm getNet]]
    }
  }
  return $loads
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
estimate_parasitics -placement
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    set port [lindex [split [[$iterm getMTerm] getName] _] 0]
    set levels [expr {[read_loads $inst $port] > 0 ? 2 : 1}]
    set limit $climb_limit
    if {[string match $bank_macros_glob [$inst getName]]} {
      set levels $bank_levels
      set limit $bank_climb_limit
    }
    set target NULL
    set found 0
    set parent $net
    for {set level 1} {$level <= $limit && $found < $levels} {incr level} {
      set parent [branch_parent $parent]
      if {$parent eq "NULL"} {
        break
      }
      if {[net_fanout $parent] < $leaf_fanout} {
        set target $parent
        set target_level $level
        incr found
      }
    }
    if {$target eq "NULL"} {
      utl::warn FLW 20 "no net with room on the branch of $name"
      continue
    }
    set before [get_property [get_pins $name] arrival_max_rise]
    $iterm disconnect
    $iterm connect $target

    # The tree gives each SRAM clock pin a leaf buffer of its own, which the
    # move leaves without a load. It goes, with its net.
    set leaf [net_driver $net]
    if {[net_fanout $net] == 0 && $leaf ne "NULL"} {
      set leaf_name [[$leaf getInst] getName]
      odb::dbInst_destroy [$leaf getInst]
      odb::dbNet_destroy $net
      utl::info FLW 23 "leaf buffer $leaf_name of $name removed"
    }
    estimate_parasitics -placement
    set after [get_property [get_pins $name] arrival_max_rise]
    utl::info FLW 21 [format "%s moved up %d level(s) to %s, arrival %.3f to %.3f ns" \
      $name $target_level [$target getName] $before $after]
  }
}

# Room beside the tree's buffers
# The router narrows a trunk to the default width where it cannot keep the
# rule's spacing near a pin. Two free sites on each side of every cell that
# drives a clock net leave the trunks more room near those pins.
set tree_buffers {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      lappend tree_buffers [$inst getName]
    }
  }
}
set_placement_padding -instances [get_cells $tree_buffers] -left 2 -right 2
utl::info FLW 24 "[llength $tree_buffers] clock tree cells padded"
