# Constraints of one mode as the timer holds them, for a reader without our helper scripts
source flow/scripts/views_common.tcl

# All three corners are loaded, so that each port budget's reference register is the one
# nearest the mean clock arrival at every corner, as in sign-off.
define_corners ss tt ff
foreach corner {ss tt ff} {
  read_corner_libraries [string toupper $corner] $corner
}
load_routed

set mode $::env(VIEWS_MODE)
read_mode_constraints constraints/ffd_$mode.sdc
write_sdc -digits 4 $out/ffd_top_$mode.sdc

# The writer names the slow corner's library on every set_driving_cell, which a session of
# another corner can't find. The driver is the same cell at every corner, so the name goes.
set file [open $out/ffd_top_$mode.sdc]
set text [read $file]
close $file
set count [regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text]
set inputs [llength [all_inputs]]
if {$count != $inputs} {
  utl::error FLW 121 "$count set_driving_cell lines named a library, for $inputs inputs"
}
set file [open $out/ffd_top_$mode.sdc w]
puts -nonewline $file $text
close $file
