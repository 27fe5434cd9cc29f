# Well taps and row-end caps
source flow/scripts/common.tcl
source flow/settings/taps.tcl
source flow/settings/macros.tcl
load_stage power

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $halo_x -halo_width_y $halo_y

# Every row piece must hold a tap; short pieces beside macros are where one goes missing.
set block [ord::get_db_block]
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master} {
    lappend taps [$inst getBBox]
  }
}
set bare 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set found 0
  foreach tap $taps {
    if {[$tap yMin] == [$box yMin] && [$tap xMin] >= [$box xMin] && [$tap xMax] <= [$box xMax]} {
      set found 1
      break
    }
  }
  if {!$found} { incr bare }
}
utl::report "[llength $taps] taps, $bare of [llength [$block getRows]] row pieces without one"
if {$bare} {
  utl::error FLW 30 "$bare row pieces have no tap"
}

global_connect
save_stage taps
