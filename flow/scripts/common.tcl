# Shared steps of the layout stages, sourced from the repository root

set_thread_count 6

set platform $::env(PLATFORM_DIR)
set build build/flow
set macro_masters {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64}
source flow/settings/floorplan.tcl
source flow/settings/cells.tcl

proc read_physical_libraries {} {
  global platform macro_masters
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
  }
}

# slow corner, all three thresholds, macros last
proc read_timing_libraries {} {
  global platform macro_masters
  foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF_%s_SS_nldm_220122.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz
                   AO_%s_SS_nldm_211120.lib.gz OA_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt]
    }
  }
  foreach master $macro_masters {
    read_liberty $platform/lib/NLDM/$master.lib
  }
  set_dont_use $::layout_dont_use
}

# Sign-off's constraints, then the layout's own bounds. A constraint that matches nothing
# is a fault here, not a warning.
proc read_constraints {} {
  foreach sdc {constraints/ffd_func.sdc constraints/ffd_implementation.sdc} {
    utl::teeStringBegin
    read_sdc $sdc
    set text [utl::teeStringEnd]
    if {[regexp {\[WARNING STA-[0-9]+\][^\n]*(not found|does nothing|matches nothing)[^\n]*} $text warning]} {
      utl::error FLW 1 "$sdc: $warning"
    }
  }
  source $::platform/setRC.tcl
}

proc set_layers {} {
  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer \
    -clock $::min_routing_layer-$::max_routing_layer
}

proc load_stage {stage} {
  read_timing_libraries
  read_db $::build/$stage/ffd_top.odb
  read_constraints
  set_layers
}

proc save_stage {stage} {
  file mkdir $::build/$stage
  write_db $::build/$stage/ffd_top.odb
  write_def $::build/$stage/ffd_top.def
}

# Setup repair works with LVT and RVT first. Where a path still fails, its cells may then
# swap to SLVT, and nothing else changes in that pass. With SLVT free from the start, the
# placement's repair swapped about 7,000 cells to it and its cell moves lengthened the
# placed wires by 3 to 5%.
proc repair_setup {margin} {
  repair_timing -setup -setup_margin $margin
  set worst [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack]
  if {![llength $worst] || [get_property [lindex $worst 0] slack] >= 0} return
  unset_dont_use $::layout_dont_use
  set_dont_use [lsearch -all -inline -not -exact $::layout_dont_use $::setup_repair_vt]
  repair_timing -setup -setup_margin $margin -sequence vt_swap
  set_dont_use $::layout_dont_use
}

# Every endpoint is timed and every port has its delay, or the stage fails.
proc check_constraints {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock
  set text [utl::teeStringEnd]
  if {[string trim $text] ne ""} {
    utl::error FLW 2 "check_setup is not clean"
  }
}

# Every supply shape and pin joins its net; the faults go to the stage's folder.
proc check_supplies {stage args} {
  file mkdir $::build/$stage
  foreach net {VDD VSS} {
    check_power_grid -net $net {*}$args -error_file $::build/$stage/$net.unconnected.rpt
  }
}

# scan_en must fan out through a tree: no net of it wider than the limit, and no deeper
# than a balanced tree of that fan-out, give or take a level.
proc tree_shape {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  set widest [llength $loads]
  set sinks 0
  set depth 0
  foreach iterm $loads {
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      incr sinks
      continue
    }
    set out [$inst findITerm Y]
    if {[$out getNet] eq "NULL"} continue
    lassign [tree_shape [$out getNet]] below_widest below_depth below_sinks
    set widest [expr {max($widest, $below_widest)}]
    # a buffer with a single load repeats a long wire and adds no level
    set below_loads 0
    foreach below [[$out getNet] getITerms] {
      if {[$below isInputSignal]} { incr below_loads }
    }
    set depth [expr {max($depth, $below_depth + ($below_loads > 1))}]
    incr sinks $below_sinks
  }
  return [list $widest $depth $sinks]
}

# Worst slew on the port and every pin of the tree, as pin name and ps. The case value
# that func mode puts on scan_en hides the tree from the timer, so it is lifted here and
# set again after.
proc scan_enable_worst_slew {} {
  set port [get_ports scan_en]
  unset_case_analysis $port
  set worst [get_property $port slew_max]
  set worst_pin scan_en
  set pending [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
      set slew [get_property $pin slew_max]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} { lappend pending $out }
    }
  }
  set_case_analysis 0 $port
  return [list $worst_pin $worst]
}

proc check_scan_enable_tree {fanout {slew_limit ""}} {
  set root [[[ord::get_db_block] findBTerm scan_en] getNet]
  lassign [tree_shape $root] widest depth sinks
  set balanced [expr {int(ceil(log($sinks) / log($fanout)))}]
  utl::report "scan_en tree: $sinks pins, $depth levels of buffers, widest net $widest pins"
  if {$widest > $fanout || $depth > $balanced + 1} {
    utl::error FLW 54 "scan_en is not buffered as a tree ($depth levels, widest net $widest pins)"
  }
  if {$slew_limit eq ""} return
  lassign [scan_enable_worst_slew] worst_pin worst
  utl::report [format "scan_en tree: worst slew %.1f ps at %s (limit %.1f ps)" $worst $worst_pin $slew_limit]
  if {$worst > $slew_limit} {
    utl::error FLW 56 [format "scan_en tree slew %.1f ps at %s is over %.1f ps" $worst $worst_pin $slew_limit]
  }
}

# Buffers of the scan_en tree whose net has a pin over the slew limit take the next larger
# size. Repairs and legalization behind the tree can stretch a leaf net past the limit.
proc upsize_scan_enable_tree {limit sizes {estimate -global_routing}} {
  set port [get_ports scan_en]
  set upsized 0
  for {set round 0} {$round < [llength $sizes]} {incr round} {
    unset_case_analysis $port
    set over {}
    set pending [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
    while {[llength $pending]} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      set worst 0.0
      foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $worst} { set worst $slew }
      }
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} { lappend pending $out }
      }
      if {$worst > $limit && $driver ne "NULL"} { lappend over $driver }
    }
    set_case_analysis 0 $port
    set changed 0
    foreach inst $over {
      set index [lsearch -exact $sizes [[$inst getMaster] getName]]
      if {$index < 0 || $index == [llength $sizes] - 1} continue
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $inst swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$index + 1}]]]
      $inst setDoNotTouch $held
      incr changed
    }
    if {!$changed} break
    incr upsized $changed
    estimate_parasitics $estimate
  }
  utl::report "scan_en tree: $upsized buffers upsized for slew"
  return $upsized
}

# Areas in um2: standard cells (taps included), macros and the core.
proc areas {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  set core [$block getCoreArea]
  return [dict create cells $cells macros $macros core [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]]
}

# Macros of one master in the order of the numbers in their names (bank 0 first).
proc macro_instances {master} {
  set block [ord::get_db_block]
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} { lappend names [$inst getName] }
  }
  return [lmap name [lsort -dictionary $names] { $block findInst $name }]
}
