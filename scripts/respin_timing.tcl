source [file join [file dirname [info script]] .. flow settings.tcl]
source $flow_dir/stage.tcl
source $flow_dir/backend.tcl

set label $::env(TIMING_LABEL)
set ::clock_tree_built 1
read_db $::env(TIMING_DB)
read_timing_libraries
read_sdc $func_sdc
source $rc_script
kit_via_resistance
set block [ord::get_db_block]

# parasitics as the route stage extracts them
file mkdir $report_dir
extract_corners timing_$label $report_dir

# Every net that the edit list names, with the change of the spare gate or
# load on its line; the new nets are named respin_CHANGE_*.
set edits [open $::env(RESPIN_EDITS)]
set lines {}
foreach line [split [read $edits] \n] {
  if {$line ne ""} { lappend lines [split $line " "] }
}
close $edits
set change_of {}
foreach line $lines {
  if {[lindex $line 0] ne "move"} continue
  foreach name [lrange $line 3 4] {
    if {[regexp {^respin_([a-z]+)_} $name -> change]} { dict set change_of [lindex $line 1] $change }
  }
}
set nets {}
foreach line $lines {
  switch -- [lindex $line 0] {
    net {
      regexp {^respin_([a-z]+)_} [lindex $line 1] -> change
      dict set nets [lindex $line 1] $change
    }
    move {
      if {![dict exists $change_of [lindex $line 1]]} { error "timing: no change for [lindex $line 1]" }
      foreach name [lrange $line 3 4] {
        if {$name ne "-"} { dict set nets $name [dict get $change_of [lindex $line 1]] }
      }
    }
    default { error "timing: cannot read edit line '[join $line]'" }
  }
}

# Nets of the spare tie cells carry a constant and no path.
proc tied {net} {
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [string match sg13g2_tie* [$master getName]]} { return 1 }
  }
  return 0
}

proc slack {net corner kind} {
  with_output_to_variable text [list report_checks -path_delay $kind -scenes $corner -through [get_nets $net] \
    -format end -digits 3]
  if {![regexp {([-0-9.]+) \((MET|VIOLATED)\)} $text -> value]} {
    error "timing: no $kind slack through $net at $corner in:\n$text"
  }
  return $value
}

set result [open $report_dir/timing_$label.txt w]
set counted 0
dict for {name change} $nets {
  set net [$block findNet $name]
  if {$net eq "NULL" || [tied $net]} continue
  set values {}
  foreach corner $corners {
    lappend values [slack $name $corner max] [slack $name $corner min]
  }
  puts $result [join [list $change $name {*}$values] " "]
  incr counted
}
close $result
puts "timing $label: $counted nets through which paths were timed"
if {!$counted} { error "timing: no touched net of the edit list is in $::env(TIMING_DB)" }
report_corners $label

# table of both layouts, once the respin is timed
proc read_slacks {path} {
  set slacks {}
  set file [open $path]
  foreach line [split [read $file] \n] {
    if {$line eq ""} continue
    set words [split $line " "]
    dict set slacks [lindex $words 1] [lrange $words 2 end]
  }
  close $file
  return $slacks
}

proc worst {values} {
  set numbers [lsearch -all -inline -not $values -]
  if {![llength $numbers]} { return - }
  return [format %.3f [tcl::mathfunc::min {*}$numbers]]
}

proc row {first second values} {
  format "%-8s %-40s %s" $first $second [join [lmap value $values { format %7s $value }] " "]
}

if {$label eq "respin"} {
  set before [read_slacks $report_dir/timing_base.txt]
  set after [read_slacks $report_dir/timing_respin.txt]
  set table [open $report_dir/timing_touched.txt w]
  puts $table "Worst slack in ns of the paths through each net that the respin touches, in the base"
  puts $table "and in the respin, with parasitics extracted from each routed database. A dash marks a net"
  puts $table "that the base lacks."
  puts $table ""
  puts $table [format "%-49s %15s %15s %15s %15s" "" "slow setup" "slow hold" "fast setup" "fast hold"]
  puts $table [row change net {base respin base respin base respin base respin}]
  set summary {}
  dict for {name change} $nets {
    if {![dict exists $after $name]} continue
    set old [expr {[dict exists $before $name] ? [dict get $before $name] : {- - - -}}]
    set new [dict get $after $name]
    set values {}
    foreach index {0 1 2 3} {
      lappend values [lindex $old $index] [lindex $new $index]
      dict lappend summary "$change base $index" [lindex $old $index]
      dict lappend summary "$change respin $index" [lindex $new $index]
    }
    puts $table [row $change [string map {\\ {}} $name] $values]
  }
  puts $table ""
  foreach change [lsort -unique [dict values $nets]] {
    set values {}
    foreach index {0 1 2 3} {
      lappend values [worst [dict get $summary "$change base $index"]] [worst [dict get $summary "$change respin $index"]]
    }
    puts $table [row $change "worst of its nets" $values]
  }
  close $table
  puts "timing: wrote $report_dir/timing_touched.txt"
}
