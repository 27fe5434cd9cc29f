# The base's clock report on an ECO's database, run by flow/eco.mk
source flow/eco/settings.tcl

# scripts/clock_report.tcl sets six threads through common.tcl; the ECO targets keep to
# their own count, so the call is capped here.
rename set_thread_count base_set_thread_count
proc set_thread_count {count} {
  base_set_thread_count [expr {min($count, $::eco_threads)}]
}
source scripts/clock_report.tcl
