# Bastia-FFD bounds for synthesis and layout alone, read after ffd_func.sdc (ps)

# Next-window bypass loop and every other path through the lanes' 64-bit add into the
# result registers. ECO 1 puts gates on the adder's upper carry and sign extension, so
# the base revision keeps 40 ps of the 1000 ps period in reserve on all of them, the loop
# from the bypass selects and result registers included. Uncertainty and derates still apply.
set bypass_loop_selects {}
set bypass_loop_results {}
foreach cell [all_registers -cells -edge_triggered] {
  set name [get_full_name $cell]
  if {[string match {u_back.g_lane*.u_lane.*bypass*} $name]} {
    lappend bypass_loop_selects $cell
  }
  if {[string match {u_back.g_lane*.u_lane.u_operator.*} $name]} {
    lappend bypass_loop_results $cell
  }
}
if {![llength $bypass_loop_selects] || ![llength $bypass_loop_results]} {
  error "the bypass loop's registers are not found: [llength $bypass_loop_selects] selects, [llength $bypass_loop_results] results"
}
set_max_delay 940 -to $bypass_loop_results

# The register behind s_axis_tready counts the stop bits of the window on the port, which
# takes longer than the input budget leaves. The clock tree delays that register's clock
# by ready_clock_delay (flow/settings/cts.tcl), and sign-off lists it as an offset register.
# Until the tree is built, synthesis and placement see the same delay here.
set ready_clock_delay 20
set ready_clock_pin {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  if {[string match {u_front.u_queue.ready*} [get_full_name $pin]]} {
    lappend ready_clock_pin $pin
  }
}
if {[llength $ready_clock_pin] != 1} {
  error "the tready register's clock pin is not found: [llength $ready_clock_pin] matches"
}
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
  set_clock_latency $ready_clock_delay $ready_clock_pin
}
