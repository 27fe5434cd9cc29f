# Pins by edge and lane order
source flow/scripts/common.tcl
source flow/settings/pins.tcl
load_stage floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# track origin and pitch of a layer across its preferred direction
proc track_grid {layer} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "HORIZONTAL"} {
    lassign [$grid getGridPatternY 0] origin count step
  } else {
    lassign [$grid getGridPatternX 0] origin count step
  }
  return [list [expr {double($origin) / $dbu}] [expr {double($step) / $dbu}]]
}

proc on_track {value layer} {
  lassign [track_grid $layer] origin step
  return [expr {$origin + round(($value - $origin) / $step) * $step}]
}

# west: the window stream, spread over the core's height
set west {}
foreach name {s_axis_tvalid s_axis_tlast s_axis_tready} { lappend west $name }
for {set bit 0} {$bit < 32} {incr bit} { lappend west "s_axis_tkeep\[$bit\]" }
for {set bit 0} {$bit < 256} {incr bit} { lappend west "s_axis_tdata\[$bit\]" }
set step [expr {($core_top - $core_bottom) / [llength $west]}]
set index 0
foreach name $west {
  set y [on_track [expr {$core_bottom + ($index + 0.5) * $step}] $west_layer]
  place_pin -pin_name $name -layer $west_layer -location [list 0 $y] -force_to_die_boundary
  incr index
}

# east: the record bus in lane order from the south, valid and ready between lanes 3 and 4
set lanes [llength [get_ports {rec_mask[*]}]]
set east {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  if {$lane == $lanes / 2} { lappend east rec_valid rec_ready }
  for {set bit [expr {96 * $lane}]} {$bit < 96 * ($lane + 1)} {incr bit} { lappend east "rec_data\[$bit\]" }
  lappend east "rec_mask\[$lane\]"
}

# The string banks stand in the northeast and southeast corners, and their own M4 blocks
# the wires of pins beside them, so those pins go up to the layer above.
source flow/settings/macros.tcl
set bank [[ord::get_db] findMaster fakeregfile_64x64]
set reach [expr {double([$bank getHeight]) / $dbu + $halo_y + 1.0}]
set string_spans [list [list $core_bottom [expr {$core_bottom + $reach}]] \
  [list [expr {$core_top - $reach}] $core_top]]
proc over_string_bank {y} {
  foreach span $::string_spans {
    if {$y >= [lindex $span 0] && $y <= [lindex $span 1]} { return 1 }
  }
  return 0
}

set step [expr {($core_top - $core_bottom) / [llength $east]}]
set last [dict create $record_layer -1e9 $record_layer_over_banks -1e9]
set index 0
foreach name $east {
  set y [expr {$core_bottom + ($index + 0.5) * $step}]
  set layer [expr {[over_string_bank $y] ? $record_layer_over_banks : $record_layer}]
  lassign [track_grid $layer] origin pitch
  set y [on_track $y $layer]
  set least [expr {[dict get $last $layer] + $record_min_tracks * $pitch}]
  if {$y < $least - 1e-6} { set y [on_track [expr {$least + 0.5 * $pitch}] $layer] }
  if {$y > $core_top} {
    utl::error FLW 10 "the east edge has no room for $name"
  }
  dict set last $layer $y
  place_pin -pin_name $name -layer $layer -location [list $die_width $y] -force_to_die_boundary
  incr index
}

# south, west half: clk_core at the corner, then resets, APB, interrupt and scan
place_pin -pin_name clk_core -layer $south_layer \
  -location [list [on_track [expr {$core_margin + $clock_offset}] $south_layer] 0] -force_to_die_boundary
set south {core_rst_n clk_apb apb_rst_n apb_psel apb_penable apb_pwrite}
for {set bit 0} {$bit < 12} {incr bit} { lappend south "apb_paddr\[$bit\]" }
for {set bit 0} {$bit < 32} {incr bit} { lappend south "apb_pwdata\[$bit\]" }
for {set bit 0} {$bit < 32} {incr bit} { lappend south "apb_prdata\[$bit\]" }
lappend south apb_pready apb_pslverr irq_error scan_en
for {set chain 0} {$chain < 16} {incr chain} { lappend south "scan_in\[$chain\]" "scan_out\[$chain\]" }
set start [expr {$core_margin + $south_start}]
set step [expr {($die_width / 2 - $start) / [llength $south]}]
set index 0
foreach name $south {
  set x [on_track [expr {$start + ($index + 0.5) * $step}] $south_layer]
  place_pin -pin_name $name -layer $south_layer -location [list $x 0] -force_to_die_boundary
  incr index
}

# every port placed
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 11 "port [$bterm getName] has no place"
  }
}

save_stage pins
