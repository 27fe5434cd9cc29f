# Shared steps of the stages behind the clock tree, sourced after common.tcl

# Hold is repaired and reported at FF as well as at SS.
define_corners ss ff

proc read_corner_libraries {} {
  global platform macro_masters
  foreach {corner tag} {ss SS ff FF} {
    foreach vt {RVT LVT SLVT} {
      foreach group {INVBUF_%s_%s_nldm_220122.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                     AO_%s_%s_nldm_211120.lib.gz OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $tag]
      }
    }
    # The macros have a typical view only, which serves both corners under the SDC's 10% derate.
    foreach master $macro_masters {
      read_liberty -corner $corner $platform/lib/NLDM/$master.lib
    }
  }
  set_dont_use $::layout_dont_use
}

proc set_tree_parasitics {} {
  set_wire_rc -clock -layer $::clock_wire_layer
  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer -clock $::clock_tree_layers
  set_extraction_rules_file $::platform/$::extraction_rules
}

# The SDC is read once the tree stands, so that the port budgets count from the mean clock
# arrival. Parasitics come first, since that arrival is measured while the SDC is read.
proc load_tree_stage {stage} {
  read_corner_libraries
  read_db $::build/$stage/ffd_top.odb
  source $::platform/setRC.tcl
  set_tree_parasitics
  estimate_parasitics -placement
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
  set_tree_parasitics
}

proc worst_slack {side corner} {
  set paths [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    utl::error FLW 90 "no timed $side path at $corner"
  }
  return [get_property [lindex $paths 0] slack]
}

proc total_slack {side corner} {
  set total 0.0
  foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 100000 -slack_max 0] {
    set total [expr {$total + [get_property $path slack]}]
  }
  return $total
}

# Setup and hold at both corners, cells and threshold shares, into STAGE/summary.rpt.
proc write_summary {stage parasitics} {
  set file [open $::build/$stage/summary.rpt w]
  puts $file "stage $stage, func mode, propagated clocks, $parasitics parasitics"
  foreach corner {ss ff} {
    foreach side {max min} check {setup hold} {
      puts $file [format "%-5s %s: worst %7.1f ps, total %9.1f ps" $check $corner \
        [worst_slack $side $corner] [total_slack $side $corner]]
    }
  }
  set counts {cells 0 LVT 0 RVT 0 SLVT 0 hold 0 delay 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    dict incr counts cells
    if {[string match hold* [$inst getName]]} {
      dict incr counts hold
      if {[string match HB* [$master getName]]} { dict incr counts delay }
    }
    switch -glob [$master getName] {
      *_ASAP7_75t_L { dict incr counts LVT }
      *_ASAP7_75t_R { dict incr counts RVT }
      *_ASAP7_75t_SL { dict incr counts SLVT }
    }
  }
  puts $file [format "cells %d (LVT %d, RVT %d, SLVT %d, SLVT %.1f%%)" [dict get $counts cells] \
    [dict get $counts LVT] [dict get $counts RVT] [dict get $counts SLVT] \
    [expr {100.0 * [dict get $counts SLVT] / [dict get $counts cells]}]]
  puts $file [format "hold buffers %d (%d delay cells)" [dict get $counts hold] [dict get $counts delay]]
  close $file
}

# Cells and nets of the scan_en tree: every buffer between the port and its sinks, those
# that the clock tree builder put in front of copied clock gates included.
proc scan_enable_tree {} {
  set cells {}
  set nets {}
  set pending [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend nets [$net getName]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
      lappend cells [$inst getName]
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} { lappend pending $out }
    }
  }
  return [concat [get_cells $cells] [get_nets $nets]]
}

proc slack_line {label} {
  utl::report [format "%s: setup at SS %.1f ps (total %.1f ps), hold at SS %.1f ps, at FF %.1f ps (total %.1f ps)" $label \
    [worst_slack max ss] [total_slack max ss] [worst_slack min ss] [worst_slack min ff] [total_slack min ff]]
}

# Violations in a report of the detailed router; a missing report is a fault.
proc drc_count {path} {
  if {![file exists $path]} {
    utl::error FLW 93 "no violation report at $path"
  }
  set file [open $path]
  set count [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  return $count
}

# The router's checker on the wires as they stand, into a report; returns the count.
proc detailed_route_check {path} {
  detailed_route -check_only -output_drc $path -verbose 0
  return [drc_count $path]
}
