# Macros: descriptor RAMs, integer banks and string banks, from the data flow
source flow/scripts/common.tcl
source flow/settings/macros.tcl
load_stage pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set left [expr {double([$core xMin]) / $dbu}]
set bottom [expr {double([$core yMin]) / $dbu}]
set right [expr {double([$core xMax]) / $dbu}]
set top [expr {double([$core yMax]) / $dbu}]
set width [expr {$right - $left}]

proc size_of {master} {
  set master [[ord::get_db] findMaster $master]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Macros stand on whole sites, and on a 2.16 um pitch upward, where rows and M4 tracks
# meet, so that their M4 pins line up with the tracks.
proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# Macro pins sit on the west edge in N, so MY (FN) turns them east. Each pair below
# puts an MY macro west of an R0 one, pins facing across the channel between them.
# A macro's M4 pins are 0.024 um squares along its pin edge. Where an M5 track crosses them,
# the router drops vias onto the pins and grows their M4 into the strip between the pins and
# the macro's M4 supply rails, against the spacing rules. Each macro moves left by up to a
# few sites, to where its pins lie farthest from an M5 track.
set track_grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $pin_track_layer]]
lassign [lrange [$track_grid getGridX] 0 1] first_track second_track
set track_origin [expr {double($first_track) / $dbu}]
set track_pitch [expr {double($second_track - $first_track) / $dbu}]

proc clear_of_tracks {x width mirrored} {
  set best $x
  set best_distance -1.0
  for {set step 0} {$step < $::pin_track_search} {incr step} {
    set candidate [expr {$x - $step * 0.054}]
    set pin [expr {$mirrored ? $candidate + $width - 0.012 : $candidate + 0.012}]
    set phase [expr {fmod($pin - $::track_origin, $::track_pitch)}]
    set distance [expr {min($phase, $::track_pitch - $phase)}]
    if {$distance > $best_distance + 1e-6} {
      set best $candidate
      set best_distance $distance
    }
  }
  return $best
}

proc place_pair {west east x y channel} {
  lassign [size_of [[$west getMaster] getName]] macro_width
  set x [snap_down $x 0.054]
  set y [snap_down $y 2.16]
  set east_x [snap_down [expr {$x + $macro_width + $channel}] 0.054]
  set x [clear_of_tracks $x $macro_width 1]
  set east_x [clear_of_tracks $east_x $macro_width 0]
  place_macro -macro_name [$west getName] -location [list $x $y] -orientation MY -exact
  place_macro -macro_name [$east getName] -location [list $east_x $y] -orientation R0 -exact
}

# descriptor RAMs: west third, flush north, the sequencer channel between them
set rams [macro_instances fakeram_256x128]
lassign [size_of fakeram_256x128] ram_width ram_height
set ram_block [expr {2 * $ram_width + $sequencer_channel}]
set ram_x [expr {$left + $width / 3.0 - $ram_block}]
place_pair {*}$rams $ram_x [expr {$top - $ram_height}] $sequencer_channel

# string banks: pairs in the southeast (pair 0) and northeast (pair 1) corners
set strings [macro_instances fakeregfile_64x64]
lassign [size_of fakeregfile_64x64] string_width string_height
set string_block [expr {2 * $string_width + $bank_channel}]
set string_x [expr {$right - $string_block}]
place_pair {*}[lrange $strings 0 1] $string_x $bottom $bank_channel
place_pair {*}[lrange $strings 2 3] $string_x [expr {$top - $string_height}] $bank_channel

# Integer banks: banks 2l and 2l+1 of lane l form a pair. Lanes 0 to 3 stand along the
# south edge and lanes 4 to 7 along the north edge, west to east, so that lane 0 is
# southmost. The pairs spread evenly between the RAMs and the string banks.
set banks [macro_instances fakeregfile_128x64]
lassign [size_of fakeregfile_128x64] bank_width bank_height
set pairs_per_row [expr {[llength $banks] / 4}]
set pair_width [expr {2 * $bank_width + $bank_channel}]
set row_left [expr {$ram_x + $ram_block + 2 * $halo_x + $pair_gap}]
set row_right [expr {$string_x - 2 * $halo_x - $pair_gap}]
set spacing [expr {($row_right - $row_left - $pairs_per_row * $pair_width) / ($pairs_per_row - 1)}]
if {$spacing < $pair_gap} {
  utl::error FLW 20 [format "the integer banks need %.1f um more between the RAMs and the string banks" \
    [expr {($pair_gap - $spacing) * ($pairs_per_row - 1)}]]
}
set index 0
foreach {west east} $banks {
  set pair [expr {$index % $pairs_per_row}]
  set y [expr {$index < $pairs_per_row ? $bottom : $top - $bank_height}]
  place_pair $west $east [expr {$row_left + $pair * ($pair_width + $spacing)}] $y $bank_channel
  incr index
}

# halos (left, bottom, right, top), and rows cut to them
set halo_dx [expr {round($halo_x * $dbu)}]
set halo_dy [expr {round($halo_y * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  odb::dbBox_create $inst $halo_dx $halo_dy $halo_dx $halo_dy
}
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# soft blockages: a band along each pin edge, and the mouth of each bank channel
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x0 [expr {double([$box xMin]) / $dbu}]
  set x1 [expr {double([$box xMax]) / $dbu}]
  set y0 [expr {double([$box yMin]) / $dbu}]
  set y1 [expr {double([$box yMax]) / $dbu}]
  if {[$inst getOrient] eq "MY"} {
    create_blockage -soft -region [list [expr {$x1 + $halo_x}] $y0 [expr {$x1 + $halo_x + $pin_band}] $y1]
  } else {
    create_blockage -soft -region [list [expr {$x0 - $halo_x - $pin_band}] $y0 [expr {$x0 - $halo_x}] $y1]
  }
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64" && [$inst getOrient] eq "MY"} {
    set mouth_x0 [expr {$x1 + $halo_x}]
    set mouth_x1 [expr {$x1 + $bank_channel - $halo_x}]
    if {$y0 - $bottom < 1.0} {
      create_blockage -soft -region [list $mouth_x0 [expr {$y1 + $halo_y}] $mouth_x1 [expr {$y1 + $halo_y + $mouth_depth}]]
    } else {
      create_blockage -soft -region [list $mouth_x0 [expr {$y0 - $halo_y - $mouth_depth}] $mouth_x1 [expr {$y0 - $halo_y}]]
    }
  }
}

# legal macros: inside the core, on the grid, N or FN only, no overlap with halos
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 21 "[$inst getName] lies outside the core"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    utl::error FLW 22 "[$inst getName] is turned [$inst getOrient]"
  }
  set grid [[ord::get_db_tech] getManufacturingGrid]
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    utl::error FLW 23 "[$inst getName] is off the manufacturing grid"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] + $halo_dx && [$b xMin] < [$a xMax] + $halo_dx &&
        [$a yMin] < [$b yMax] + $halo_dy && [$b yMin] < [$a yMax] + $halo_dy} {
      utl::error FLW 24 "[$first getName] and [$second getName] overlap within their halos"
    }
  }
}

save_stage macros
