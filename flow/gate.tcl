source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/stage.tcl

set stage global_place
set sdc [expr {[info exists ::env(GATE_SDC)] ? $::env(GATE_SDC) : $func_sdc}]
set faults {}
proc fault {text} {
  lappend ::faults $text
  puts "gate: $text"
}

read_db $build_dir/$stage.odb
read_timing_libraries
source $rc_script
set block [ord::get_db_block]

# An object query that finds nothing makes its constraint a silent no-op, so
# every query of the constraint files is counted while they are read.
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query gate_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [gate_QUERY {*}$args]
    if {![llength $found]} { lappend ::unmatched "QUERY $args" }
    return $found
  }]
}

set unmatched {}
read_sdc $sdc
foreach query $unmatched {
  fault "[file tail $sdc]: $query matches nothing"
}

# endpoints without a constraint
estimate_parasitics -placement
file mkdir $report_dir
set report $report_dir/gate.[file rootname [file tail $sdc]].rpt
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay > $report
set channel [open $report]
set text [string trim [read $channel]]
close $channel
if {$text ne ""} {
  fault "[file tail $sdc]: [lindex [split $text \n] 0] (see [file tail $report])"
}

# macros: placed, fixed in place, inside the core, on the grid, apart
set grid [expr {round([[[ord::get_db] getTech] getManufacturingGrid])}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fault "macro $name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fault "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fault "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    lassign $other other_name other_box
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fault "macros $name and $other_name overlap"
    }
  }
  lappend macros [list $name $box]
}
if {[llength $macros] != $macro_count} {
  fault "[llength $macros] macros, $macro_count expected"
}

# supply pins
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set want [expr {$type eq "POWER" ? $power_net : $ground_net}]
    if {$net eq "NULL" || [$net getName] ne $want} {
      fault "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $want"
    }
  }
}

if {[llength $faults]} {
  puts "gate: [llength $faults] faults at $stage"
  exit 1
}
puts "gate: $stage passes"
