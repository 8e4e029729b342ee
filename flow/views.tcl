source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/backend.tcl

set corner $::env(VIEWS_CORNER)
set views_dir [file normalize $::env(VIEWS_DIR)]
file mkdir $views_dir

read_db $build_dir/final.odb
define_corners $corner
foreach library $::env(VIEWS_LIBS) {
  read_liberty -corner $corner $library
}
# port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)

# extraction as at the route stage
source $rc_script
kit_via_resistance
extract_corners $design $views_dir [list $corner]
file copy -force $views_dir/$design.$corner.spef $views_dir/$design.spef
puts [format "views %s: setup WNS %.3f ns, hold WNS %.3f ns" $corner [worst_slack -max] [worst_slack -min]]

write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
write_timing_model -corner $corner -library_name ${design}_$corner -cell_name $design $views_dir/$design.lib
