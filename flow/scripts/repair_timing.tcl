# Setup repair before detailed placement; hold is left for after the clock tree
source flow/scripts/common.tcl
source flow/settings/scan.tcl
source flow/settings/repair.tcl
load_stage resize

# The scan_en tree and the scan_in delay cells are held as built: the tree's paths are not
# timed in this mode, and area recovery would take out the delay cells, which only shift
# mode needs.
set tree [[[ord::get_db_block] findBTerm scan_en] getNet]
set tree_cells {}
set tree_nets [list [$tree getName]]
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match scan_en_tree_* [$inst getName]] || [string match scan_in_delay_* [$inst getName]]} {
    lappend tree_cells [$inst getName]
    lappend tree_nets [[[$inst findITerm Y] getNet] getName]
  }
}
set_dont_touch [concat [get_cells $tree_cells] [get_nets $tree_nets]]

# Each lane's delta sign extension is the net that ECO 1 drives anew (the plan's Single-cycle
# loops). Setup repair took it apart in two lanes of one layout, and the ECO's netlist edit
# then copied their cones (622 gates), so it is held from here to the final stage.
set eco_nets [get_nets -quiet -hierarchical *delta_sign_extend]
if {![llength $eco_nets]} {
  utl::error FLW 95 "no delta_sign_extend net is found"
}
set_dont_touch $eco_nets

estimate_parasitics -placement
set_max_fanout $max_fanout [current_design]
utl::report [format "before setup repair: worst slack %.1f ps, total %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]
repair_setup $setup_margin
utl::report [format "after setup repair: worst slack %.1f ps, total %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]

unset_dont_touch [concat [get_cells $tree_cells] [get_nets $tree_nets]]
check_scan_enable_tree $scan_enable_fanout $scan_enable_slew_limit
check_constraints
save_stage repair_timing
