# Both corners' parasitics of a routed DEF, for the router's timing. The
# router's own extraction splits ground and coupling capacitance otherwise and
# read htt's worst setup path 0.23 ns later than sign-off did on the same
# layout, so OpenROAD's extractor stands in for it.
source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef $sram_dir/lef/$master.lef
}
read_def $::env(EXTRACT_DEF)

# cut resistances as the technology LEF gives them
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "CUT"} {
    puts "extract: [$layer getName] [$layer getResistance] ohm a cut"
  }
}

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_OUT).typical.spef

# each adjustment scales the extracted values, not the last adjustment's
foreach corner $corners {
  set factor [dict get $corner_capacitance $corner]
  adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
  write_spef $::env(EXTRACT_OUT).$corner.spef
}
puts "extract: [file tail $::env(EXTRACT_OUT)] at [join $corners { and }]"
