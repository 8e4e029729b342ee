source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/stage.tcl
source $flow_dir/backend.tcl

set ::clock_tree_built 1
load_stage cts $func_sdc
set_thread_count $threads
kit_via_resistance

routing_layers

# global route, stopped by any overflow beyond the level's allowance
# The router may end with edges over their adjusted capacity and no error, so
# its congestion report, written only then, is the test.
file mkdir $report_dir
file delete $report_dir/congestion.rpt
set failed [catch {global_route -congestion_report_file $report_dir/congestion.rpt \
  -guide_file $build_dir/route.guide -verbose} message]
set overflow 0
set congested 0
if {[file exists $report_dir/congestion.rpt]} {
  set report [open $report_dir/congestion.rpt]
  set text [read $report]
  close $report
  set congested [regexp -all -line {^violation type} $text]
  foreach {match tracks} [regexp -all -inline {congestion:(\d+)} $text] {
    incr overflow $tracks
  }
}
write_def $build_dir/global_route.def
if {$failed || $overflow > $allowed_overflow_tracks} {
  error "global routing left [expr {$failed ? $message : "$congested congested gcells, $overflow tracks over"}]: see\
    $report_dir/congestion.rpt and $build_dir/global_route.def; detailed routing not started"
}
estimate_parasitics -global_routing
report_corners global_route

# Setup only on global routes: they misjudge the clock wires, and hold is
# repaired on extracted wires after the detailed route.
unset_case_analysis [get_ports $scan_enable]
global_route -start_incremental
repair_design -slew_margin $max_slew_margin -cap_margin $max_cap_margin
repair_timing -setup -setup_margin $setup_margin
detailed_placement
global_route -end_incremental
set_case_analysis 0 [get_ports $scan_enable]
check_placement -verbose
estimate_parasitics -global_routing
report_corners global_route
report_insertion global_route

# ROUTE_STOP=global_route ends the stage here, for a look at the global routes.
if {[info exists ::env(ROUTE_STOP)] && $::env(ROUTE_STOP) eq "global_route"} {
  save_stage global_route
  report_checks -path_delay max -scenes slow -group_path_count $path_count -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 3 > $report_dir/global_route.paths.rpt
  report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 > $report_dir/global_route.hold.rpt
  puts "global_route: stopped before detailed routing"
  exit
}

# Global routes read setup about 0.6 ns worse than extracted wires.
set setup_limit -0.6
set worst [worst_slack -max -scene slow]
if {$worst < $setup_limit} {
  error [format "setup misses by %.3f ns at global route, beyond %.1f ns: detailed routing not started" $worst $setup_limit]
}

# antennas on the global routes
repair_antennas sg13g2_antennanp -ratio_margin 30
check_placement -verbose
check_antennas -report_file $report_dir/antenna_global.rpt

proc route_and_check {} {
  global report_dir violations antennas
  detailed_route -output_drc $report_dir/route_drc.rpt -droute_end_iter 64 -verbose 1
  set violations [detailed_route_num_drvs]
  set antennas [check_antennas -report_file $report_dir/antenna.rpt]
  puts "route: $violations violations left by the router"
  puts "route: $antennas nets over the antenna rules"
}

proc extract {name} {
  save_stage $name
  extract_corners $name
  report_corners $name
  report_insertion $name
}

set sram_hold_margin 0.1
set macro_cells [get_cells -filter "ref_name == $bank_master || ref_name == $ring_master"]
set macro_inputs [get_pins -of_objects $macro_cells -filter "direction == input"]
set macro_clocks [get_pins -of_objects $macro_cells -filter "name =~ *_CLK"]

proc sram_hold {corner} {
  with_output_to_variable text [list report_checks -path_delay min -scenes $corner -to $::macro_inputs \
    -format end -group_path_count 1 -digits 4]
  if {![regexp {([-0-9.]+) \((MET|VIOLATED)\)} $text -> slack]} {
    error "no hold check into the SRAMs at the $corner corner"
  }
  return $slack
}

proc missed {} {
  global corners sram_hold_margin
  set missed {}
  foreach corner $corners {
    set sram [sram_hold $corner]
    puts [format "route %s: SRAM input hold WNS %.3f ns" $corner $sram]
    if {[worst_slack -max -scene $corner] < 0} { lappend missed "setup at $corner" }
    if {[worst_slack -min -scene $corner] < 0} { lappend missed "hold at $corner" }
    if {$sram < $sram_hold_margin} { lappend missed "the SRAM hold margin at $corner" }
  }
  return $missed
}

route_and_check
extract route

# one repair round on extracted wires where slack is missed
if {[llength [missed]]} {
  # Only the ends that miss are mended, with a little margin: the full margin
  # here would pad a thousand paths that meet hold already.
  set routed_hold_margin 0.02

  # The SRAMs keep their own hold margin through an uncertainty on their clock
  # pins. Whether that value replaces or adds to the clock's, a trial value
  # tells what the pins had before, so the repair margin is raised by exactly
  # the difference at the SRAMs alone.
  set before [sram_hold fast]
  set_clock_uncertainty -hold 1.0 $macro_clocks
  set base [expr {1.0 - $before + [sram_hold fast]}]
  set_clock_uncertainty -hold [expr {$base + $sram_hold_margin - $routed_hold_margin}] $macro_clocks

  unset_case_analysis [get_ports $scan_enable]
  global_route -start_incremental
  repair_timing -setup -hold -hold_margin $routed_hold_margin
  detailed_placement
  global_route -end_incremental
  set_case_analysis 0 [get_ports $scan_enable]
  unset_clock_uncertainty -hold $macro_clocks
  check_placement -verbose
  route_and_check
  extract route
  set left [missed]
  if {[llength $left]} {
    error "route: [join $left {, }] still missed after one repair round on extracted wires"
  }
}
report_stage route
if {$violations || $antennas} {
  error "route: $violations router violations and $antennas antenna nets left ($report_dir/route_drc.rpt, $report_dir/antenna.rpt)"
}
