# Scan chains stitched by location, and the scan_en tree
source flow/scripts/common.tcl
source flow/settings/scan.tcl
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

# Each SDFH has only QN, so every stage inverts: scan_out is scan_in after n clocks,
# inverted when n is odd.
file mkdir $build/scan_stitch
set report [open $build/scan_stitch/chains.txt w]
puts $report "# chain clock length inverted first last"
set index 0
foreach entry $chains {
  lassign $entry clock members
  set port_net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set previous $port_net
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
# up to the port.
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

set root [[$block findBTerm scan_en] getNet]
set buffer [[ord::get_db] findMaster $scan_enable_buffer]
set items {}
foreach iterm [$root getITerms] {
  if {[$iterm isInputSignal]} { lappend items [pin_place $iterm] }
}
set level 0
while {[llength $items] > $scan_enable_fanout} {
  set next {}
  set index 0
  foreach group [bisect $items $scan_enable_fanout] {
    # A net must not share its buffer's name, or netlist readers refuse the netlist.
    set inst [odb::dbInst_create $block $buffer "scan_en_tree_${level}_$index"]
    set net [odb::dbNet_create $block "scan_en_net_${level}_$index"]
    [$inst findITerm Y] connect $net
    set xs [lmap item $group { lindex $item 0 }]
    set ys [lmap item $group { lindex $item 1 }]
    $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
      [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $inst setPlacementStatus PLACED
    foreach item $group {
      set iterm [lindex $item 2]
      $iterm disconnect
      $iterm connect $net
    }
    [$inst findITerm A] connect $root
    lappend next [pin_place [$inst findITerm A]]
    incr index
  }
  set items $next
  incr level
}
global_connect

check_scan_enable_tree $scan_enable_fanout

check_constraints
save_stage scan_stitch
