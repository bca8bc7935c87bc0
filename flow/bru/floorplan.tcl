# ----------------------------------------------------------------------------
# floorplan.tcl : BRU outline, macro rows and pin edges
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]

# Macros by instance name
# The kit macro sits one level down in each wrapper (u_ctx_ram0.u_macro).
array unset macro
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {[[$inst getMaster] getName] ni $macro_masters} {
    utl::error FLW 1 "unexpected macro [$inst getName] of [[$inst getMaster] getName]"
  }
  regsub {[./]u_macro$} [$inst getName] {} wrapper
  set macro($wrapper) $inst
}
foreach name [concat $north_row $south_row] {
  if {![info exists macro($name)]} {
    utl::error FLW 2 "macro $name not found in the netlist"
  }
}

# Areas
set cell_area  0.0
set scan_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[dict exists $scan_flop_map [$master getName]]} {
    set scan_master [$db findMaster [dict get $scan_flop_map [$master getName]]]
    set scan_area [expr {$scan_area + ([$scan_master getWidth] - [$master getWidth]) * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set core_area [expr {($cell_area + $scan_area + $macro_area) / $utilization_target}]

# Width needed by the macro rows
proc row_width {names gap} {
  upvar macro macro
  set width 0
  foreach name $names {
    set width [expr {$width + [[$macro($name) getMaster] getWidth]}]
  }
  return [expr {$width + $gap * ([llength $names] - 1)}]
}
set gap [expr {round($macro_halo * $dbu)}]
set context_width [expr {max([row_width [lrange $north_row 0 1] $gap], [row_width [lrange $south_row 0 1] $gap])}]
set bank_width    [expr {max([row_width [lrange $north_row 2 3] $gap], [row_width [lrange $south_row 2 3] $gap])}]
set least_width   [expr {($context_width + $bank_width) / double($dbu) + $io_channel_width}]

# Core size on the site and row grid
foreach lib [$db getLibs] {
  if {[set site [$lib findSite $site_name]] ne "NULL"} {
    break
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set core_width [expr {max(sqrt($core_area * $aspect_ratio), $least_width)}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]

# Frozen outline
# The payload processor places four copies of one abstract, so a netlist
# after RTL freeze keeps the frozen core. One that would need 2% more core
# at the utilization target stops the stage.
if {[info exists frozen_core]} {
  lassign $frozen_core frozen_width frozen_height
  if {$core_area > 1.02 * $frozen_width * $frozen_height} {
    utl::error FLW 6 [format "the netlist needs %.0f um2 of core, over the frozen %.2f x %.2f um" \
      $core_area $frozen_width $frozen_height]
  }
  set core_width  $frozen_width
  set core_height $frozen_height
}
set margin_x [expr {16 * $site_width}]
set margin_y [expr {2 * $row_height}]
utl::info FLW 3 [format "cells %.0f um2, scan %.0f um2, macros %.0f um2, core %.1f x %.1f um" \
  $cell_area $scan_area $macro_area $core_width $core_height]

initialize_floorplan \
  -die_area  [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
  -core_area [list $margin_x $margin_y [expr {$core_width + $margin_x}] [expr {$core_height + $margin_y}]] \
  -site [$site getName]

# Tracks at the cells' pitch
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1

# Macro rows
# Every signal pin of these macros is on the bottom edge, so the north row
# stays R0 and the south row is mirrored (MX) to face the central band.
set core      [$block getCoreArea]
set row_grid  [expr {round($row_height * $dbu)}]
set site_grid [expr {round($site_width * $dbu)}]
proc place_row {names side x} {
  upvar macro macro gap gap dbu dbu core core row_grid row_grid
  foreach name $names {
    set master [$macro($name) getMaster]
    if {$side eq "north"} {
      set y [expr {[$core yMax] - [$master getHeight]}]
      set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_grid) * $row_grid}]
      set orientation R0
    } else {
      set y [$core yMin]
      set orientation MX
    }
    $macro($name) setOrient $orientation
    $macro($name) setLocation $x $y
    set x [expr {$x + [$master getWidth] + $gap}]
  }
}
# The context section stands at the west end and the I/O channel keeps its
# planned width. Width beyond what the rows and the channel need is left east
# of the banks.
set context_start [$core xMin]
set bank_start    [expr {$context_start + $context_width + round($io_channel_width * $dbu)}]
set bank_start    [expr {[$core xMin] + (($bank_start - [$core xMin] + $site_grid - 1) / $site_grid) * $site_grid}]
place_row [lrange $north_row 0 1] north $context_start
place_row [lrange $south_row 0 1] south $context_start
place_row [lrange $north_row 2 3] north $bank_start
place_row [lrange $south_row 2 3] south $bank_start
foreach name [array names macro] {
  $macro($name) setPlacementStatus FIRM
}
set channel_west [expr {$context_start + $context_width}]
set channel_east $bank_start
utl::info FLW 4 [format "I/O channel %.1f um wide from x = %.1f um, %.1f um east of the banks" \
  [expr {($channel_east - $channel_west) / double($dbu)}] [expr {$channel_west / double($dbu)}] \
  [expr {([$core xMax] - $bank_start - $bank_width) / double($dbu)}]]

# Keep-outs
# Rows are cut for the legaliser, and blockages of the same extent keep the
# global placer out of the halos too.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
set halo [expr {round($macro_halo * $dbu)}]
foreach name [array names macro] {
  set box [$macro($name) getBBox]
  odb::dbBlockage_create $block \
    [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
    [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]
}

# Pins
source $::env(BLOCK_DIR)/pins.tcl
