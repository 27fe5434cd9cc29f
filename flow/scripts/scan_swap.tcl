# Scan swap: each DFFHQN becomes its SDFH twin, with SE on scan_en
source flow/scripts/common.tcl
load_stage taps

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# The twin has two more pins, so the cell is made anew under the same name and rewired.
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> size vt]} continue
  set twin [$db findMaster SDFH${size}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
  }
  [$scan findITerm SE] connect $scan_enable
  # Until the chains are stitched SI follows D, so the flop stays timed and no input floats.
  if {[dict get $nets D] ne "NULL"} { [$scan findITerm SI] connect [dict get $nets D] }
  incr swapped
}
global_connect

# No flop may be left without its scan twin.
set left {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master]} { lappend left "[$inst getName] ($master)" }
}
if {[llength $left]} {
  utl::error FLW 40 "[llength $left] flops have no scan twin, such as [lindex $left 0]"
}

# Starting utilization: cells and taps over the core less the macros.
set area [areas]
set free [expr {[dict get $area core] - [dict get $area macros]}]
set utilization [expr {[dict get $area cells] / $free}]
utl::report [format "%d flops swapped; utilization %.2f%% (%.1f um2 of cells and taps in %.1f um2)" \
  $swapped [expr {100 * $utilization}] [dict get $area cells] $free]
if {abs($utilization - $core_utilization) > 0.01} {
  utl::error FLW 41 [format "utilization %.2f%% is off the %.0f%% target" [expr {100 * $utilization}] [expr {100 * $core_utilization}]]
}

check_constraints
save_stage scan_swap
