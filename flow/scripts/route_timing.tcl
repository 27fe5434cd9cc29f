# Setup and hold repair on the extracted routes, with the changed nets routed again
source flow/scripts/common.tcl
source flow/scripts/tree.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl
source flow/scripts/routing.tcl
source $::env(PNR_HOOKS)
load_tree_stage detailed_route
set_thread_count $detailed_route_threads
set_route_adjustments

# Sign-off's extraction read every end's setup at least 4.7 ps better than the flow's on
# run 12, so a 15 ps margin here keeps the 15 ps that sign-off is to show.
set routed_setup_margin 15

set reports $build/route_timing
file mkdir $reports
extract_parasitics -for_timing -ext_model_file $platform/$extraction_rules
slack_line "extracted"

# The repair resizes and buffers data paths only. The scan enable tree and the clock
# tree stay as they are.
set setup_before [worst_slack max ss]
set cells_before [llength [[ord::get_db_block] getInsts]]
if {$setup_before < $routed_setup_margin} {
  set tree [concat [scan_enable_tree] [get_cells scan_in_delay_*]]
  set_dont_touch $tree
  unset_dont_use $hold_delay_cells
  repair_extracted_routes $routed_setup_margin $extracted_hold_margin $platform/$extraction_rules \
    $min_routing_layer $max_routing_layer $detailed_route_iterations
  set_dont_use $hold_delay_cells
  unset_dont_touch $tree
}
set cells_added [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}]
set violations [detailed_route_check $reports/drc.rpt]
utl::report "routed repair: $cells_added cells added, $violations router violations"

# A few markers can stay where a signal wire meets a pin of an integer bank that lies in
# line with one of the bank's supply stripes (R16): the router puts a via on the pin, and
# its M4 enclosure reaches the end of the stripe 24 nm further in. The signal nets of every
# pin within marker_reach (um) of a marker lose their wires and are routed again, with
# every other wire in place, while M4 is blocked where the markers lie inside a macro, so
# that the wire leaves the pin along M4 first. The blockages go once the nets are routed.
# A round can move a marker to another pin without lowering the count, so the rounds go on
# while the count does not rise.
set marker_reach 1.5
proc marker_nets {path} {
  set file [open $path]
  set text [read $file]
  close $file
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($::marker_reach * $dbu)}]
  set boxes {}
  foreach {match x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
    lappend boxes [list [expr {round($x0 * $dbu) - $reach}] [expr {round($y0 * $dbu) - $reach}] \
      [expr {round($x1 * $dbu) + $reach}] [expr {round($y1 * $dbu) + $reach}]]
  }
  set nets {}
  foreach inst [$block getInsts] {
    set bounds [$inst getBBox]
    set near 0
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {[$bounds xMax] >= $x0 && [$bounds xMin] <= $x1 && [$bounds yMax] >= $y0 && [$bounds yMin] <= $y1} {
        set near 1
        break
      }
    }
    if {!$near} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [lsearch -exact $nets $net] >= 0} continue
      set pin [$iterm getBBox]
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {[$pin xMax] >= $x0 && [$pin xMin] <= $x1 && [$pin yMax] >= $y0 && [$pin yMin] <= $y1} {
          lappend nets $net
          break
        }
      }
    }
  }
  return $nets
}

proc block_markers_in_macros {path} {
  set file [open $path]
  set text [read $file]
  close $file
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {round(0.01 * $dbu)}]
  set layer [[$block getTech] findLayer M4]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getBBox]
    }
  }
  set blockages {}
  foreach {match x0 y0 x1 y1 name} [regexp -all -inline \
    {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text] {
    if {$name ne "M4"} continue
    set box [list [expr {round($x0 * $dbu) - $margin}] [expr {round($y0 * $dbu) - $margin}] \
      [expr {round($x1 * $dbu) + $margin}] [expr {round($y1 * $dbu) + $margin}]]
    foreach macro $macros {
      set cx [expr {([lindex $box 0] + [lindex $box 2]) / 2}]
      set cy [expr {([lindex $box 1] + [lindex $box 3]) / 2}]
      if {$cx > [$macro xMin] && $cx < [$macro xMax] && $cy > [$macro yMin] && $cy < [$macro yMax]} {
        lappend blockages [odb::dbObstruction_create $block $layer {*}$box]
        break
      }
    }
  }
  return $blockages
}

for {set round 1} {$round <= 4 && $violations > 0} {incr round} {
  set nets [marker_nets $reports/drc.rpt]
  if {[llength $nets] == 0} break
  set blockages [block_markers_in_macros $reports/drc.rpt]
  global_route -start_incremental -allow_congestion
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $reports/drc.rpt -verbose 1 \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -droute_end_iter $detailed_route_iterations
  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }
  set left [detailed_route_check $reports/drc.rpt]
  utl::report "round $round, [llength $nets] nets of the markers routed again, [llength $blockages] M4 blockages:\
    $left router violations"
  if {$left > $violations} {
    set violations $left
    break
  }
  set violations $left
}

save_stage route_timing
extract_parasitics -for_timing -ext_model_file $platform/$extraction_rules
slack_line "extracted, after the routed repair"

write_summary route_timing extracted
set file [open $reports/summary.rpt a]
puts $file [format "setup at SS before the routed repair %.1f ps" $setup_before]
puts $file "routed repair added $cells_added cells"
puts $file "violations $violations"
close $file
report_checks -path_delay max -scenes ss -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 \
  > $reports/timing_setup.rpt
report_checks -path_delay min -scenes ff -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 \
  > $reports/timing_hold.rpt
