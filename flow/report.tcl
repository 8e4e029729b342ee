source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/stage.tcl

load_stage place $func_sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer
estimate_parasitics -placement
file mkdir $report_dir

# setup at the slow corner, hold at the fast one
report_checks -path_delay max -scenes slow -group_path_count $path_count -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 3 > $report_dir/place.paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 > $report_dir/place.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 \
  > $report_dir/place.limits.rpt

set summary $report_dir/place.summary.rpt
report_wns -max -digits 3 > $summary
report_tns -max -digits 3 >> $summary
report_worst_slack -max -digits 3 >> $summary
report_worst_slack -min -digits 3 >> $summary
report_design_area >> $summary

set block [ord::get_db_block]
set channel [open $summary a]
set core [$block getCoreArea]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
puts $channel [format "die %.2f x %.2f um" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
puts $channel [format "core %.2f x %.2f um" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
puts $channel "instances [llength [$block getInsts]]"
close $channel
set channel [open $summary]
puts [read $channel]
close $channel
