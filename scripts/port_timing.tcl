source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]
source $flow_dir/stage.tcl

# One mode at one corner a session, as sign-off times them.
set corner $::env(PORT_CORNER)
set mode $::env(PORT_MODE)
set cell_lib(typical) $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set macro_corner(typical) typ_1p20V_25C
set corners [list $corner]
read_physical_libraries
read_timing_libraries
read_def $::env(PORT_DEF)
set ::clock_tree_built 1
read_sdc $::env(PORT_SDC)
read_spef -corner $corner $::env(PORT_SPEF)

proc worst {side direction ports} {
  set option [expr {$direction eq "in" ? "-from" : "-to"}]
  with_output_to_variable text [list report_checks -path_delay $side $option $ports -format end \
    -group_path_count 1 -digits 4]
  if {[regexp {(-?[0-9.]+) \((MET|VIOLATED)\)} $text -> slack]} { return $slack }
  return none
}

# groups of the specification's port table
set groups {
  links in {link0_* link1_*}
  sync in sync
  rst_n in rst_n
  scan_en in scan_en
  scan_in in scan_in*
  cand out cand_*
  scan_out out scan_out*
}
set out [open $::env(PORT_OUT) w]
foreach {group direction pattern} $groups {
  set ports [get_ports $pattern]
  if {![llength $ports]} { error "port timing: no port matches $pattern" }
  set line [list $mode $corner $group $direction [worst max $direction $ports] [worst min $direction $ports]]
  puts $out [join $line \t]
  puts "port timing: [join $line { }]"
}
close $out
