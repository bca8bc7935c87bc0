# ----------------------------------------------------------------------------
# picture_eco.tcl : nets and spare cells of an ECO
# ----------------------------------------------------------------------------

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Area around the new nets
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set margin [expr {40 * $dbu}]
set spares {}
set x0 {}
foreach net [$block getNets] {
  if {![string match $::env(ECO_NETS) [$net getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    if {$x0 eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    }
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
    if {[string match spare_* [[$iterm getInst] getName]]} {
      lappend spares [[$iterm getInst] getName]
    }
  }
}
set area [lmap value [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] \
  {expr {double($value) / $dbu}}]

# Nets in the first highlight, spare cells in the second
select -type Net -name $::env(ECO_NETS) -highlight 1
foreach name [lsort -unique $spares] {
  select -type Inst -name $name -highlight 2
}

# Cells as outlines, without wires or the grid
set arguments [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT} && [$layer getName] ne "Cont"} {
    lappend arguments -display_option [list Layers/[$layer getName] false]
  }
}
save_image -area $area -width $::env(IMAGE_WIDTH) {*}$arguments $::env(IMAGE)
exit
