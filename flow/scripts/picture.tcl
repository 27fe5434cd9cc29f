# Picture of the block after a stage (place by default), drawn by OpenROAD from its DEF
source flow/scripts/common.tcl
set stage place
if {[info exists ::env(PICTURE_STAGE)]} {
  set stage $::env(PICTURE_STAGE)
}
set def $build/$stage/ffd_top.def
if {[info exists ::env(PICTURE_DEF)]} {
  set def $::env(PICTURE_DEF)
}
read_physical_libraries
read_def $def

# cells, macros and the clock nets, without signal wires, the supply grid, taps and names
save_image -width 1000 \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  -display_option {Misc/Instances/Names false} \
  [file dirname $def]/layout.png
