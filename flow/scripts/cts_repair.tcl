# Timing repair behind the clock tree: setup, then hold at SS and FF, then detailed placement
source flow/scripts/common.tcl
source flow/scripts/tree.tcl
source flow/settings/cts.tcl
source flow/settings/repair.tcl
source flow/settings/scan.tcl
load_tree_stage cts

set block [ord::get_db_block]
set_max_fanout $max_fanout [current_design]

# The scan_en tree is held as built, since its paths are not timed in this mode, and so are
# the scan_in delay cells, which area recovery would take out.
set tree [concat [scan_enable_tree] [get_cells scan_in_delay_*]]
set_dont_touch $tree

slack_line "after the tree"
repair_setup $cts_setup_margin
slack_line "after setup repair"

# The repair's own estimates of the wires it touched run ahead of a fresh estimate under the
# extraction rules, so setup is estimated afresh and repaired again.
estimate_parasitics -placement
slack_line "setup repair, estimated afresh"
repair_setup $cts_setup_margin
estimate_parasitics -placement
slack_line "after the second setup repair"

# The delay cells are free for hold repair alone, and barred again before anything else
# can pick them.
set cells_before [llength [$block getInsts]]
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $cts_hold_margin
set_dont_use $hold_delay_cells
set hold_cells [expr {[llength [$block getInsts]] - $cells_before}]
utl::report "hold repair added $hold_cells cells"
estimate_parasitics -placement
slack_line "after hold repair"

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
slack_line "after detailed placement"

unset_dont_touch $tree
# Legalization can stretch a leaf net of the tree past the slew limit, as route repair finds
# too: the buffers of such nets take the next size, and are placed legally again.
if {[upsize_scan_enable_tree $scan_enable_slew_limit $scan_enable_sizes -placement]} {
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
  slack_line "after the scan_en tree's upsizing"
}
check_scan_enable_tree $scan_enable_fanout $scan_enable_slew_limit
check_constraints
save_stage cts_repair

write_summary cts_repair placement
set file [open $build/cts_repair/summary.rpt a]
puts $file "hold repair added $hold_cells cells"
close $file
report_checks -path_delay max -scenes ss -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 \
  > $build/cts_repair/timing_setup.rpt
report_checks -path_delay min -scenes ff -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 \
  > $build/cts_repair/timing_hold.rpt
