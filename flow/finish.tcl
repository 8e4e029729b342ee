source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/stage.tcl
source $flow_dir/backend.tcl

set ::clock_tree_built 1
load_stage balance $func_sdc
set_thread_count $threads

# Fill cells only: the kit's decap cells break rule M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose

# supplies of the new cells, by the rules that the grid stage left in the database
global_connect
check_power_grid -net $power_net
check_power_grid -net $ground_net

set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr unconnected }
  }
}
if {$unconnected} {
  error "finish: $unconnected supply pins are on no net after global_connect"
}

set fill 0
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} { incr fill } else { incr cells }
}
puts "finish: $cells cells and macros, $fill fill cells"

foreach corner $corners {
  read_spef -corner $corner $build_dir/extract/balance.$corner.spef
}
report_stage final
report_ends final
report_corners final
save_stage final
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $build_dir/final.v
