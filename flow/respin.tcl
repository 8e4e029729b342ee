source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/stage.tcl
source $flow_dir/backend.tcl

set ::clock_tree_built 1
load_stage base $func_sdc
set_thread_count $threads
kit_via_resistance
set block [ord::get_db_block]

proc cell_places {} {
  set places {}
  foreach inst [$::block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $places
}

proc wire_shapes {} {
  set shapes {}
  foreach net [$::block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      dict set shapes [$net getName] {}
    } else {
      set box [$wire getBBox]
      dict set shapes [$net getName] [list [$wire getLength] [$wire length] [$wire count] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $shapes
}

set cells_before [cell_places]
set wires_before [wire_shapes]

routing_layers

global_route -start_incremental

# edits
# The spare cells and their tie nets are dont_touch, which refuses any new
# connection, so the flag is lifted for the edit and set again after it.
set touched {}
set held {}
set edits [open $::env(RESPIN_EDITS)]
foreach line [split [read $edits] \n] {
  if {$line eq ""} continue
  lassign [split $line " "] verb name pin old new
  switch -- $verb {
    net {
      if {[$block findNet $name] ne "NULL"} { error "respin: net $name is already in the base" }
      odb::dbNet_create $block $name
    }
    move {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} { error "respin: no instance $name" }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} { error "respin: $name has no pin $pin" }
      set net [$block findNet $new]
      if {$net eq "NULL"} { error "respin: no net $new for $name/$pin" }
      set current [$iterm getNet]
      set current_name [expr {$current eq "NULL" ? "-" : [$current getName]}]
      if {$current_name ne $old} { error "respin: $name/$pin is on $current_name, not on $old" }
      foreach object [list $inst $current $net] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
          $object setDoNotTouch 0
          lappend held $object
        }
      }
      $iterm disconnect
      $iterm connect $net
      if {$current ne "NULL"} { lappend touched $old }
      lappend touched $new
    }
    default { error "respin: cannot read edit line '$line'" }
  }
}
close $edits
foreach object [lsort -unique $held] { $object setDoNotTouch 1 }
set touched [lsort -unique $touched]
puts "respin: [llength $touched] nets touched"

foreach name $touched {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental

# The router's own antenna cure may add repeaters, and the respin adds no
# cell, so only metal bridges are allowed.
proc route_and_check {} {
  global report_dir violations antennas
  detailed_route -output_drc $report_dir/respin_drc.rpt -droute_end_iter 64 -verbose 1 -bridge_antennas
  set violations [detailed_route_num_drvs]
  set antennas [check_antennas -report_file $report_dir/respin_antenna.rpt]
  puts "respin: $violations violations left by the router"
  puts "respin: $antennas nets over the antenna rules"
}

file mkdir $report_dir
route_and_check
if {$antennas} {
  repair_antennas sg13g2_antennanp -jumper_only
  route_and_check
}

# cells and wires against the base
set cells_after [cell_places]
set changed {}
dict for {name place} $cells_before {
  if {![dict exists $cells_after $name]} {
    lappend changed "$name removed"
  } elseif {[dict get $cells_after $name] ne $place} {
    lappend changed "$name from {$place} to {[dict get $cells_after $name]}"
  }
}
dict for {name place} $cells_after {
  if {![dict exists $cells_before $name]} { lappend changed "$name added" }
}
puts "respin: [llength $changed] cells added, removed, resized or moved"

set wires_after [wire_shapes]
set rerouted {}
set clock_rerouted {}
dict for {name shape} $wires_after {
  if {[dict exists $wires_before $name] && [dict get $wires_before $name] eq $shape} continue
  lappend rerouted $name
  if {[[$block findNet $name] getSigType] eq "CLOCK"} { lappend clock_rerouted $name }
}
set neighbours {}
foreach name $rerouted {
  if {$name ni $touched} { lappend neighbours $name }
}
puts "respin: [llength $rerouted] nets rerouted, [llength $neighbours] of them untouched, [llength $clock_rerouted] clock nets"
if {[llength $neighbours]} { puts "respin: untouched nets rerouted: [join [lrange $neighbours 0 19] {, }]" }

set faults {}
if {[llength $changed]} { lappend faults "cells changed: [join [lrange $changed 0 9] {, }]" }
# The frozen clock tree is its cells, places and sinks. The router may move
# an untouched clock wire while it clears a neighbour, which the respin's own
# timing then covers, but no edit may reach a clock net.
if {[llength $clock_rerouted]} { puts "respin: clock nets rerouted by the router: [join [lrange $clock_rerouted 0 9] {, }]" }
set clock_touched [lmap name $touched { expr {[[$block findNet $name] getSigType] eq "CLOCK" ? $name : [continue]} }]
if {[llength $clock_touched]} { lappend faults "clock nets edited: [join [lrange $clock_touched 0 9] {, }]" }
if {$violations || $antennas} {
  lappend faults "$violations router violations and $antennas antenna nets\
    ($report_dir/respin_drc.rpt, $report_dir/respin_antenna.rpt)"
}
if {[llength $faults]} { error "respin: [join $faults {; }]" }

save_stage final
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $build_dir/final.v

extract_corners final
report_stage final
report_ends final
report_corners final
set missed {}
foreach corner $corners {
  if {[worst_slack -max -scene $corner] < 0} { lappend missed "setup at $corner" }
  if {[worst_slack -min -scene $corner] < 0} { lappend missed "hold at $corner" }
}
if {[llength $missed]} { error "respin: [join $missed {, }] missed" }
