# Picture of the placed block, drawn by OpenROAD from the DEF: openroad picture.tcl
source flow/scripts/common.tcl
read_physical_libraries
read_def $build/place/ffd_top.def

# cells and macros, without the supply grid, taps and names
save_image -width 1600 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  -display_option {Misc/Instances/Names false} \
  $build/place/layout.png
