# Parasitics and timing model of a routed revision at one corner
source flow/scripts/views_common.tcl

set corner $::env(VIEWS_CORNER)
read_corner_libraries [string toupper $corner]
load_routed
write_spef $out/ffd_top_$corner.spef

# The model's SDC has no set_driving_cell: the timer would count the clock port's driver into
# every arc of the model, and the top would then read hold about 25 ps better than it is.
read_mode_constraints $::env(VIEWS_MODEL_SDC)
write_timing_model -library_name ffd_top_$corner $out/ffd_top_$corner.lib
