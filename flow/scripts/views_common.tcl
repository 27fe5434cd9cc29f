# Shared set-up of the hand-off view sessions, sourced from the repository root

set platform $::env(PLATFORM_DIR)
set source $::env(VIEWS_SOURCE)
set out $::env(VIEWS_OUT)
set macro_masters {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64}
source flow/settings/cts.tcl

# Cells of one corner (SS, TT or FF). The macros have a typical view only, which stands in
# at every corner under the SDC's 10% derate.
proc read_corner_libraries {tag {corner ""}} {
  global platform macro_masters
  set options [expr {$corner eq "" ? {} : [list -corner $corner]}]
  foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF_%s_%s_nldm_220122.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                   AO_%s_%s_nldm_211120.lib.gz OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      read_liberty {*}$options $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $tag]
    }
  }
  foreach master $macro_masters {
    read_liberty {*}$options $platform/lib/NLDM/$master.lib
  }
}

# Routed database with extracted wires, as the final stage times it. The SDC comes after
# the extraction, because its port budgets measure the clock arrival while it is read.
proc load_routed {} {
  global platform source extraction_rules
  read_db $source/ffd_top.odb
  source $platform/setRC.tcl
  extract_parasitics -for_timing -ext_model_file $platform/$extraction_rules
}

# Constraints of a mode; a constraint that matches nothing is a fault, as in the flow.
proc read_mode_constraints {sdc} {
  set ::clock_tree_built 1
  utl::teeStringBegin
  read_sdc $sdc
  set text [utl::teeStringEnd]
  if {[regexp {\[WARNING STA-[0-9]+\][^\n]*(not found|does nothing|matches nothing)[^\n]*} $text warning]} {
    utl::error FLW 120 "$sdc: $warning"
  }
  set_propagated_clock [all_clocks]
}
