# Picture of a stage's DEF, with cells and pins and without the supply mesh
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/technology.tcl
read_def $::env(PICTURE_DEF)

save_image -width 1600 \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  $::env(PICTURE)
