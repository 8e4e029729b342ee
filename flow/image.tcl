source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/stage.tcl

# A picture of one saved stage, from its DEF, small enough for a README.
set stage $::env(IMAGE_STAGE)
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 800}]

read_physical_libraries
read_def $build_dir/$stage.def
save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} -display_option {{Instances/Physical/Fill cell} false} \
  $build_dir/$stage.png
