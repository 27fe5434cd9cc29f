# Shared steps of the ECO stages, sourced after flow/scripts/common.tcl and tree.tcl

# ECO_DIR is the revision's folder (build/eco/eco1), ECO_PREFIX the start of its new names.
set eco_dir $::env(ECO_DIR)
set eco_prefix $::env(ECO_PREFIX)

# A routed database with its tree, timed as the base's stages behind the tree time it.
proc load_eco_stage {path} {
  read_corner_libraries
  read_db $path
  source $::platform/setRC.tcl
  set_tree_parasitics
  estimate_parasitics -placement
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
  set_tree_parasitics
}

proc save_eco_stage {stage} {
  file mkdir $::eco_dir/$stage
  write_db $::eco_dir/$stage/ffd_top.odb
  write_def $::eco_dir/$stage/ffd_top.def
}

proc write_list {path items} {
  set file [open $path w]
  foreach item $items { puts $file $item }
  close $file
}

proc read_list {path} {
  set file [open $path]
  set items [lsearch -all -inline -not [split [read $file] \n] {}]
  close $file
  return $items
}

# Worst setup slack at SS of the bypass loop, within the 940 ps bound of the
# implementation constraints.
proc bypass_loop_slack {} {
  set loop [find_timing_paths -path_delay max -scenes ss -group_path_count 1 \
    -from [concat $::bypass_loop_selects $::bypass_loop_results] -to $::bypass_loop_results]
  if {[llength $loop] != 1} {
    utl::error FLW 161 "no timed path in the bypass loop"
  }
  return [get_property [lindex $loop 0] slack]
}

# Worst slack of one side and corner over the given pins.
proc endpoint_slack {side corner pins} {
  if {![llength $pins]} { return "" }
  set paths [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -to $pins]
  if {![llength $paths]} { return "" }
  return [get_property [lindex $paths 0] slack]
}

proc touched_endpoint_pins {names} {
  set pins {}
  foreach name $names {
    set pin [get_pins -quiet $name]
    if {[llength $pin]} { lappend pins $pin }
  }
  return $pins
}

# The router takes the wires of the touched nets up again from their guides.
proc destroy_wires {names} {
  set block [ord::get_db_block]
  set count 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

# Every cell but the given ones is held in place while those are legalized, and takes
# its own status again after.
proc place_new_cells {movable} {
  set free {}
  foreach name $movable { dict set free $name 1 }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $free [$inst getName]]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose
}

# New cells that a repair added get the revision's prefix.
proc rename_new_cells {known tag} {
  set renamed {}
  set index 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $known [$inst getName]]} continue
    if {[string match $::eco_prefix* [$inst getName]]} continue
    while {[[ord::get_db_block] findInst $::eco_prefix${tag}_$index] ne "NULL"} { incr index }
    $inst rename $::eco_prefix${tag}_$index
    lappend renamed [$inst getName]
  }
  return $renamed
}

proc instance_names {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] { dict set names [$inst getName] 1 }
  return $names
}

# Nets on the pins of the given cells, supplies left out.
proc nets_of_cells {names} {
  set nets {}
  foreach name $names {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] 1 }
    }
  }
  return [dict keys $nets]
}

# Repair of slew and load, setup, then hold, on the given nets and the new cells alone:
# every other cell and net is held by dont_touch, and the repair may not move cells or
# change the tree.
# As in the base's stages, hold is padded only at the ends under the margin. Returns the
# cells that it added and the nets whose wires it changed.
proc repair_touched {nets cells hold_margin} {
  global route_setup_margin hold_delay_cells
  set block [ord::get_db_block]
  set known [instance_names]
  set free_nets {}
  foreach name $nets { dict set free_nets $name 1 }
  set free_cells {}
  foreach name $cells { dict set free_cells $name 1 }
  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $free_cells [$inst getName]] || [$inst isDoNotTouch]} continue
    $inst setDoNotTouch 1
    lappend held $inst
  }
  foreach net [$block getNets] {
    if {[dict exists $free_nets [$net getName]] || [$net isDoNotTouch]} continue
    $net setDoNotTouch 1
    lappend held $net
  }

  # Held cells are locked as well, since the repair shifts neighbours to fit larger cells.
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $free_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }

  set_route_adjustments
  global_route -start_incremental -allow_congestion
  repair_design -slew_margin $::eco_slew_margin -cap_margin $::eco_cap_margin
  # A repair that stops short of the margin is called again while it gains.
  set worst [worst_slack max ss]
  for {set call 1} {$call <= $::eco_setup_repair_calls} {incr call} {
    repair_timing -setup -setup_margin $route_setup_margin -skip_cell_moves -skip_last_gasp -skip_placing_again
    set slack [worst_slack max ss]
    if {$slack >= 0 || $slack <= $worst} break
    set worst $slack
  }
  set added [rename_new_cells $known repair]
  set known [instance_names]
  unset_dont_use $hold_delay_cells
  repair_timing -hold -hold_margin $hold_margin -hold_missed_only -skip_cell_moves -skip_placing_again
  set_dont_use $hold_delay_cells
  lappend added {*}[rename_new_cells $known hold]

  foreach object $held { $object setDoNotTouch 0 }
  foreach inst $locked { $inst setPlacementStatus PLACED }
  place_new_cells [concat $cells $added]
  set changed [nets_of_cells [concat $cells $added]]
  destroy_wires $changed
  global_route -end_incremental -allow_congestion
  return [list $added $changed]
}
