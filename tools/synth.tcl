# usage: gatesyn tools/synth.tcl OUT_DIR TOP SDC RTL..
lassign $argv out_dir top sdc
set rtl_files [lrange $argv 3 end]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}

set_thread_count 4

# libraries, macros last
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef -library $sram/lef/$macro.lef
}

# Only flip-flops with a scan twin of the same pins are used, because the
# layout swaps them one for one.
set_dont_use {sg13g2_dfrbp_* sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_sighold
  sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}

# registers as in the RTL
set_reset_inputs rst_n
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# units stay groups of the flat netlist
set_keep_hierarchy -all -across

read_rtl -top $top {*}$rtl_files
link_design $top
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out_dir/stages
write_netlist -flat -paths $out_dir/$top.v

report_results
report_cell_usage
report_checks -path_count 10 -format end
report_checks -path_count 3
