# Bypass loop slack at SS on a routed database with sign-off's parasitics: LOOP_DB and
# LOOP_SPEF name the database and the SS parasitics, LOOP_REPORT the report
source flow/scripts/common.tcl
source flow/scripts/tree.tcl
source flow/settings/cts.tcl
source flow/eco/settings.tcl
source flow/eco/eco.tcl
set_thread_count $eco_threads
load_eco_stage $::env(LOOP_DB)
read_spef -corner ss $::env(LOOP_SPEF)
read_spef -corner ff $::env(LOOP_SPEF)

set report $::env(LOOP_REPORT)
report_checks -path_delay max -scenes ss -from [concat $bypass_loop_selects $bypass_loop_results] \
  -to $bypass_loop_results -fields {slew cap fanout} -digits 1 > $report
set file [open $report a]
puts $file [format "bypass loop worst slack %.1f ps against the 940 ps bound (%s, %s)" \
  [bypass_loop_slack] $::env(LOOP_DB) $::env(LOOP_SPEF)]
puts $file [format "setup at SS worst %.1f ps" [worst_slack max ss]]
close $file
