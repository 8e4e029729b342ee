source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]
source $flow_dir/stage.tcl

# Arrival of every register clock pin at the slow corner in func mode, with the
# clock-tree path above it, and the worst setup paths with their launch and
# capture arrivals. Parasitics are extracted and scaled as the layout check does.
set def $::env(CLOCK_DEF)
set out $::env(CLOCK_TABLE)
set path_count [expr {[info exists ::env(CLOCK_PATHS)] ? $::env(CLOCK_PATHS) : 10}]
if {![file exists $def]} {
  puts "clock table: no layout $def"
  exit 1
}

set corners {slow}
read_physical_libraries
read_timing_libraries
read_def $def
set ::clock_tree_built 1
read_sdc $func_sdc
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set factor [dict get $corner_capacitance slow]
adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
file mkdir [file dirname $out]
write_spef $out.spef
read_spef -corner slow $out.spef

proc arrival {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 4 $pin]
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return "" }
  expr {($early + $late) / 2.0}
}

# the clock path above a pin, as driver instances from the pin up to the port
proc tree_path {iterm} {
  set found {}
  while 1 {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return [list unconnected {*}$found] }
    if {[llength [$net getBTerms]]} { return $found }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return [list undriven {*}$found] }
    set inst [$driver getInst]
    lappend found "[$inst getName]:[[$inst getMaster] getName]"
    set iterm ""
    foreach pin {A CLK} {
      set candidate [$inst findITerm $pin]
      if {$candidate ne "NULL"} {
        set iterm $candidate
        break
      }
    }
    if {$iterm eq ""} { return [list unknown {*}$found] }
  }
}

set db [ord::get_db]
set block [ord::get_db_block]
set stream [open $out w]
puts $stream "pin\tarrival_ns\tpath"
set count 0
set missing 0
set macros [get_cells -filter "ref_name =~ RM_IHPSG13_*"]
foreach pin [concat [all_registers -clock_pins] [get_pins -of_objects $macros -filter "name =~ *_BIST_CLK"]] {
  set name [get_full_name $pin]
  set time [arrival $pin]
  if {$time eq ""} {
    incr missing
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  puts $stream "$name\t[format %.4f $time]\t[join [tree_path $iterm] { }]"
  incr count
}
close $stream
puts "clock table: $count clock pins written to $out, $missing without an arrival"

report_checks -path_delay max -group_path_count $path_count -format full_clock_expanded -scene slow \
  -fields {slew fanout} -digits 3 > $out.setup.rpt
puts "clock table: $path_count worst setup paths in $out.setup.rpt"
exit [expr {$missing ? 1 : 0}]
