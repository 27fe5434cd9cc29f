# Netlist edit of an ECO on a routed database: new gates and flops placed among the
# locked cells of the start, repair on the touched nets, and their global routes
source flow/scripts/common.tcl
source flow/scripts/tree.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl
source flow/scripts/routing.tcl
source flow/settings/scan.tcl
source flow/eco/settings.tcl
source flow/eco/eco.tcl
set_thread_count $eco_threads
load_eco_stage $::env(ECO_START)

set block [ord::get_db_block]
set reports $eco_dir/patch
file mkdir $reports
source $::env(ECO_EDITS)

# timing of the start on extracted wires
set endpoint_names {}
foreach entry $eco_endpoints {
  lassign $entry name pin
  lappend endpoint_names [expr {$name eq "port" ? $pin : "$name/$pin"}]
}
foreach entry $eco_registers {
  lappend endpoint_names "[lindex $entry 0]/D"
}
extract_parasitics -for_timing -ext_model_file $platform/$extraction_rules
slack_line "start, extracted"
set start_pins [touched_endpoint_pins $endpoint_names]
write_list $reports/start_figures.txt [list \
  "setup_ss [worst_slack max ss]" "hold_ss [worst_slack min ss]" "hold_ff [worst_slack min ff]" \
  "bypass_loop [bypass_loop_slack]" \
  "endpoints_setup_ss [endpoint_slack max ss $start_pins]" "endpoints_hold_ff [endpoint_slack min ff $start_pins]"]

remove_fillers
set start_places {}
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

set_route_adjustments
global_route -start_incremental -allow_congestion

# Nets of the edit by reference: a layout net, a new net, a register's output, a port,
# or the net that the old driver of a driven-anew net keeps.
set touched {}
set old_nets {}
proc touch {net} { dict set ::touched [$net getName] 1 }

proc new_net {stem} {
  set index 0
  while {[$::block findNet $stem$index] ne "NULL"} { incr index }
  return [odb::dbNet_create $::block $stem$index]
}

proc eco_net {reference} {
  global block eco_prefix old_nets
  lassign $reference kind name pin
  switch $kind {
    net {
      set net [$block findNet $name]
      if {$net eq "NULL"} { utl::error FLW 101 "the layout has no net $name" }
    }
    new {
      set net [$block findNet $name]
      if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
    }
    old {
      set net [dict get $old_nets $name]
    }
    pin {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} { utl::error FLW 102 "the layout has no cell $name" }
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [new_net ${eco_prefix}net_q_]
        $iterm connect $net
      }
    }
    port {
      set net [[$block findBTerm $name] getNet]
    }
    default { utl::error FLW 103 "unknown net reference $reference" }
  }
  touch $net
  return $net
}

# The database keeps the brackets of flattened names escaped, as the netlist reader left
# them, so a new flop's name is escaped the same way.
proc new_cell {name master} {
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} { utl::error FLW 104 "no cell $master" }
  if {[$::block findInst $name] ne "NULL"} { utl::error FLW 105 "$name is in the layout already" }
  return [odb::dbInst_create $::block $cell [string map {[ \\[ ] \\]} $name]]
}

# nets driven anew: the old driver keeps its logic on a net of its own
foreach name $eco_drives {
  set net [$block findNet $name]
  if {$net eq "NULL"} { utl::error FLW 111 "the layout has no net $name" }
  set was [new_net ${eco_prefix}net_was_]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm disconnect
      $iterm connect $was
    }
  }
  dict set old_nets $name $was
  touch $net
  touch $was
}

set new_cells {}
foreach entry $eco_ties {
  lassign $entry name master pin net_name
  set inst [new_cell $name $master]
  [$inst findITerm $pin] connect [eco_net [list new $net_name]]
  lappend new_cells [$inst getName]
}
set new_flops {}
foreach entry $eco_registers {
  lassign $entry name master
  set inst [new_cell $name $master]
  lappend new_cells [$inst getName]
  lappend new_flops [$inst getName]
}
foreach entry $eco_cells {
  lassign $entry name master pins
  set inst [new_cell $name $master]
  foreach {pin reference} $pins {
    [$inst findITerm $pin] connect [eco_net $reference]
  }
  lappend new_cells [$inst getName]
}
foreach entry $eco_registers {
  lassign $entry name master data
  [[$block findInst $name] findITerm D] connect [eco_net $data]
}

# endpoints take their new logic
set unread [dict values $old_nets]
foreach entry $eco_endpoints {
  lassign $entry name pin reference
  set net [eco_net $reference]
  if {$name eq "port"} {
    set term [$block findBTerm $pin]
  } else {
    set term [[$block findInst $name] findITerm $pin]
  }
  set old [$term getNet]
  $term disconnect
  $term connect $net
  if {$old ne "NULL"} {
    touch $old
    lappend unread $old
  }
}

# Dead logic goes: a net that nothing reads, with the gates that drove it, and then the
# nets that fed them. Registers, clock gates and macros stay.
set removed {}
proc sweep {net} {
  if {[llength [$net getBTerms]]} return
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
    if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] }
  }
  foreach inst $drivers {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} return
    # a gate with a second output, such as a full adder, stays while that output is read
    foreach iterm [$inst getITerms] {
      set other [$iterm getNet]
      if {![$iterm isOutputSignal] || $other eq "NULL" || $other eq $net} continue
      if {[llength [$other getBTerms]]} return
      foreach load [$other getITerms] {
        if {[$load isInputSignal]} return
      }
    }
  }
  set inputs {}
  foreach inst $drivers {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    lappend ::removed [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation]]
    odb::dbInst_destroy $inst
  }
  dict unset ::touched [$net getName]
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    touch $input
    sweep $input
  }
}
foreach net $unread { sweep $net }
utl::report "edit: [llength $new_cells] new cells, [llength $eco_drives] nets driven anew,\
  [llength $eco_endpoints] endpoints rewired, [llength $removed] cells removed"

# New cells go to the median place of the placed cells that they share nets with, nets of
# many pins left out, since those would pull every cell to the middle of the die. Cells
# between new ones find a place in later passes.
proc median {values} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}
proc cell_place {inst limit} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > $limit} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || ![$neighbour isPlaced]} continue
      lassign [$neighbour getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} { return "" }
  return [list [median $xs] [median $ys]]
}
set limit $eco_place_net_pins
set pending $new_cells
while {[llength $pending]} {
  set left {}
  foreach name $pending {
    set inst [$block findInst $name]
    set place [cell_place $inst $limit]
    if {$place eq ""} {
      lappend left $name
      continue
    }
    $inst setLocation {*}$place
    $inst setPlacementStatus PLACED
  }
  if {[llength $left] == [llength $pending]} {
    if {$limit > $eco_place_net_pins} {
      utl::error FLW 106 "[llength $left] new cells connect to no placed cell, such as [lindex $left 0]"
    }
    # cells on wide nets alone take those nets too
    set limit 1000000
  }
  set pending $left
}

# The global placer settles all new cells, flops included, among the locked cells of the
# start, so that each new flop stands by its own logic before it takes a clock leaf.
proc settle_new_cells {free_names} {
  set free {}
  foreach name $free_names { dict set free $name 1 }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $free [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  global_placement -incremental -skip_io
  foreach inst $locked { $inst setPlacementStatus PLACED }
}
settle_new_cells $new_cells

# New flops: clock, scan enable and scan chain
proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc on_scan_path {inst} {
  foreach pattern $::eco_scan_path_cells {
    if {[string match $pattern [[$inst getMaster] getName]]} { return 1 }
  }
  return 0
}

# the SI pin or scan_out port that a flop's output reaches through buffers and inverters
proc chain_next {inst} {
  set pending [list [[$inst findITerm QN] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { return [list port $bterm] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} { return [list pin $iterm] }
      if {[on_scan_path $load]} { lappend pending [[$load findITerm Y] getNet] }
    }
  }
  return ""
}

# the chain of a flop, by its scan_out
proc chain_of {inst} {
  while 1 {
    lassign [chain_next $inst] kind next
    if {$kind eq "port"} {
      regexp {\[(\d+)\]} [$next getName] -> chain
      return $chain
    }
    if {$kind ne "pin"} { return "" }
    set inst [$next getInst]
  }
}

set scan_enable_leaves {}
set pending [list [[$block findBTerm scan_en] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set loads 0
  set leaf 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr loads
    set load [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SE" && [string match SDFH* [[$load getMaster] getName]]} { set leaf 1 }
    if {[string match BUF* [[$load getMaster] getName]]} { lappend pending [[$load findITerm Y] getNet] }
  }
  if {$leaf} { dict set scan_enable_leaves [$net getName] $loads }
}

# The bits of a new register word take one clock leaf, the one nearest the median place of
# the word's flops, so that the logic between them is not pulled apart.
proc word_of {name} {
  regsub {\\?\[[0-9]+\\?\]} $name {} word
  return $word
}
set word_places {}
foreach entry $eco_registers {
  set flop [$block findInst [lindex $entry 0]]
  lassign [$flop getLocation] x y
  dict lappend word_places [word_of [$flop getName]] [list $x $y]
}
set word_centres {}
dict for {word places} $word_places {
  dict set word_centres $word [list [median [lmap place $places { lindex $place 0 }]] \
    [median [lmap place $places { lindex $place 1 }]]]
}
proc distance_to {inst place} {
  lassign [$inst getLocation] x y
  lassign $place px py
  return [expr {abs($x - $px) + abs($y - $py)}]
}

set chain_changes {}
foreach entry $eco_registers {
  lassign $entry name master data siblings
  set flop [$block findInst $name]
  set centre [dict get $word_centres [word_of $name]]

  set nearest ""
  foreach sibling_name $siblings {
    set sibling [$block findInst $sibling_name]
    if {$sibling eq "NULL"} continue
    if {$nearest eq "" || [distance_to $sibling $centre] < [distance_to $nearest $centre]} { set nearest $sibling }
  }
  if {$nearest eq ""} { utl::error FLW 112 "no register of the clock of $name is in the layout" }
  set clock [[$nearest findITerm CLK] getNet]
  [$flop findITerm CLK] connect $clock
  touch $clock

  # The flop sits among the registers of its clock leaf, so that the leaf's wire, and the
  # clock arrival at the registers already on it, change little.
  set xs {}
  set ys {}
  foreach iterm [$clock getITerms] {
    if {![$iterm isInputSignal] || [$iterm getInst] eq $flop} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  $flop setLocation [median $xs] [median $ys]

  set leaf ""
  dict for {net_name loads} $scan_enable_leaves {
    if {$loads >= $scan_enable_fanout} continue
    set driver [[[$block findNet $net_name] getFirstOutput] getInst]
    if {$leaf eq "" || [distance $driver $flop] < $leaf_distance} {
      set leaf $net_name
      set leaf_distance [distance $driver $flop]
    }
  }
  if {$leaf eq ""} { utl::error FLW 107 "no scan_en leaf has room for $name" }
  [$flop findITerm SE] connect [$block findNet $leaf]
  dict incr scan_enable_leaves $leaf
  touch [$block findNet $leaf]

  # The flop goes into the chain right behind the nearest register of its clock.
  set chain [chain_of $nearest]
  if {$chain eq ""} { utl::error FLW 108 "[$nearest getName] is in no scan chain" }
  lassign [chain_next $nearest] kind next
  set qn [$flop findITerm QN]
  set out [$qn getNet]
  if {$out eq "NULL"} {
    set out [new_net ${eco_prefix}net_scan_]
    $qn connect $out
  }
  set feed [$next getNet]
  $next disconnect
  $next connect $out
  [$flop findITerm SI] connect $feed
  touch $feed
  touch $out
  lappend chain_changes [list $chain [$flop getName] [$nearest getName] [expr {$kind eq "port"}]]
}

# The global placer settles the new gates among the locked cells and the new flops before
# legalization.
set free {}
foreach name $new_cells { dict set free $name 1 }
foreach name $new_flops { dict unset free $name }
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $free [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_placement -incremental -skip_io
foreach inst $locked { $inst setPlacementStatus PLACED }

# chain record of the revision
set record [open $::env(ECO_CHAINS)]
set lines [split [string trimright [read $record] \n] \n]
close $record
set record [open $reports/chains.txt w]
foreach line $lines {
  if {[string match #* $line]} {
    puts $record $line
    continue
  }
  # fields split as text, so that the names keep their escapes
  lassign [regexp -all -inline {\S+} $line] index clock length inverted first last
  foreach change $chain_changes {
    lassign $change chain name after at_end
    if {$chain != $index} continue
    incr length
    if {$at_end} { set last $name }
  }
  puts $record [format "%2d %-8s %5d %d %s %s" $index $clock $length [expr {$length % 2}] $first $last]
}
close $record

place_new_cells $new_cells

# Cells of the start keep their places and sizes.
proc start_changes {} {
  set moved {}
  set resized {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $::start_places $name]} continue
    lassign [dict get $::start_places $name] x y orient master
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} { lappend moved $name }
    if {[[$inst getMaster] getName] ne $master} { lappend resized $name }
  }
  if {[llength $moved]} {
    utl::error FLW 109 "[llength $moved] cells of the start moved, such as [lindex $moved 0]"
  }
  return [list $moved $resized]
}
start_changes

# wires of the touched nets, and their global routes
set touched_nets [dict keys $touched]
foreach name [nets_of_cells $new_cells] { if {![dict exists $touched $name]} { lappend touched_nets $name } }
set destroyed [destroy_wires $touched_nets]
global_route -end_incremental -allow_congestion
utl::report "edit: [llength $touched_nets] touched nets, $destroyed wires taken up"

# Registers on a clock leaf that takes a new flop see their clock move a little, so their
# data and scan inputs are open to the repair as well.
set timing_nets $touched_nets
foreach entry $eco_registers {
  set clock [[[$block findInst [lindex $entry 0]] findITerm CLK] getNet]
  foreach iterm [$clock getITerms] {
    if {![$iterm isInputSignal]} continue
    foreach pin {D SI} {
      set term [[$iterm getInst] findITerm $pin]
      if {$term ne "NULL" && [$term getNet] ne "NULL"} { lappend timing_nets [[$term getNet] getName] }
    }
  }
}
set timing_nets [lsort -unique $timing_nets]

# repair on the global routes of the touched nets
estimate_parasitics -global_routing
slack_line "after the edit, global routes"
report_checks -path_delay max -scenes ss -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 \
  > $reports/timing_setup_edit.rpt
lassign [repair_touched $timing_nets $new_cells $route_hold_margin] repair_cells repair_nets
foreach name $repair_nets { if {$name ni $touched_nets} { lappend touched_nets $name } }
estimate_parasitics -global_routing
slack_line "after repair on the touched nets, global routes"
report_checks -path_delay max -scenes ss -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 \
  > $reports/timing_setup_repair.rpt

# the repair may take out cells of the edit again
set new_cells [lmap name $new_cells { expr {[$block findInst $name] eq "NULL" ? [continue] : $name} }]
lassign [start_changes] moved resized
set added [expr {[llength $new_cells] + [llength $repair_cells]}]
utl::report "edit: $added cells added, [llength $removed] removed, [llength $moved] moved, [llength $resized] resized"
# Over the limit the layout goes on, so that sign-off's goal eco_cells_changed judges it
# with the rest of the revision.
if {$added + [llength $moved] > $eco_cell_limit} {
  utl::warn FLW 110 "$added cells added and [llength $moved] moved, over the limit of $eco_cell_limit"
}

# registers and ports behind the new cells, for the slack of the touched paths
set outputs {}
foreach name [concat $new_cells $repair_cells] {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { lappend outputs [get_pins "$name/[[$iterm getMTerm] getName]"] }
  }
}
foreach pin [get_fanout -from $outputs -endpoints_only] {
  set name [get_full_name $pin]
  if {$name ni $endpoint_names} { lappend endpoint_names $name }
}

check_constraints
save_eco_stage patch
write_list $reports/touched_nets.txt $touched_nets
write_list $reports/timing_nets.txt [lsort -unique [concat $timing_nets $repair_nets]]
write_list $reports/new_cells.txt [concat $new_cells $repair_cells]
write_list $reports/removed.txt $removed
write_list $reports/endpoints.txt $endpoint_names
write_list $reports/chain_changes.txt $chain_changes
