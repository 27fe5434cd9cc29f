# Insertion delay and skew of both clocks at SS, and the tready register's offset

source flow/scripts/common.tcl
source flow/settings/cts.tcl

# STAGE names the layout stage. PARASITICS is placement (the default), global_routing or
# extracted, the last two only on a stage that holds such routes.
set stage $::env(STAGE)
set parasitics placement
if {[info exists ::env(PARASITICS)]} { set parasitics $::env(PARASITICS) }

# Insertion and skew fail every stage. The tready offset fails only on extracted routes:
# before detailed routing the tree is timed on estimated wires, which move the offset by
# about a ps, so there a miss of it is reported and the build goes on.
set judged [expr {$parasitics eq "extracted"}]
set offset_missed {}

read_timing_libraries
read_db $build/$stage/ffd_top.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_layers
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_tree_layers
set_extraction_rules_file $platform/$extraction_rules
if {$parasitics eq "extracted"} {
  extract_parasitics -for_timing -ext_model_file $platform/$extraction_rules
} else {
  estimate_parasitics -$parasitics
}

set block [ord::get_db_block]

# A sink's arrival is the mean of its early and late rising arrival, as for the port budgets.
proc arrival {pin clock} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# Sinks of each clock: the clock pins of its flops, and every macro clock pin that it reaches.
# The timer lists a macro's write clock among no registers, since no output follows it.
set sinks {clk_core {} clk_apb {}}
foreach clock {clk_core clk_apb} {
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
    dict lappend sinks $clock $pin
  }
}
set missing {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set names {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { lappend names "[$inst getName]/[[$iterm getMTerm] getName]" }
    }
  } elseif {[string match SDF* [$master getName]]} {
    set names [list "[$inst getName]/CLK"]
  } else {
    continue
  }
  foreach name $names {
    set pin [get_pins $name]
    set clocks {}
    foreach clock {clk_core clk_apb} {
      if {[arrival $pin $clock] ne ""} { lappend clocks $clock }
    }
    if {[llength $clocks] != 1} {
      lappend missing "$name ([llength $clocks] clocks)"
      continue
    }
    if {[$master isBlock]} { dict lappend sinks [lindex $clocks 0] $pin }
  }
}
if {[llength $missing]} {
  utl::error FLW 81 "[llength $missing] clock pins are not reached by exactly one clock, such as [lindex $missing 0]"
}

set report [open $build/$stage/clock_report.rpt w]
puts $report "Clock tree at SS after stage $stage, $parasitics parasitics"
puts $report "arrival: mean of early and late rising arrival at the pin, derates included"
puts $report [format "limits: insertion %d ps over every sink, skew %d ps over the registers and macros" \
  $clock_insertion_limit $clock_skew_limit]
puts $report [format "tready register: %+d +/- %d ps on the mean register arrival" $ready_clock_delay $ready_clock_tolerance]
if {$judged} {
  puts $report "a miss fails this stage"
} else {
  puts $report "a miss of insertion or skew fails this stage, a miss of the offset is reported only"
}
puts $report ""
puts $report [format "%-9s %-10s %7s %11s %11s %9s %7s" clock sinks count "first (ps)" "last (ps)" "skew (ps)" result]
set failed {}
set details {}
set offsets {}
set register_times {}
foreach clock {clk_core clk_apb} {
  if {![llength [dict get $sinks $clock]]} {
    utl::error FLW 84 "$clock reaches no register"
  }
  set spans {}
  foreach pin [dict get $sinks $clock] {
    set time [arrival $pin $clock]
    if {$time eq ""} {
      utl::error FLW 82 "[get_full_name $pin] has no rising arrival of $clock"
    }
    set groups {registers all}
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} {
      set groups {macros all}
      lappend details [list $clock [get_full_name $pin] $time]
    } elseif {[$inst getName] eq $ready_clock_register} {
      set groups {offset}
      lappend offsets [list $clock [get_full_name $pin] $time]
    } else {
      dict lappend register_times $clock $time
    }
    foreach group $groups {
      dict incr counts $clock,$group
      if {![dict exists $spans $group]} { dict set spans $group [list $time [get_full_name $pin] $time [get_full_name $pin]] }
      lassign [dict get $spans $group] first first_pin last last_pin
      if {$time < $first} { set first $time; set first_pin [get_full_name $pin] }
      if {$time > $last} { set last $time; set last_pin [get_full_name $pin] }
      dict set spans $group [list $first $first_pin $last $last_pin]
    }
  }
  foreach group {registers macros offset all} {
    if {![dict exists $spans $group]} continue
    lassign [dict get $spans $group] first first_pin last last_pin
    set skew [expr {$last - $first}]
    set result ""
    if {$group in {offset all}} {
      set result pass
      if {$last > $clock_insertion_limit} {
        lappend failed [format "%s insertion %.1f ps at %s, over %d ps" $clock $last $last_pin $clock_insertion_limit]
        set result fail
      }
    }
    if {$group eq "all"} {
      if {$skew > $clock_skew_limit} {
        lappend failed [format "%s skew %.1f ps over %d ps" $clock $skew $clock_skew_limit]
        set result fail
      }
      dict set ends $clock [list $first_pin $last_pin]
    }
    puts $report [format "%-9s %-10s %7d %11.1f %11.1f %9.1f %7s" $clock $group [dict get $counts $clock,$group] \
      $first $last $skew $result]
  }
}
puts $report ""
dict for {clock pins} $ends {
  puts $report "$clock first: [lindex $pins 0]"
  puts $report "$clock last:  [lindex $pins 1]"
}
puts $report ""
puts $report "tready register against the mean register arrival, left out of the skew"
if {[llength $offsets] != 1} {
  utl::error FLW 85 "[llength $offsets] clock pins of $ready_clock_register among the clock sinks"
}
foreach entry $offsets {
  lassign $entry clock name time
  set times [dict get $register_times $clock]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set offset [expr {$time - $mean}]
  set result pass
  if {abs($offset - $ready_clock_delay) > $ready_clock_tolerance} {
    lappend offset_missed [format "tready register %+.2f ps on the mean register arrival, aim %+d +/- %d ps" \
      $offset $ready_clock_delay $ready_clock_tolerance]
    set result fail
  }
  puts $report [format "  %-8s %-50s %7.2f, %+.2f ps on the mean of %.2f ps (aim %+d +/- %d ps) %s" $clock $name \
    $time $offset $mean $ready_clock_delay $ready_clock_tolerance $result]
}
puts $report ""
puts $report "macro clock pins"
foreach entry [lsort -index 1 $details] {
  lassign $entry clock name time
  puts $report [format "  %-8s %-50s %7.1f" $clock $name $time]
}
puts $report ""
if {$judged} {
  set failed [concat $failed $offset_missed]
  set offset_missed {}
}
if {![llength $failed] && ![llength $offset_missed]} {
  puts $report "all clock targets met"
}
if {[llength $failed]} {
  puts $report "missed: [join $failed {, }]"
}
if {[llength $offset_missed]} {
  puts $report "missed on estimated wires, reported only: [join $offset_missed {, }]"
}
close $report

if {[llength $failed]} {
  utl::error FLW 83 "clock targets missed: [join $failed {, }]"
}
if {[llength $offset_missed]} {
  utl::warn FLW 86 "tready offset missed on $parasitics parasitics, reported only: [join $offset_missed {, }]"
}
