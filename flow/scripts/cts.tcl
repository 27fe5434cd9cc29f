# Clock trees for clk_core and clk_apb, with the macros joined ahead of their registers
source flow/scripts/common.tcl
source flow/settings/cts.tcl
load_stage place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# wire estimates and layers of the tree
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_tree_layers

# The tree builder would give the macros a branch of their own, balanced apart from the
# registers. Their clock pins leave the net while the tree is built and join it afterwards.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK"} continue
    if {[[$iterm getNet] getName] ne "clk_core"} {
      utl::error FLW 70 "[$inst getName] takes its clock from [[$iterm getNet] getName], not clk_core"
    }
    lappend macro_clock_pins $iterm
    $iterm disconnect
  }
}
utl::report "[llength $macro_clock_pins] macro clock pins taken off clk_core"

# Gates are copied where their registers lie apart, so that no gate feeds a die-wide branch.
unset_dont_use $clock_buffers
clock_tree_synthesis -buf_list $clock_buffers -max_skew $clock_max_skew -clone_clock_gates

# The clock gates and their copies take SLVT, as the tree's buffers do. The builder copies
# no SLVT gate, so the swap comes after it.
set swapped_gates 0
foreach inst [$block getInsts] {
  if {[regexp {^(ICGx[0-9a-zA-Z]+)_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] -> size]} {
    $inst swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_SL]
    incr swapped_gates
  }
}
utl::report "$swapped_gates clock gates swapped to SLVT"

# The builder feeds the SE pins of the copied gates through a buffer of its own, whose net can
# cross the die (361 ps of slew at SS in an earlier layout). Each such pin moves to the
# nearest leaf of the scan_en tree that has room, and a buffer left with no load goes. So
# does the pin of a gate that the builder moved out of its leaf's reach.
source flow/settings/scan.tcl
set leaves {}
foreach inst [$block getInsts] {
  if {![string match scan_en_tree_0_* [$inst getName]] || [string match *repeat* [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  lassign [$inst getLocation] x y
  dict set leaves [$net getName] [list $x $y $loads $net]
}
set moved_pins 0
set feeds {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set se [$inst findITerm SE]
  set net [$se getNet]
  if {$net eq "NULL"} continue
  lassign [$inst getLocation] x y
  set driver NULL
  if {[dict exists $leaves [$net getName]]} {
    # The builder also moves gates, and one can end up far from its own leaf.
    lassign [dict get $leaves [$net getName]] own_x own_y
    set own_distance [expr {abs($own_x - $x) + abs($own_y - $y)}]
    if {$own_distance <= $scan_enable_reach * $dbu} continue
  } else {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set feed_input [[[$driver getInst] findITerm A] getNet]
    if {$feed_input eq "NULL" || ![dict exists $leaves [$feed_input getName]]} continue
  }
  set nearest ""
  dict for {name leaf} $leaves {
    lassign $leaf leaf_x leaf_y loads
    if {$loads >= $scan_enable_fanout} continue
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $name
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    utl::error FLW 74 "no scan_en leaf has room for [$inst getName]/SE"
  }
  if {$driver eq "NULL" && $nearest_distance >= $own_distance} continue
  if {$driver eq "NULL"} {
    set leaf [dict get $leaves [$net getName]]
    dict set leaves [$net getName] [lreplace $leaf 2 2 [expr {[lindex $leaf 2] - 1}]]
  } else {
    dict set feeds [[$driver getInst] getName] [$driver getInst]
  }
  $se disconnect
  $se connect [lindex [dict get $leaves $nearest] 3]
  set leaf [dict get $leaves $nearest]
  dict set leaves $nearest [lreplace $leaf 2 2 [expr {[lindex $leaf 2] + 1}]]
  incr moved_pins
}
set removed_feeds 0
dict for {name feed} $feeds {
  set out [[$feed findITerm Y] getNet]
  set loads 0
  foreach iterm [$out getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  if {$loads || [llength [$out getBTerms]]} continue
  odb::dbInst_destroy $feed
  odb::dbNet_destroy $out
  incr removed_feeds
}
utl::report "scan_en: $moved_pins clock gate pins moved to tree leaves, $removed_feeds buffers removed"

# The builder works from the values per layer, because with the extraction rules in force it
# built a tree about 15 ps slower, as the rules read it. Everything after it is timed under
# the rules.
set_extraction_rules_file $platform/$extraction_rules
estimate_parasitics -placement

# A clock with a handful of registers can be left without a tree.
foreach clock {clk_core clk_apb} {
  set net [[$block findBTerm $clock] getNet]
  set buffered 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} { set buffered 1 }
  }
  if {!$buffered} {
    insert_buffer -net $net -buffer_cell [lindex $clock_buffers 0] -buffer_name ${clock}_root -net_name ${clock}_root_net
    utl::report "$clock had no tree and takes a root buffer"
  }
}

# every gate's output: buffers behind it, or registers straight on it
set gates 0
set buffered_gates 0
set widest_gate 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  incr gates
  set loads 0
  set buffered 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    incr loads
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} { set buffered 1 }
  }
  if {$buffered} {
    incr buffered_gates
  } else {
    set widest_gate [expr {max($widest_gate, $loads)}]
  }
}
utl::report "$gates clock gates: $buffered_gates drive tree buffers, the others at most $widest_gate registers each"

# Macro clock pins
# Each macro clock pin gets a buffer beside it, fed from the tree net that brings the pin about
# macro_clock_lead ahead of the mean arrival at the registers that drive the macro's inputs,
# which gives those inputs hold. A tap farther than macro_tap_near takes a feed buffer at the
# tap, so that the long wire hangs on neither the tree net nor the macro's leaves. Only nets
# ahead of every clock gate can feed a macro.
proc mid_arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq "" || abs($late) > 1e6} { return "" }
  return [expr {($early + $late) / 2.0}]
}

proc sta_pin {iterm} {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc ungated_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set out [[$inst findITerm Y] getNet]
    if {$out ne "NULL"} { lappend nets {*}[ungated_nets $out] }
  }
  return $nets
}

proc location {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

# The tready register takes its clock ready_clock_delay after the mean register arrival,
# which constraints/ffd_implementation.sdc gives it as a latency until the tree stands. It is
# an offset register, so the mean and the latest register leave it out.
proc plain_register_pins {} {
  set pins {}
  foreach pin [all_registers -clock clk_core -clock_pins -edge_triggered] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock] || [$inst getName] eq $::ready_clock_register} continue
    lappend pins $pin
  }
  return $pins
}

proc mean_register_arrival {} {
  set arrivals {}
  foreach pin [plain_register_pins] {
    set arrival [mid_arrival $pin]
    if {$arrival ne ""} { lappend arrivals $arrival }
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# aim of each macro: the mean arrival at the registers behind the inputs of its clock pins,
# less the lead
set macro_pins {}
foreach iterm $macro_clock_pins {
  dict lappend macro_pins [$iterm getInst] $iterm
}
set lead_aims {}
dict for {macro pins} $macro_pins {
  set inputs {}
  foreach iterm $pins {
    set clock_pin [sta_pin $iterm]
    foreach input [$macro getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL" || $input in $pins} continue
      set pin [sta_pin $input]
      if {[llength [get_timing_edges -from $clock_pin -to $pin]]} { lappend inputs $pin }
    }
  }
  set arrivals {}
  foreach start [get_fanin -to $inputs -startpoints_only] {
    if {![sta::is_clock $start]} continue
    set arrival [mid_arrival $start]
    if {$arrival ne ""} { lappend arrivals $arrival }
  }
  if {![llength $arrivals]} {
    utl::error FLW 71 "no register drives the inputs of [$macro getName]"
  }
  dict set lead_aims $macro [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $macro_clock_lead}]
}

# No aim lies so early that the macro would take the clock's skew over its limit. The
# latest register is measured again in each round, since the joins load the tree.
proc set_aims {} {
  set latest 0.0
  foreach pin [plain_register_pins] {
    set arrival [mid_arrival $pin]
    if {$arrival ne "" && $arrival > $latest} { set latest $arrival }
  }
  set earliest [expr {$latest - $::clock_skew_limit + $::macro_skew_margin}]
  dict for {macro aim} $::lead_aims {
    dict set ::aims $macro [expr {max($aim, $earliest)}]
  }
  utl::report [format "latest register %.1f ps, so no macro aims before %.1f ps" $latest $earliest]
}
set_aims

# Taps: for each tree net within reach, its pin nearest the macro, with distance and arrival.
proc taps_near {macro} {
  lassign [location [lindex [dict get $::macro_pins $macro] 0]] x y
  set found {}
  foreach net $::tree_nets {
    set nearest ""
    foreach tap [$net getITerms] {
      if {[string match macro_clock_* [[$tap getInst] getName]]} continue
      lassign [location $tap] tap_x tap_y
      set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
      if {$distance <= $::macro_tap_reach && ($nearest eq "" || $distance < [lindex $nearest 1])} {
        set nearest [list $tap $distance]
      }
    }
    if {$nearest eq ""} continue
    set arrival [mid_arrival [sta_pin [lindex $nearest 0]]]
    if {$arrival ne ""} { lappend found [list $net $arrival {*}$nearest] }
  }
  return $found
}

# The tap whose arrival, plus the delay of the buffers and their wire, comes nearest the aim.
# A delay seen on one tap is carried to others by the wire's delay per micron.
proc best_tap {macro} {
  set best ""
  foreach tap [dict get $::taps $macro] {
    lassign $tap net arrival iterm distance
    set stages [expr {$distance > $::macro_tap_near ? 2 : 1}]
    set base [expr {$stages * $::macro_stage_delay}]
    if {[dict exists $::delays $macro $stages]} { set base [dict get $::delays $macro $stages] }
    set delay [expr {$base + $::macro_wire_delay * $distance}]
    set miss [expr {abs($arrival + $delay - [dict get $::aims $macro])}]
    if {$best eq "" || $miss < [lindex $best 0]} { set best [list $miss $stages {*}$tap] }
  }
  return [lrange $best 1 end]
}

# Vertical M5 straps of each supply, as {x y_low y_high} in DBU: the rails of a row reach
# the grid only where a strap of their net crosses them.
proc supply_straps {net_name} {
  set straps {}
  set layer [[ord::get_db_tech] findLayer $::leaf_strap_layer]
  foreach swire [[$::block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $layer} continue
      if {[$box getDX] >= [$box getDY]} continue
      lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
    }
  }
  return $straps
}
set supply_straps [dict create VSS [supply_straps VSS] VDD [supply_straps VDD]]

# A leaf buffer draws the most current of the cells near it, every cycle. It goes on the row
# segment nearest its pin, at the x nearest the pin whose centre lies within leaf_strap_reach
# of a strap of each supply that crosses the segment. Where no such x exists it stays at the pin.
proc leaf_location {iterm master} {
  lassign [$iterm getAvgXY] found x y
  set width [[[ord::get_db] findMaster $master] getWidth]
  set reach [expr {round($::leaf_strap_reach * $::dbu)}]
  set segment ""
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {$y < [$box yMin] || $y >= [$box yMax]} continue
    set gap [expr {max(0, [$box xMin] - $x, $x - [$box xMax])}]
    if {$segment eq "" || $gap < [lindex $segment 0]} {
      set segment [list $gap [$box xMin] [$box xMax] [$box yMin]]
    }
  }
  if {$segment eq ""} { return [list $x $y] }
  lassign $segment gap low high row_y
  # allowed centres: inside the segment, and near a strap of each supply
  set allowed [list [list [expr {$low + $width / 2}] [expr {$high - $width / 2}]]]
  foreach net {VSS VDD} {
    set near {}
    foreach strap [dict get $::supply_straps $net] {
      lassign $strap strap_x strap_low strap_high
      if {$strap_x < $low || $strap_x > $high || $row_y < $strap_low || $row_y > $strap_high} continue
      foreach span $allowed {
        lassign $span span_low span_high
        set from [expr {max($span_low, $strap_x - $reach)}]
        set to [expr {min($span_high, $strap_x + $reach)}]
        if {$from <= $to} { lappend near [list $from $to] }
      }
    }
    set allowed $near
  }
  set best ""
  foreach span $allowed {
    lassign $span span_low span_high
    set centre [expr {min(max($x, $span_low), $span_high)}]
    if {$best eq "" || abs($centre - $x) < abs($best - $x)} { set best $centre }
  }
  if {$best eq ""} { return [list $x $y] }
  return [list [expr {$best - $width / 2}] $y]
}

proc new_buffer {name master iterm {location ""}} {
  set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  lassign [$iterm getAvgXY] found x y
  if {$location ne ""} { lassign $location x y }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  # A net named like its buffer stops netlist readers.
  set net [odb::dbNet_create $::block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  return $buffer
}

# Joins a macro to a tap through a buffer at each clock pin, and a feed buffer at the tap
# for a far one.
proc join_macro {macro choice} {
  lassign $choice stages net arrival iterm distance
  set name [dict get $::names $macro]
  foreach buffer [dict get $::joins $macro] {
    odb::dbNet_destroy [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
  }
  set buffers {}
  set inputs {}
  set index 0
  foreach pin [dict get $::macro_pins $macro] {
    set leaf [new_buffer ${name}_leaf$index $::macro_leaf_buffer $pin [leaf_location $pin $::macro_leaf_buffer]]
    $pin connect [[$leaf findITerm Y] getNet]
    lappend buffers $leaf
    lappend inputs [$leaf findITerm A]
    incr index
  }
  if {$stages == 2} {
    set feed [new_buffer ${name}_feed $::macro_feed_buffer $iterm]
    foreach input $inputs { $input connect [[$feed findITerm Y] getNet] }
    lappend buffers $feed
    set inputs [list [$feed findITerm A]]
  }
  foreach input $inputs { $input connect $net }
  dict set ::joins $macro $buffers
  dict set ::choices $macro $choice
}

set tree_nets [ungated_nets [[$block findBTerm clk_core] getNet]]
set taps {}
set delays {}
set joins {}
set names {}
set index 0
dict for {macro pins} $macro_pins {
  dict set taps $macro [taps_near $macro]
  if {![llength [dict get $taps $macro]]} {
    utl::error FLW 72 "no clock tree net within $macro_tap_reach um of [$macro getName]"
  }
  dict set names $macro macro_clock_$index
  dict set joins $macro {}
  join_macro $macro [best_tap $macro]
  incr index
}

# Rounds price each macro's join by the delay that it showed, until no macro moves, and each
# macro ends on the best join that it was seen on. The tuning is repeated once the new
# buffers are legalized.
proc miss_of {macro} {
  set arrival [mid_arrival [sta_pin [lindex [dict get $::macro_pins $macro] 0]]]
  return [expr {$arrival - [dict get $::aims $macro]}]
}

proc tune_joins {} {
  set best {}
  for {set round 1} {$round <= $::macro_join_rounds} {incr round} {
    estimate_parasitics -placement
    set_aims
    set moved 0
    dict for {macro pins} $::macro_pins {
      set miss [miss_of $macro]
      lassign [dict get $::choices $macro] stages net tap_arrival iterm distance
      if {![dict exists $best $macro] || abs($miss) < abs([lindex [dict get $best $macro] 0])} {
        dict set best $macro [list $miss [dict get $::choices $macro]]
      }
      dict set ::delays $macro $stages [expr {$miss + [dict get $::aims $macro] - $tap_arrival - $::macro_wire_delay * $distance}]
      if {abs($miss) <= $::macro_lead_tolerance} continue
      set choice [best_tap $macro]
      if {[lrange $choice 0 1] eq [list $stages $net]} continue
      join_macro $macro $choice
      incr moved
    }
    utl::report "macro clock round $round: $moved macros joined to another tap"
    if {!$moved} break
  }
  dict for {macro entry} $best {
    if {[dict get $::choices $macro] ne [lindex $entry 1]} { join_macro $macro [lindex $entry 1] }
  }
  detailed_placement
}

# The leaf buffers of a macro take the size that brings it nearest its aim.
proc size_leaves {} {
  set best {}
  foreach master $::macro_leaf_sizes {
    dict for {macro buffers} $::joins {
      foreach buffer $buffers {
        if {[string match *_leaf* [$buffer getName]]} { $buffer swapMaster [[ord::get_db] findMaster $master] }
      }
    }
    estimate_parasitics -placement
    dict for {macro pins} $::macro_pins {
      set miss [miss_of $macro]
      if {![dict exists $best $macro] || abs($miss) < abs([lindex [dict get $best $macro] 0])} {
        dict set best $macro [list $miss $master]
      }
    }
  }
  # each leaf is placed again for its final width
  dict for {macro entry} $best {
    set master [lindex $entry 1]
    foreach buffer [dict get $::joins $macro] {
      if {![string match *_leaf* [$buffer getName]]} continue
      $buffer swapMaster [[ord::get_db] findMaster $master]
      foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
        if {[$iterm getInst] eq $macro} {
          $buffer setLocation {*}[leaf_location $iterm $master]
        }
      }
    }
  }
  detailed_placement
}

tune_joins
tune_joins
size_leaves
check_placement -verbose
estimate_parasitics -placement

# The tready register's delay is set once the macros have joined the tree, because the
# joins load it and move the mean register arrival by several ps.
# Buffers go in front of the clock pin one at a time, each taking the size that brings the
# register nearest its aim, since one buffer is several times the tolerance. The last is
# taken back if it leaves the register farther from the aim than it was.
proc trim_ready_buffer {inst} {
  set best_master [[$inst getMaster] getName]
  set best_miss ""
  foreach master $::ready_clock_trim_buffers {
    $inst swapMaster [[ord::get_db] findMaster $master]
    estimate_parasitics -placement
    set miss [expr {[mid_arrival $::ready_clock] - $::ready_aim}]
    if {$best_miss eq "" || abs($miss) < abs($best_miss)} {
      set best_master $master
      set best_miss $miss
    }
  }
  $inst swapMaster [[ord::get_db] findMaster $best_master]
  estimate_parasitics -placement
  return $best_miss
}

set ready_clock [get_pins -quiet $ready_clock_register/CLK]
if {[llength $ready_clock] != 1} {
  utl::error FLW 73 "the clock pin of $ready_clock_register is not found"
}
unset_clock_latency $ready_clock
set ready_aim [expr {[mean_register_arrival] + $ready_clock_delay}]
set ready_iterm [sta::sta_to_db_pin $ready_clock]
set ready_location [location $ready_iterm]
set ready_buffers 0
set ready_miss [expr {[mid_arrival $ready_clock] - $ready_aim}]
while {$ready_miss < -$ready_clock_tolerance} {
  if {$ready_buffers == $ready_clock_buffers} {
    utl::error FLW 74 [format "%d buffers leave the tready register's clock %.1f ps short of its aim" \
      $ready_buffers [expr {-$ready_miss}]]
  }
  set feed [$ready_iterm getNet]
  insert_buffer -buffer_cell $ready_clock_buffer -load_pins $ready_clock -location $ready_location \
    -buffer_name ready_clock_delay -net_name ready_clock_net_net
  set miss [trim_ready_buffer [net_driver [$ready_iterm getNet]]]
  if {abs($miss) >= abs($ready_miss)} {
    set net [$ready_iterm getNet]
    odb::dbInst_destroy [net_driver $net]
    odb::dbNet_destroy $net
    $ready_iterm connect $feed
    estimate_parasitics -placement
    break
  }
  incr ready_buffers
  set ready_miss $miss
}

# One buffer's step can still leave the register outside the tolerance, so the head of the
# chain (the register itself when it has no buffer) may also move to another tree net near
# it, and a chain without a buffer may take one. The choice nearest the aim stands.
proc ready_chain_head {} {
  set iterm $::ready_iterm
  while 1 {
    set driver [net_driver [$iterm getNet]]
    if {$driver eq "" || ![string match ready_clock_delay* [$driver getName]]} { return $iterm }
    set iterm [$driver findITerm A]
  }
}

proc ready_miss_now {} {
  estimate_parasitics -placement
  return [expr {[mid_arrival $::ready_clock] - $::ready_aim}]
}

set head [ready_chain_head]
set home [$head getNet]
lassign [location $ready_iterm] ready_x ready_y
set feeds [list $home]
foreach net $tree_nets {
  if {$net eq $home} continue
  foreach tap [$net getITerms] {
    if {![$tap isInputSignal]} continue
    lassign [location $tap] tap_x tap_y
    if {abs($tap_x - $ready_x) + abs($tap_y - $ready_y) <= $ready_clock_reach} {
      lappend feeds $net
      break
    }
  }
}
set last [expr {$ready_buffers ? [net_driver [$ready_iterm getNet]] : ""}]
set best [list $ready_miss $home [expr {$ready_buffers ? [[$last getMaster] getName] : ""}] 0]
foreach net $feeds {
  $head disconnect
  $head connect $net
  if {$ready_buffers} {
    foreach master $ready_clock_trim_buffers {
      $last swapMaster [[ord::get_db] findMaster $master]
      set miss [ready_miss_now]
      if {abs($miss) < abs([lindex $best 0])} { set best [list $miss $net $master 0] }
    }
  } else {
    set miss [ready_miss_now]
    if {abs($miss) < abs([lindex $best 0])} { set best [list $miss $net "" 0] }
    insert_buffer -buffer_cell $ready_clock_buffer -load_pins $ready_clock -location $ready_location \
      -buffer_name ready_clock_delay -net_name ready_clock_net_net
    set added [net_driver [$ready_iterm getNet]]
    foreach master $ready_clock_trim_buffers {
      $added swapMaster [[ord::get_db] findMaster $master]
      set miss [ready_miss_now]
      if {abs($miss) < abs([lindex $best 0])} { set best [list $miss $net $master 1] }
    }
    set out [$ready_iterm getNet]
    odb::dbInst_destroy $added
    odb::dbNet_destroy $out
    $ready_iterm connect $net
  }
}
lassign $best ready_miss feed master added
$head disconnect
$head connect $feed
if {$added} {
  insert_buffer -buffer_cell $master -load_pins $ready_clock -location $ready_location \
    -buffer_name ready_clock_delay -net_name ready_clock_net_net
  incr ready_buffers
} elseif {$ready_buffers} {
  $last swapMaster [[ord::get_db] findMaster $master]
}
utl::report [format "tready chain fed from %s, %d of %d nearby tree nets tried" [$feed getName] \
  [llength $feeds] [llength $tree_nets]]
detailed_placement
estimate_parasitics -placement
utl::report [format "tready register clocked at %.1f ps through %d buffers, aim %.1f ps" \
  [mid_arrival $ready_clock] $ready_buffers $ready_aim]

set worst_miss 0.0
dict for {macro pins} $macro_pins {
  set aim [dict get $aims $macro]
  foreach pin $pins {
    set arrival [mid_arrival [sta_pin $pin]]
    utl::report [format "%-50s arrival %6.1f ps, aim %6.1f ps, %d stages" [get_full_name [sta_pin $pin]] \
      $arrival $aim [lindex [dict get $choices $macro] 0]]
    set worst_miss [expr {max($worst_miss, abs($arrival - $aim))}]
  }
}
utl::report [format "macro clock pins within %.1f ps of their aim" $worst_miss]

check_constraints
save_stage cts
