source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]
source $flow_dir/stage.tcl

set def $::env(CLOCK_DEF)
set limit [expr {[info exists ::env(CLOCK_LIMIT)] ? $::env(CLOCK_LIMIT) : 3.0}]
set skew_limit [expr {[info exists ::env(CLOCK_SKEW)] ? $::env(CLOCK_SKEW) : 0.30}]
set macro_window [expr {[info exists ::env(CLOCK_MACRO_WINDOW)] ? $::env(CLOCK_MACRO_WINDOW) : {0.6 1.0}}]
set modes [expr {[info exists ::env(CLOCK_MODES)] ? $::env(CLOCK_MODES) : "func $func_sdc shift $shift_sdc"}]

# Each mode is timed in a session of its own, as sign-off does: without a
# mode, the script runs itself once for every mode and fails if any fails.
if {![info exists ::env(CLOCK_MODE)]} {
  set failed {}
  foreach {mode sdc} $modes {
    set ::env(CLOCK_MODE) $mode
    set ::env(CLOCK_SDC) $sdc
    if {[catch {exec [info nameofexecutable] -no_init -no_splash -exit [info script] 2>@1} output]} {
      lappend failed $mode
    }
    foreach line [split $output \n] {
      if {[string match "clock *" $line]} { puts $line }
    }
  }
  if {[llength $failed]} {
    puts "clock insertion: FAIL in [join $failed {, }]"
    exit 1
  }
  puts "clock insertion: pass, every arrival within $limit ns; at the slow corner, register skew within $skew_limit ns\
    and macro pins [join $macro_window { to }] ns ahead of the mean"
  exit 0
}
set mode $::env(CLOCK_MODE)

proc fail {text} {
  puts "clock $::mode: $text"
  exit 1
}

if {![file exists $def]} { fail "no layout $def" }

# corners, typical added to the flow's two
set corners {slow typical fast}
set cell_lib(typical) $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set macro_corner(typical) typ_1p20V_25C
read_physical_libraries
read_timing_libraries
read_def $def
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)

# Parasitics are extracted once and scaled to each corner's capacitance. Each
# adjustment scales the extracted values, not the last adjustment's.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set folder [file join $build_dir clock_insertion]
file mkdir $folder
foreach corner $corners {
  set factor [dict get $corner_capacitance $corner]
  adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
  write_spef $folder/$mode.$corner.spef
}
foreach corner $corners {
  read_spef -corner $corner $folder/$mode.$corner.spef
}

proc arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return "" }
  expr {($early + $late) / 2.0}
}

# the clock gate above a register, with its indices taken out, or free
proc gate_kind {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  while 1 {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} { return free }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return free }
    set inst [$driver getInst]
    if {[string match *lgcp* [[$inst getMaster] getName]]} {
      return [list [regsub -all {\\?\[[0-9]+\\?\]} [$inst getName] {[]}] [$inst getName]]
    }
    set iterm ""
    foreach name {A CLK} {
      if {[$inst findITerm $name] ne "NULL"} {
        set iterm [$inst findITerm $name]
        break
      }
    }
    if {$iterm eq ""} { return free }
  }
}

set db [ord::get_db]
# the macros' BIST clock pins have checks but no register arcs, so all_registers leaves them out
set macros [get_cells -filter "ref_name =~ RM_IHPSG13_*"]
set pins [concat [all_registers -clock_pins] [get_pins -of_objects $macros -filter "name =~ *_BIST_CLK"]]
if {![llength $pins]} { fail "no register clock pin in $def" }
set failed 0
foreach corner $corners {
  set registers {}
  set macros {}
  set over {}
  set unclocked 0
  set kinds {}
  foreach pin $pins {
    set time [arrival $pin $corner]
    if {$time eq ""} {
      incr unclocked
      continue
    }
    if {[[$db findMaster [get_property [$pin instance] ref_name]] isBlock]} {
      lappend macros $time
    } else {
      lappend registers $time
      if {$corner eq "slow"} {
        lassign [gate_kind $pin] kind gate
        dict lappend kinds $kind $time
        if {$gate ne ""} { dict set gates($kind) $gate 1 }
      }
    }
    if {$time > $limit} { lappend over [get_full_name $pin] }
  }
  if {![llength $registers]} { fail "$corner: no register clock pin has an arrival" }
  set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
  set high [tcl::mathfunc::max {*}$registers]
  set low [tcl::mathfunc::min {*}$registers]
  set line [format "clock %s %s: %d registers, max %.3f mean %.3f skew %.3f ns" $mode $corner \
    [llength $registers] $high $mean [expr {$high - $low}]]
  if {[llength $macros]} {
    set offsets [lmap time $macros { expr {$mean - $time} }]
    append line [format ", %d macro pins %.3f to %.3f ns ahead of the mean" [llength $macros] \
      [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
  } else {
    append line ", no macro pins"
  }
  puts $line
  if {$corner eq "slow"} {
    set skew [expr {$high - $low}]
    foreach kind [lsort [dict keys $kinds]] {
      set times [dict get $kinds $kind]
      set least [tcl::mathfunc::min {*}$times]
      set most [tcl::mathfunc::max {*}$times]
      puts [format "clock %s slow group %s: %d registers%s, %.3f to %.3f ns, spread %.3f ns" $mode $kind \
        [llength $times] [expr {$kind eq "free" ? "" : ", [dict size $gates($kind)] gates"}] $least $most \
        [expr {$most - $least}]]
    }
    if {[llength $macros]} {
      lassign $macro_window least most
      set outside 0
      foreach offset $offsets {
        if {$offset < $least || $offset > $most} { incr outside }
      }
      if {$outside} {
        puts [format "clock %s slow: FAIL, %d macro pins outside %.1f to %.1f ns ahead of the mean" $mode \
          $outside $least $most]
        set failed 1
      }
    }
    if {$skew > $skew_limit} {
      puts [format "clock %s slow: FAIL, register skew %.3f ns over %.2f ns" $mode $skew $skew_limit]
      set failed 1
    }
  }
  if {$unclocked} {
    puts "clock $mode $corner: FAIL, $unclocked clock pins have no arrival"
    set failed 1
  }
  if {[llength $over]} {
    puts "clock $mode $corner: FAIL, [llength $over] arrivals over $limit ns, such as [lindex $over 0]"
    set failed 1
  }
}
exit $failed
