source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/stage.tcl

set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "place"}]
read_physical_libraries
read_def $build_dir/$stage.def
file mkdir $report_dir
set block [ord::get_db_block]
set width [expr {[[$block getDieArea] dx] / double([$block getDbUnitsPerMicron])}]
save_image -resolution [expr {$width / $image_width}] $report_dir/$stage.png
