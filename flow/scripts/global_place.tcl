# Global placement, timing driven
source flow/scripts/common.tcl
source flow/settings/place.tcl
load_stage scan_swap

# The placer weights nets by timing with trial repairs that it then takes back, so that
# design repair and setup repair, stages of their own, buffer each net once. It also swells
# cells where its route estimate crowds.
global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed \
  -keep_resize_below_overflow 0

check_constraints
save_stage global_place
