# Global routing capacity: the share kept back on every layer, and more along each macro's
# pin face (flow/settings/route.tcl). The face is the extent of the macro's signal pins,
# widened by the band on every side, so it covers the channel in front of the pins and the
# macro's edge behind them. Every global route of the flow and of the ECOs sets it first.
proc set_route_adjustments {} {
  set_global_routing_layer_adjustment $::min_routing_layer-$::max_routing_layer $::layer_adjustment
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set faces 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set x0 {}; set y0 {}; set x1 {}; set y1 {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "SIGNAL"} continue
      set box [$iterm getBBox]
      if {$x0 eq "" || [$box xMin] < $x0} { set x0 [$box xMin] }
      if {$y0 eq "" || [$box yMin] < $y0} { set y0 [$box yMin] }
      if {$x1 eq "" || [$box xMax] > $x1} { set x1 [$box xMax] }
      if {$y1 eq "" || [$box yMax] > $y1} { set y1 [$box yMax] }
    }
    if {$x0 eq ""} {
      utl::error FLW 93 "macro [$inst getName] has no signal pin"
    }
    set band [expr {round($::pin_face_band * $dbu)}]
    set region [list \
      [expr {max($x0 - $band, [$die xMin]) / double($dbu)}] [expr {max($y0 - $band, [$die yMin]) / double($dbu)}] \
      [expr {min($x1 + $band, [$die xMax]) / double($dbu)}] [expr {min($y1 + $band, [$die yMax]) / double($dbu)}]]
    foreach {layer adjustment} $::pin_face_adjustment {
      set_global_routing_region_adjustment $region -layer $layer -adjustment $adjustment
    }
    incr faces
  }
  utl::report "global routing: [format %.2f $::layer_adjustment] of every layer kept back,\
    $::pin_face_adjustment on the pin faces of $faces macros"
}
