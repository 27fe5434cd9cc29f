# Global placement, timing driven
source flow/scripts/common.tcl
source flow/settings/place.tcl
load_stage scan_swap

# The placer's repairs would string scan_en's buffers into a chain; its tree is built
# after stitching.
set_dont_touch [get_nets scan_en]
global_placement -timing_driven -density $place_density -random_seed $place_seed

unset_dont_touch [get_nets scan_en]

check_constraints
save_stage global_place
