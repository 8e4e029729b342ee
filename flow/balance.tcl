source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/stage.tcl
source $flow_dir/backend.tcl

set ::clock_tree_built 1
load_stage route $func_sdc
set_thread_count $threads
kit_via_resistance

routing_layers

# Arrivals come from the layout check's extraction of the routed wires, at the
# slow corner, in a table written from route.def, since the tree's estimates
# from placement put single branches up to 0.15 ns off.
proc plain {name} { string map {\\ {}} $name }

proc root_of {path} {
  foreach item $path {
    lassign [split $item :] name master
    set name [plain $name]
    if {[string match clock_tap_* $name] || [string match clock_macro_* $name]} { return $name/A }
    if {[string match *lgcp* $master]} { return $name/CLK }
  }
  return ""
}

set roots {}
set sums {}
set table [open $::env(BALANCE_TABLE)]
gets $table
while {[gets $table line] >= 0} {
  lassign [split $line \t] pin time path
  set root [root_of $path]
  if {$root eq ""} { error "balance: no tap, gate or macro pair above $pin" }
  if {![dict exists $sums $root]} {
    lappend roots $root [expr {[string match clock_macro_* $root] ? "macro" : "register"}]
    dict set sums $root {0.0 0}
  }
  lassign [dict get $sums $root] total count
  dict set sums $root [list [expr {$total + $time}] [expr {$count + 1}]]
}
close $table
set times {}
set branch_size {}
dict for {root sum} $sums {
  lassign $sum total count
  dict set times $root [expr {$total / $count}]
  dict set branch_size $root $count
}

# the delay buffers of a root: those behind a gate, from the last, and then
# the chain right above the root, nearest first
proc delay_chain {root} {
  set chain {}
  if {[string match */CLK $root]} {
    set behind {}
    set net [get_nets -of_objects [get_pins [string range $root 0 end-4]/GCLK]]
    while 1 {
      set loads [get_pins -of_objects $net -filter "direction == input"]
      if {[llength $loads] != 1} break
      set inst [get_full_name [[lindex $loads 0] instance]]
      if {![string match clock_delay_* $inst]} break
      lappend behind $inst
      set net [get_nets -of_objects [get_pins $inst/X]]
    }
    set chain [lreverse $behind]
  }
  set pin [get_pins $root]
  while 1 {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} break
    set inst [get_full_name [$driver instance]]
    if {![string match clock_delay_* $inst] && ![string match clock_balance_* $inst]} break
    if {[llength [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"]] != 1} break
    lappend chain $inst
    set pin [get_pins $inst/A]
  }
  return $chain
}

# Each register root moves by whole stages of delay, up by buffers added above
# it or down by delay buffers of its own removed. The target is the one that
# the fewest stages reach, since each stage moved adds an error of its own; a
# root moves once it is 0.65 of a stage away. A macro pair outside its window
# is brought back to the aim ahead of the mean register arrival.
set stage_delay 0.1
set stage_round 0.35
set macro_aim 0.8
set macro_window {0.65 0.95}
set delay_buffer sg13g2_buf_2

proc stages_to {time target chain} {
  set offset [expr {($target - $time) / $::stage_delay}]
  set count [expr {$offset >= 0 ? int(floor($offset + $::stage_round)) : -int(floor(-$offset + $::stage_round))}]
  expr {max($count, -$chain)}
}

set chains {}
set weighted 0.0
set sinks 0
set register_times {}
set lowest 0.0
foreach {root kind} $roots {
  dict set chains $root [delay_chain $root]
  if {$kind ne "register"} continue
  set time [dict get $times $root]
  set count [dict get $branch_size $root]
  set weighted [expr {$weighted + $count * $time}]
  incr sinks $count
  lappend register_times $time
  set lowest [expr {max($lowest, $time - [llength [dict get $chains $root]] * $stage_delay)}]
}
set mean [expr {$weighted / $sinks}]
set earliest [tcl::mathfunc::min {*}$register_times]
set latest [tcl::mathfunc::max {*}$register_times]
puts [format "balance: register roots %.3f to %.3f ns, mean %.3f ns" $earliest $latest $mean]

set target $latest
set best ""
for {set candidate $lowest} {$candidate <= $latest + 0.001} {set candidate [expr {$candidate + 0.005}]} {
  set cost 0
  foreach {root kind} $roots {
    if {$kind ne "register"} continue
    incr cost [expr {abs([stages_to [dict get $times $root] $candidate [llength [dict get $chains $root]]])}]
  }
  if {$best eq "" || $cost < $best} {
    set best $cost
    set target $candidate
  }
}

# the register mean that the moves give, for the macro pairs
set moved 0.0
foreach {root kind} $roots {
  if {$kind ne "register"} continue
  set count [stages_to [dict get $times $root] $target [llength [dict get $chains $root]]]
  set moved [expr {$moved + [dict get $branch_size $root] * ([dict get $times $root] + $count * $stage_delay)}]
}
set planned [expr {$moved / $sinks}]
puts [format "balance: target %.3f ns, register mean %.3f ns after the moves" $target $planned]

set removals {}
set insertions {}
foreach {root kind} $roots {
  set time [dict get $times $root]
  set chain [llength [dict get $chains $root]]
  if {$kind eq "register"} {
    set count [stages_to $time $target $chain]
  } else {
    lassign $macro_window least most
    set offset [expr {$planned - $time}]
    if {$offset >= $least && $offset <= $most} continue
    set count [stages_to $time [expr {$planned - $macro_aim}] $chain]
  }
  if {$count > 0} {
    dict set insertions $root $count
  } elseif {$count < 0} {
    dict set removals $root [lrange [dict get $chains $root] 0 [expr {-$count - 1}]]
  }
}
set removed [concat {*}[dict values $removals]]
set added [tcl::mathop::+ 0 {*}[dict values $insertions]]
puts [format "balance: target %.3f ns, %d delay buffers removed above %d roots, %d added above %d roots" \
  $target [llength $removed] [dict size $removals] $added [dict size $insertions]]

proc route_change {} {
  global report_dir
  detailed_placement
  global_route -end_incremental
  check_placement -verbose
  detailed_route -output_drc $report_dir/balance_drc.rpt -droute_end_iter 64 -verbose 1
  set violations [detailed_route_num_drvs]
  set antennas [check_antennas -report_file $report_dir/balance_antenna.rpt]
  puts "balance: $violations violations left by the router, $antennas nets over the antenna rules"
  if {$violations || $antennas} {
    error "balance: $violations router violations and $antennas antenna nets left"
  }
}

proc extract_routed {} {
  extract_corners balance
}

# metal and placement change
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {[llength $removed] || $added} {
  global_route -start_incremental
  foreach name $removed {
    set inst [$block findInst $name]
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 0 }
    }
  }
  if {[llength $removed]} { remove_buffers {*}$removed }
  set index 0
  dict for {root count} $insertions {
    set pin [get_pins $root]
    set iterm [sta::sta_to_db_pin $pin]
    [$iterm getNet] setDoNotTouch 0
    # A macro branch's buffer belongs to the trunk and is held, so it is freed
    # for the insertion in front of it.
    set owner [$iterm getInst]
    set held [$owner isDoNotTouch]
    $owner setDoNotTouch 0
    set box [$iterm getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    for {set stage 0} {$stage < $count} {incr stage} {
      set inst [insert_buffer -buffer_cell $delay_buffer -load_pins [list $pin] -location $location \
        -buffer_name clock_balance_$index -net_name clk_balance_$index]
      [$block findInst [get_full_name $inst]] setDoNotTouch 1
      incr index
    }
    $owner setDoNotTouch $held
  }
  route_change
}
extract_routed
report_insertion balance
report_corners balance

# Setup is mended by sizing alone where the extracted wires leave less than the
# routed margin.
if {$routed_setup_margin > 0 && [worst_slack -max -scene slow] < $routed_setup_margin} {
  global_route -start_incremental
  repair_timing -setup -setup_margin $routed_setup_margin -sequence size -skip_size_down
  route_change
  extract_routed
  report_corners balance
}

# The moved arrivals can take hold margin from paths between branches. The
# few ends that fall under the margin each get a delay cell in front of the
# pin, since the resizer's hold repair strung 1,472 buffers for two such ends.
set hold_margin 0.08
set hold_cell sg13g2_dlygate4sd1_1
proc short_ends {} {
  global hold_margin
  set found {}
  foreach corner {fast slow} {
    with_output_to_variable text [list report_checks -path_delay min -scenes $corner -slack_max $hold_margin \
      -group_path_count 200 -endpoint_path_count 1 -format end]
    foreach line [split $text \n] {
      if {[regexp {^\s*(\S+/\S+)\s+\(\S+\)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\((MET|VIOLATED)\)} $line -> pin]} {
        if {$pin ni $found} { lappend found $pin }
      }
    }
  }
  return $found
}
set mended 0
for {set round 0} {$round < 3} {incr round} {
  set ends [short_ends]
  if {![llength $ends]} break
  puts "balance: [llength $ends] ends under the hold margin of $hold_margin ns, such as [lindex $ends 0]"
  global_route -start_incremental
  foreach name $ends {
    set pin [get_pins $name]
    set iterm [sta::sta_to_db_pin $pin]
    set box [$iterm getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    insert_buffer -buffer_cell $hold_cell -load_pins [list $pin] -location $location \
      -buffer_name balance_hold_$mended -net_name balance_hold_net_$mended
    incr mended
  }
  route_change
  extract_routed
  report_corners balance
}
if {[llength [short_ends]]} {
  error "balance: [llength [short_ends]] ends still under the hold margin after three rounds"
}
# The moves can take setup slack from enables and other paths between roots,
# and nothing repairs setup after them.
set setup_goal 0.60
if {[worst_slack -max -scene slow] < $setup_goal} {
  error [format "balance: setup slack %.3f ns at the slow corner after the clock balance, under %.2f ns" \
    [worst_slack -max -scene slow] $setup_goal]
}
foreach corner {slow fast} {
  if {[worst_slack -max -scene $corner] < 0 || [worst_slack -min -scene $corner] < 0} {
    error "balance: timing missed at the $corner corner after the clock balance"
  }
}
save_stage balance
report_stage balance
