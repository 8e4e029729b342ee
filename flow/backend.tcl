# Equal shares by alternate cuts across the longer side; each item is {x y payload}.
proc bisect {items parts} {
  if {$parts <= 1 || [llength $items] <= 1} { return [list $items] }
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $items]
  set low [expr {$parts / 2}]
  set cut [expr {round([llength $sorted] * double($low) / $parts)}]
  concat [bisect [lrange $sorted 0 [expr {$cut - 1}]] $low] \
    [bisect [lrange $sorted $cut end] [expr {$parts - $low}]]
}

proc centroid {items} {
  set count [llength $items]
  list [expr {[tcl::mathop::+ {*}[lmap item $items { lindex $item 0 }]] / $count}] \
    [expr {[tcl::mathop::+ {*}[lmap item $items { lindex $item 1 }]] / $count}]
}

# routing layers and global-route capacity of the route stage, which every
# later reroute keeps, so that an incremental route sees the same tracks
proc routing_layers {} {
  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer -clock Metal4-$::max_routing_layer
  dict for {layers adjustment} $::layer_adjustment {
    set_global_routing_layer_adjustment $layers $adjustment
  }
}

# The platform's RC script gives a via 2 ohm, and the database keeps that, while
# sign-off counts the kit's 20 ohm a cut from the technology LEF. On the clock
# trunk's via stacks that moves arrivals by a tenth of a nanosecond, so the
# LEF's values are read here.
proc kit_via_resistance {} {
  set lef [open $::tech_lef]
  set layer ""
  set cut 0
  foreach line [split [read $lef] \n] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
      set cut 0
    }
  }
  close $lef
}

# Both corners' parasitics from a DEF of the layout as it stands, written
# apart so that the stage's own database and DEF stay as saved.
proc extract_corners {name {folder ""} {read_corners {slow fast}}} {
  global build_dir flow_dir
  if {![info exists ::env(EXTRACT_RUN)]} {
    error "extract: EXTRACT_RUN names no extraction command"
  }
  if {$folder eq ""} { set folder $build_dir/extract }
  file mkdir $folder
  write_def $folder/$name.def
  set ::env(EXTRACT_DEF) $folder/$name.def
  set ::env(EXTRACT_OUT) $folder/$name
  set status [catch {exec {*}$::env(EXTRACT_RUN) $flow_dir/extract.tcl > $folder/$name.log 2>@1}]
  set log [open $folder/$name.log]
  set text [read $log]
  close $log
  if {$status || ![regexp {extract: \S+ at } $text]} {
    error "extract: no parasitics of $name, see $folder/$name.log"
  }
  foreach corner $read_corners {
    read_spef -corner $corner $folder/$name.$corner.spef
  }
}

proc report_corners {stage} {
  global corners
  foreach corner $corners {
    puts [format "%s %s: setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f ns" $stage $corner \
      [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
      [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
  }
}

# midway between early and late, as the port budgets count it
proc clock_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin] in $scene"
  }
  expr {($early + $late) / 2.0}
}

# clock pins of registers and macros; the macros' BIST clock pins only have checks of their own
# inputs, so all_registers leaves them out
proc clock_sink_pins {} {
  set macros [get_cells -filter "ref_name == $::bank_master || ref_name == $::ring_master"]
  set pins {}
  foreach pin [concat [all_registers -clock_pins] [get_pins -of_objects $macros -filter "name =~ *_BIST_CLK"]] {
    dict set pins [get_full_name $pin] $pin
  }
  dict values $pins
}

# Prints the insertion delay of each corner and returns the latest arrival and
# the macro offsets (mean register arrival less macro arrival) of the slow one.
proc report_insertion {stage} {
  global corners
  set slow {}
  set latest 0.0
  foreach corner $corners {
    set times {}
    set macro_times {}
    foreach pin [clock_sink_pins] {
      set time [clock_arrival $pin $corner]
      if {[[[ord::get_db] findMaster [get_property [$pin instance] ref_name]] isBlock]} {
        lappend macro_times $time
      } else {
        lappend times $time
      }
    }
    if {![llength $times] || ![llength $macro_times]} {
      error "$stage: found [llength $times] register and [llength $macro_times] macro clock pins"
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set high [tcl::mathfunc::max {*}$times]
    set low [tcl::mathfunc::min {*}$times]
    set offsets [lmap time $macro_times { expr {$mean - $time} }]
    puts [format "%s insertion %s: registers max %.3f mean %.3f min %.3f skew %.3f ns, macro offset %.3f to %.3f ns" \
      $stage $corner $high $mean $low [expr {$high - $low}] \
      [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
    if {$corner eq "slow"} { set slow $offsets }
    set latest [expr {max($latest, $high, [tcl::mathfunc::max {*}$macro_times])}]
  }
  dict create offsets $slow latest $latest
}

# clock sinks below a branch root, and their mean arrival at the slow corner
proc branch_sinks {pin} {
  set found {}
  foreach out [get_pins -of_objects [$pin instance] -filter "direction == output"] {
    foreach load [get_pins -of_objects [get_nets -of_objects $out] -filter "direction == input"] {
      if {[dict exists $::clock_pins [get_full_name $load]]} {
        lappend found $load
      } else {
        lappend found {*}[branch_sinks $load]
      }
    }
  }
  return $found
}

proc branch_arrival {root} {
  set times [lmap pin [dict get $::branches $root] { clock_arrival $pin slow }]
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}
