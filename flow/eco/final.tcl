# Fill and final views of an ECO: DEF, database, netlists, timing and the chain record
source flow/scripts/common.tcl
source flow/scripts/tree.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl
source flow/scripts/routing.tcl
source flow/settings/final.tcl
source flow/eco/settings.tcl
source flow/eco/eco.tcl
set_thread_count $eco_threads
load_eco_stage $eco_dir/route/ffd_top.odb
set build $eco_dir

filler_placement $filler_cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose
check_supplies final

set reports $eco_dir/final
file mkdir $reports
set violations [detailed_route_check $reports/drc.rpt]
utl::report "detailed route violations on the filled block: $violations"
check_constraints
save_eco_stage final
write_verilog -remove_cells $physical_cells $reports/ffd_top.v
write_verilog -include_pwr_gnd $reports/ffd_top.physical.v
file copy -force $eco_dir/patch/chains.txt $reports/chains.txt

extract_parasitics -for_timing -ext_model_file $platform/$extraction_rules
write_summary final extracted
set endpoint_pins [touched_endpoint_pins [read_list $eco_dir/patch/endpoints.txt]]
set new_cells [read_list $eco_dir/route/new_cells.txt]
set file [open $reports/summary.rpt a]
puts $file "violations $violations"
puts $file [format "bypass loop: worst %.1f ps" [bypass_loop_slack]]
puts $file [format "touched endpoints: setup at SS %s ps, hold at FF %s ps" \
  [endpoint_slack max ss $endpoint_pins] [endpoint_slack min ff $endpoint_pins]]
puts $file "new cells [llength $new_cells], removed [llength [read_list $eco_dir/patch/removed.txt]]"
close $file
report_checks -path_delay max -scenes ss -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 \
  > $reports/timing_setup.rpt
report_checks -path_delay min -scenes ff -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 \
  > $reports/timing_hold.rpt
report_check_types -max_slew -max_capacitance -violators > $reports/electrical.rpt
report_checks -path_delay max -scenes ss -from [concat $bypass_loop_selects $bypass_loop_results] \
  -to $bypass_loop_results -fields {slew cap fanout} -digits 1 > $reports/timing_bypass_loop.rpt
if {[llength $endpoint_pins]} {
  report_checks -path_delay max -scenes ss -to $endpoint_pins -group_path_count 20 -digits 1 > $reports/timing_endpoints.rpt
  report_checks -path_delay min -scenes ff -to $endpoint_pins -group_path_count 20 -digits 1 >> $reports/timing_endpoints.rpt
}

# A revision over the cell limit is finished all the same: sign-off's goal
# eco_cells_changed judges it.
if {[llength $new_cells] > $eco_cell_limit} {
  utl::warn FLW 130 "[llength $new_cells] cells added, over the limit of $eco_cell_limit"
}
