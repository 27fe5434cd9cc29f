# Scan chains stitched by location, and the scan_en tree
source flow/scripts/common.tcl
source flow/settings/scan.tcl
source flow/settings/cts.tcl
load_stage global_place

set block [ord::get_db_block]

# scan flops of each clock, as the timer traces them through the clock gates
set owner {}
foreach clock {clk_core clk_apb} {
  set flops($clock) {}
  foreach cell [all_registers -clock $clock -cells -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[dict exists $owner [$inst getName]]} {
      utl::error FLW 50 "[$inst getName] is clocked by both clocks"
    }
    dict set owner [$inst getName] $clock
    lappend flops($clock) $inst
  }
}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $owner [$inst getName]]} {
    utl::error FLW 51 "[$inst getName] has no clock"
  }
}

proc x_of {inst} { lindex [$inst getLocation] 0 }
proc y_of {inst} { lindex [$inst getLocation] 1 }

# Order within a strip: north along its western half, back south along its eastern
# half, so that both ends of the chain lie near the scan ports on the south edge.
proc snake {insts} {
  set by_x [lsort -command {apply {{a b} {expr {[x_of $a] - [x_of $b]}}}} $insts]
  set half [expr {[llength $by_x] / 2}]
  set up [lsort -command {apply {{a b} {expr {[y_of $a] - [y_of $b]}}}} [lrange $by_x 0 $half-1]]
  set down [lsort -decreasing -command {apply {{a b} {expr {[y_of $a] - [y_of $b]}}}} [lrange $by_x $half end]]
  return [concat $up $down]
}

# A net that nothing reads goes, with the cells that drove it and nothing else.
proc remove_unread {net} {
  if {[llength [$net getBTerms]]} return
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
    if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] }
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs { remove_unread $input }
  }
}

# A chain may not end on the first stage of a synchronizer: the nearest flop before it
# that is not one takes the last place.
proc fix_end {chain} {
  set last [expr {[llength $chain] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![string match $::sync_first_stage [[lindex $chain $index] getName]]} break
  }
  if {$index < 0} {
    utl::error FLW 52 "a chain holds only synchronizer first stages"
  }
  set tail [lindex $chain $index]
  return [concat [lreplace $chain $index $index] [list $tail]]
}

# clk_core: strips of equal count from west to east; clk_apb: one chain
set chains {}
set core_flops [lsort -command {apply {{a b} {expr {[x_of $a] - [x_of $b]}}}} $flops(clk_core)]
set count [llength $core_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set next [expr {($chain + 1) * $count / $core_chains}]
  lappend chains [list clk_core [fix_end [snake [lrange $core_flops $first $next-1]]]]
}
if {$apb_chains != 1} {
  utl::error FLW 53 "clk_apb takes one chain"
}
lappend chains [list clk_apb [fix_end [snake $flops(clk_apb)]]]

set delay_master [[ord::get_db] findMaster $scan_in_delay_cell]
if {$delay_master eq "NULL"} {
  utl::error FLW 55 "no cell $scan_in_delay_cell"
}

# Each SDFH has only QN, so every stage inverts: scan_out is scan_in after n clocks,
# inverted when n is odd.
file mkdir $build/scan_stitch
set report [open $build/scan_stitch/chains.txt w]
puts $report "# chain clock length inverted first last"
set index 0
foreach entry $chains {
  lassign $entry clock members
  set port_net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set delay [odb::dbInst_create $block $delay_master "scan_in_delay_$index"]
  set previous [odb::dbNet_create $block "scan_in_delay_net_$index"]
  [$delay findITerm A] connect $port_net
  [$delay findITerm Y] connect $previous
  $delay setLocation {*}[[lindex $members 0] getLocation]
  $delay setPlacementStatus PLACED
  set position 0
  foreach inst $members {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set qn [$inst findITerm QN]
    if {[$qn getNet] eq "NULL"} {
      $qn connect [odb::dbNet_create $block "scan_chain${index}_$position"]
    }
    set previous [$qn getNet]
    incr position
  }

  # scan_out leaves the constant that the RTL ties it to and takes the last flop's output
  set out [$block findBTerm "scan_out\[$index\]"]
  set tied [$out getNet]
  $out disconnect
  remove_unread $tied
  $out connect $previous

  set length [llength $members]
  puts $report [format "%2d %-8s %5d %d %s %s" $index $clock $length [expr {$length % 2}] \
    [[lindex $members 0] getName] [[lindex $members end] getName]]
  incr index
}
close $report

# scan_en tree: the pins are bisected by place until a group fits one buffer, each group
# gets a buffer at its centre, and the buffers are grouped the same way, level by level,
# up to a single buffer beside the port.
proc bisect {items limit} {
  if {[llength $items] <= $limit} { return [list $items] }
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$wide >= $tall ? 0 : 1}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 $half-1] $limit] [bisect [lrange $sorted $half end] $limit]]
}

proc pin_place {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}] $iterm]
}

# A pin beyond reach of its buffer is fed through repeaters spaced evenly on the way, which
# count as no level of the tree.
proc repeat {net iterm x y master tag} {
  global scan_enable_reach block
  set dbu [$block getDbUnitsPerMicron]
  lassign [pin_place $iterm] to_x to_y
  set distance [expr {(abs($to_x - $x) + abs($to_y - $y)) / double($dbu)}]
  set count [expr {int(ceil($distance / $scan_enable_reach)) - 1}]
  for {set step 1} {$step <= $count} {incr step} {
    set share [expr {double($step) / ($count + 1)}]
    set inst [odb::dbInst_create $block $master "scan_en_tree_${tag}_repeat_$step"]
    set next [odb::dbNet_create $block "scan_en_net_${tag}_repeat_$step"]
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $next
    $inst setLocation [expr {round($x + $share * ($to_x - $x))}] [expr {round($y + $share * ($to_y - $y))}]
    $inst setPlacementStatus PLACED
    set net $next
  }
  $iterm disconnect
  $iterm connect $net
}

set port [$block findBTerm scan_en]
set root [$port getNet]
set port_box [$port getBBox]
set core [$block getCoreArea]
set items {}
foreach iterm [$root getITerms] {
  if {[$iterm isInputSignal]} { lappend items [pin_place $iterm] }
}
set repeater [[ord::get_db] findMaster $scan_enable_upper_buffer]
set level 0
while {[llength $items] > 1} {
  if {$level == 0} {
    set fanout $scan_enable_fanout
    set buffer [[ord::get_db] findMaster $scan_enable_buffer]
  } else {
    set fanout $scan_enable_upper_fanout
    set buffer [[ord::get_db] findMaster $scan_enable_upper_buffer]
  }
  set groups [bisect $items $fanout]
  set next {}
  set index 0
  foreach group $groups {
    # A net must not share its buffer's name, or netlist readers refuse the netlist.
    set inst [odb::dbInst_create $block $buffer "scan_en_tree_${level}_$index"]
    set net [odb::dbNet_create $block "scan_en_net_${level}_$index"]
    [$inst findITerm Y] connect $net
    if {[llength $groups] == 1} {
      set x [expr {min(max([$port_box xMin], [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
      set y [expr {min(max([$port_box yMin], [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
    } else {
      set xs [lmap item $group { lindex $item 0 }]
      set ys [lmap item $group { lindex $item 1 }]
      set x [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}]
      set y [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set load 0
    foreach item $group {
      repeat $net [lindex $item 2] $x $y $repeater "${level}_${index}_$load"
      incr load
    }
    [$inst findITerm A] connect $root
    lappend next [pin_place [$inst findITerm A]]
    incr index
  }
  set items $next
  incr level
}
global_connect

# The tree's slew is estimated under the extraction rules, which read its long nets several
# times slower than the values per layer do.
set_extraction_rules_file $platform/$extraction_rules
estimate_parasitics -placement
check_scan_enable_tree $scan_enable_fanout $scan_enable_slew_limit

check_constraints
save_stage scan_stitch
