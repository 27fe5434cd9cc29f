# Floorplan: die, core and rows, sized from the synthesized netlist
source flow/scripts/common.tcl
source flow/settings/taps.tcl

read_physical_libraries
read_timing_libraries
read_verilog $::env(NETLIST)
link_design ffd_top
read_constraints
check_constraints

# Each tied input gets its own tie cell beside it.
repair_tie_fanout -separation 0.5 TIEHIx1_ASAP7_75t_R/H
repair_tie_fanout -separation 0.5 TIELOx1_ASAP7_75t_R/L

# Cell area as it will stand after the scan swap: each DFFHQN counts as its SDFH twin.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(R|L|SL)$} [$master getName] -> size vt]} {
    set twin [$db findMaster SDFH${size}_ASAP7_75t_$vt]
    set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
    incr flops
  }
  set cell_area [expr {$cell_area + $area}]
}

# Taps: a row-end cap on each side of every row piece, and a tap every two tap distances
# within a piece. Each macro cuts the rows that it spans into one more piece, and pieces
# shorter than two distances take caps alone, which leaves about one tap per four
# distances of row.
set tap [$db findMaster $tap_master]
set tap_area [expr {double([$tap getWidth]) * [$tap getHeight] / $dbu / $dbu}]
set row_height [expr {double([$tap getHeight]) / $dbu}]
set site_width [expr {double([[$tap getSite] getWidth]) / $dbu}]
set macro_rows 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    # the macro's rows and those of its halo
    incr macro_rows [expr {int(ceil(double([$master getHeight]) / $dbu / $row_height)) + 4}]
  }
}
set taps 0
for {set pass 0} {$pass < 5} {incr pass} {
  set core [expr {$macro_area + ($cell_area + $taps * $tap_area) / $core_utilization}]
  set width [expr {sqrt($core * $core_aspect)}]
  set height [expr {$width / $core_aspect}]
  set rows [expr {round($height / $row_height)}]
  set taps [expr {2 * ($rows + $macro_rows) + int($rows * $width / (4 * $tap_distance))}]
}

# whole sites across, an even number of rows up
set width [expr {round($width / $site_width) * $site_width}]
set height [expr {2 * round($height / $row_height / 2) * $row_height}]
if {[info exists frozen_core]} {
  lassign $frozen_core width height
  set utilization [expr {($cell_area + $taps * $tap_area) / ($width * $height - $macro_area)}]
  utl::report [format "frozen core, utilization about %.1f%% (sizing target %.0f%%)" \
    [expr {100 * $utilization}] [expr {100 * $core_utilization}]]
}
set die [list 0 0 [expr {$width + 2 * $core_margin}] [expr {$height + 2 * $core_margin}]]
set core [list $core_margin $core_margin [expr {$width + $core_margin}] [expr {$height + $core_margin}]]
initialize_floorplan -die_area $die -core_area $core -site $site
source $platform/openRoad/make_tracks.tcl

utl::report [format "core %.2f x %.2f um, cells %.1f um2 (%d flops as scan flops), macros %.1f um2, about %d taps" \
  $width $height $cell_area $flops $macro_area $taps]

save_stage floorplan
