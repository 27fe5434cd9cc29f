# Synthesis of ffd_top: gatesyn tools/synth.tcl SOURCES.f OUT_DIR [BASE_BORDERS]
lassign $argv sources_list out_dir base_borders

set_thread_count 6

# slow-corner cells in three thresholds, then the SRAM macros, whose files are in ns and pF
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty [list \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}
read_liberty [list \
  $lib_dir/fakeregfile_128x64.lib \
  $lib_dir/fakeregfile_64x64.lib \
  $lib_dir/fakeram_256x128.lib]

source flow/settings/cells.tcl
set_dont_use $synthesis_dont_use
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# sources, in the order of the list
set sources {}
set includes {}
set list_file [open $sources_list]
foreach line [split [read $list_file] \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {[string match +incdir+* $line]} {
    lappend includes [string range $line 8 end]
    continue
  }
  if {![file isfile $line]} {
    puts stderr "ERROR: source $line is missing"
    exit 1
  }
  lappend sources $line
}
close $list_file
if {![llength $sources]} {
  puts stderr "ERROR: $sources_list names no source"
  exit 1
}
set include_args {}
foreach dir $includes { lappend include_args -include $dir }
read_rtl -top ffd_top {*}$include_args {*}$sources

# The count of clear map bits is built as a block of its own. An ECO layout keeps the
# start's gates for it, and sign-off proves the layout against the revision's own
# synthesis, which must then build the same gates: two adder trees of 70 bits left
# that proof undecided. The block is built for the times at its ports, which the rest
# of the design moves, so an ECO revision takes those of the base (BASE_BORDERS).
set_keep_hierarchy -ports ffd_front_map_clear

# Registers keep their names and polarity, and none is merged, so that the
# equivalence check and the scan swap find every one of them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff constraints/ffd_func.sdc
# The bounds of synthesis and layout are sourced into the script itself, where a command
# that fails stops the run; read_sdc would only warn.
source constraints/ffd_implementation.sdc

# times at the block's ports, from the base's run
set borders_args {}
if {$base_borders ne ""} {
  if {![file isfile $base_borders]} {
    puts stderr "ERROR: the base's block borders $base_borders are missing"
    exit 1
  }
  set borders_args [list -borders $base_borders]
}

# High effort doubles the run time here but comes about 100 ps nearer the clock, with 5%
# fewer cells.
synthesize -effort high -stages $out_dir/stages {*}$borders_args
report_results
report_borders > $out_dir/borders.txt

# Every cell must be a library cell: a black box or an unbuilt module stops here.
set unmapped {}
foreach cell [get_cells *] {
  if {[get_property $cell liberty_cell] eq "" || [get_property $cell is_hierarchical]} {
    lappend unmapped [get_full_name $cell]
  }
}
if {[llength $unmapped]} {
  puts stderr "ERROR: [llength $unmapped] cells are not mapped, first [lindex $unmapped 0]"
  exit 1
}

# Layout, scan, the ECO edit and the proofs read one flat module, so the block goes in
# flat too, its cells and nets named under its instance.
write_netlist -flat -paths $out_dir/ffd_top.v

# cell counts by kind and threshold
set kinds {flops 0 clock_gates 0 buffers 0 inverters 0 ties 0 macros 0 logic 0}
set flavours {LVT 0 RVT 0 SLVT 0}
set area 0.0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  set area [expr {$area + [get_property $cell area]}]
  if {[get_property $cell is_macro] || [get_property $cell is_memory] || [string match fake* $master]} {
    dict incr kinds macros
    continue
  }
  if {[string match DFF* $master]} {
    dict incr kinds flops
  } elseif {[string match ICG* $master]} {
    dict incr kinds clock_gates
  } elseif {[string match TIE* $master]} {
    dict incr kinds ties
  } elseif {[get_property $cell is_buffer]} {
    dict incr kinds buffers
  } elseif {[get_property $cell is_inverter]} {
    dict incr kinds inverters
  } else {
    dict incr kinds logic
  }
  switch -glob $master {
    *_ASAP7_75t_L { dict incr flavours LVT }
    *_ASAP7_75t_R { dict incr flavours RVT }
    *_ASAP7_75t_SL { dict incr flavours SLVT }
  }
}
set cells 0
dict for {kind count} $kinds {
  if {$kind ne "macros"} { incr cells $count }
}
set slvt_pct [expr {100.0 * [dict get $flavours SLVT] / $cells}]

set report [open $out_dir/cell_counts.txt w]
puts $report [format "%-12s %8s" kind cells]
dict for {kind count} $kinds { puts $report [format "%-12s %8d" $kind $count] }
puts $report [format "%-12s %8d" standard $cells]
puts $report ""
puts $report [format "%-12s %8s %7s" threshold cells share]
dict for {vt count} $flavours {
  puts $report [format "%-12s %8d %6.1f%%" $vt $count [expr {100.0 * $count / $cells}]]
}
puts $report ""
puts $report [format "cell area including macros %.1f um2" $area]
close $report

if {$slvt_pct > 35.0} {
  puts stderr [format "ERROR: SLVT cells are %.1f%% of the netlist, over 35%%" $slvt_pct]
  exit 1
}
