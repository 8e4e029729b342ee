source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]
source $flow_dir/stage.tcl

proc fail {text} {
  puts "scan_enable: FAIL, $text"
  exit 1
}

proc env_or {name default} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}

set def $::env(SCAN_ENABLE_DEF)
if {![file exists $def]} { fail "no layout $def" }

# protocol, in scan clock cycles from the last edge before the change
# The tester changes scan_en at the start of a cycle without a clock pulse,
# within the drive window of every input in shift mode, and pulses the clock
# again in the cycle after it.
set change_cycles 1
set capture_cycles 2
set drive_window 5.0

set worst_count [env_or SCAN_ENABLE_WORST 5]

read_physical_libraries
read_timing_libraries
read_def $def
set ::clock_tree_built 1
read_sdc $shift_sdc
set_propagated_clock [all_clocks]
set period [get_property [get_clocks scan_clk] period]
set setup_window [env_or SCAN_ENABLE_SETUP_WINDOW [expr {($capture_cycles - $change_cycles) * $period - $drive_window}]]
set hold_window [env_or SCAN_ENABLE_HOLD_WINDOW [expr {$change_cycles * $period}]]

# parasitics
# extracted once and scaled to each corner's capacitance, as for the clock insertion
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set folder [file join $build_dir scan_enable_timing]
file mkdir $folder
foreach corner $corners {
  set factor [dict get $corner_capacitance $corner]
  adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
  write_spef $folder/$corner.spef
}
foreach corner $corners {
  read_spef -corner $corner $folder/$corner.spef
}

# Both modes hold scan_en constant. The change between them is timed here
# with the shift mode's port drive, derates and uncertainty.
unset_case_analysis [get_ports scan_en]

# scan enables and test enables
# Every SCE pin of the netlist is taken, found once through the timing graph
# and counted again in the database, so a name that a pattern misses fails.
# A pin that the netlist ties to a constant has nothing to time and is left
# out, but only a spare flip-flop may have one: a cell of the spare groups
# whose output drives nothing. Any other tied pin fails, because its cell
# would neither shift nor be timed.
set block [ord::get_db_block]
set netlist_pins 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCE] ne "NULL"} { incr netlist_pins }
}

proc spare_flop {inst} {
  if {![string match spare_* [$inst getName]]} { return 0 }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} { return 0 }
  }
  return 1
}

set flops {}
set gates {}
set spares {}
set tied {}
foreach pin [get_pins -quiet */SCE] {
  set cell [$pin instance]
  if {[sta::pin_sim_logic_value $pin] in {0 1}} {
    if {[spare_flop [sta::sta_to_db_inst $cell]]} {
      lappend spares $pin
    } else {
      lappend tied [get_full_name $pin]
    }
  } elseif {[string match *lgcp* [get_property $cell ref_name]]} {
    lappend gates $pin
  } else {
    lappend flops $pin
  }
}
set listed [expr {[llength $flops] + [llength $gates] + [llength $spares] + [llength $tied]}]
if {$listed != $netlist_pins} { fail "the netlist holds $netlist_pins SCE pins and the timing graph $listed" }
set pins [concat $flops $gates]
if {![llength $flops]} { fail "no scan flip-flop in $def" }
if {![llength $gates]} { fail "no clock gate in $def" }
puts [format "scan_enable: %d pins, %d scan flip-flops and %d clock gates; %d spare flip-flops with a tied scan enable left out" \
  [llength $pins] [llength $flops] [llength $gates] [llength $spares]]
set failed 0
if {[llength $tied]} {
  puts [format "scan_enable: FAIL, %d of %d tied pins are not on spare flip-flops, such as %s" [llength $tied] \
    [expr {[llength $tied] + [llength $spares]}] [join [lrange $tied 0 2] {, }]]
  set failed 1
}

# Each search keeps the worst path to every pin. Arrivals are taken from the
# launch at the port, the first point of a path, so the drive cell's delay
# counts and the input delay does not. The graph takes setup at the next edge
# and hold at the launching one, and the protocol's windows replace both.
proc search {side corner direction} {
  global pins
  set ends [find_timing_paths -${direction}_from [get_ports scan_en] -to $pins -path_delay $side -scene $corner \
    -endpoint_path_count 1 -group_path_count [expr {2 * [llength $pins]}]]
  if {![llength $ends]} { return {} }
  set start [lindex [get_property [lindex $ends 0] points] 0]
  if {[get_full_name [get_property $start pin]] ne "scan_en"} { fail "a path from scan_en starts elsewhere" }
  set launch [get_property $start arrival]
  set found {}
  foreach end $ends {
    dict set found [get_full_name [$end pin]] [list [expr {[sta::time_sta_ui [$end data_arrival_time]] - $launch}] \
      [sta::time_sta_ui [$end data_required_time]]]
  }
  return $found
}

# Setup is checked at the slow corner against the capture edge, or the first
# shift edge of the next load, and hold at the fast corner against the edge
# before the change.
set names [lmap pin $pins { get_full_name $pin }]
foreach {check side corner} {setup max slow hold min fast} {
  set rows {}
  set unread {}
  foreach direction {fall rise} {
    set found [search $side $corner $direction]
    foreach name $names {
      if {![dict exists $found $name]} {
        lappend unread $name
        continue
      }
      lassign [dict get $found $name] arrival required
      if {$check eq "setup"} {
        set allowance [expr {$setup_window + $required - $period}]
        set margin [expr {$allowance - $arrival}]
      } else {
        set allowance [expr {$required - $hold_window}]
        set margin [expr {$arrival - $allowance}]
      }
      lappend rows [list $margin $arrival $allowance $direction $name]
    }
  }

  set unread [lsort -unique $unread]
  if {[llength $unread]} {
    puts [format "scan_enable %s %s: FAIL, %d of %d pins have no arrival from scan_en, such as %s" $check $corner \
      [llength $unread] [llength $pins] [join [lrange $unread 0 2] {, }]]
    set failed 1
  }
  if {![llength $rows]} { fail "$check $corner: no pin has an arrival" }
  set rows [lsort -real -index 0 $rows]
  set arrivals [lmap row $rows { lindex $row 1 }]
  set timed [llength [lsort -unique [lmap row $rows { lindex $row 4 }]]]
  set missed [llength [lsort -unique [lmap row $rows { if {[lindex $row 0] < 0} { lindex $row 4 } else continue }]]]
  if {$check eq "setup"} {
    puts [format "scan_enable setup %s: %d pins, latest arrival %.3f ns, edge %.3f ns after the change, worst margin %.3f ns" \
      $corner $timed [tcl::mathfunc::max {*}$arrivals] $setup_window [lindex $rows 0 0]]
  } else {
    puts [format "scan_enable hold %s: %d pins, earliest arrival %.3f ns, change %.3f ns after the edge, worst margin %.3f ns" \
      $corner $timed [tcl::mathfunc::min {*}$arrivals] $hold_window [lindex $rows 0 0]]
  }
  foreach row [lrange $rows 0 [expr {$worst_count - 1}]] {
    lassign $row margin arrival allowance direction name
    puts [format "  %-5s %-4s arrival %7.3f allowance %7.3f margin %7.3f  %s" $check $direction $arrival $allowance \
      $margin $name]
  }
  if {$missed} {
    puts [format "scan_enable %s %s: FAIL, %d of %d pins miss the allowance" $check $corner $missed [llength $pins]]
    set failed 1
  }
}
if {$failed} { exit 1 }
puts "scan_enable: pass"
exit 0
