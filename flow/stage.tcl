proc read_timing_libraries {} {
  global corners cell_lib macro_masters sram_dir macro_corner
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $cell_lib($corner)
    foreach master $macro_masters {
      read_liberty -corner $corner $sram_dir/lib/${master}_$macro_corner($corner).lib
    }
  }
}

proc read_physical_libraries {} {
  global tech_lef cell_lef macro_masters sram_dir
  read_lef $tech_lef
  read_lef $cell_lef
  foreach master $macro_masters {
    read_lef $sram_dir/lef/$master.lef
  }
}

proc load_stage {name sdc} {
  global build_dir rc_script dont_use design
  read_db $build_dir/$name.odb
  if {[[ord::get_db_block] getName] ne $design} {
    error "$build_dir/$name.odb holds [[ord::get_db_block] getName], not $design: check FLOW_LEVEL"
  }
  read_timing_libraries
  read_sdc $sdc
  source $rc_script
  set_dont_use $dont_use
}

proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
  write_def $build_dir/$name.def
}

proc report_stage {name} {
  global report_dir
  file mkdir $report_dir
  report_design_area
  report_design_area > $report_dir/$name.area.rpt
  report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} \
    -digits 3 > $report_dir/$name.setup.rpt
  report_wns -digits 3
  report_tns -digits 3
}

# worst endpoints, for the comparison with sign-off
proc report_ends {name} {
  global report_dir
  report_checks -path_delay max -scenes slow -group_path_count 500 -endpoint_path_count 1 -format end \
    -digits 4 > $report_dir/$name.setup_ends.rpt
  report_checks -path_delay min -scenes fast -group_path_count 500 -endpoint_path_count 1 -format end \
    -digits 4 > $report_dir/$name.hold_ends.rpt
}

# instance name without escapes and without the wrapper's path, as the units name it
proc unit_name {name} {
  set name [string map {\\ {}} $name]
  if {$::unit_prefix ne "" && [string first $::unit_prefix $name] == 0} {
    set name [string range $name [string length $::unit_prefix] end]
  }
  return $name
}
