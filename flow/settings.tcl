# design
set level [expr {[info exists ::env(FLOW_LEVEL)] ? $::env(FLOW_LEVEL) : "htt"}]
set design htt
set unit_prefix ""
set flow_dir [file dirname [file normalize [info script]]]
set root_dir [file dirname $flow_dir]
if {[info exists ::env(FLOW_BUILD)]} {
  set build_dir [file normalize $::env(FLOW_BUILD)]
} else {
  set build_dir $root_dir/build/flow
}
set netlist $build_dir/synth/$design.v
set func_sdc $root_dir/constraints/htt_func.sdc
set shift_sdc $root_dir/constraints/htt_shift.sdc
set report_dir $build_dir/reports

# kit
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set rc_script $platform_dir/setRC.tcl
set bank_master RM_IHPSG13_2P_256x32_c2_bm_bist
set ring_master RM_IHPSG13_2P_512x32_c2_bm_bist
set macro_masters [list $bank_master $ring_master]
set macro_count 16
set corners {slow fast}
# Capacitance of each corner over the nominal extraction, as sign-off times
# them (its SPEF files of release 1.5 scale every ground and coupling
# capacitance by exactly these, and no resistance).
set corner_capacitance {slow 1.12 typical 1.0 fast 0.88}
set cell_lib(slow) $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set cell_lib(fast) $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set macro_corner(slow) slow_1p08V_125C
set macro_corner(fast) fast_1p32V_m55C
set site CoreSite
set dont_use {sg13g2_dfrbp_* sg13g2_sdfbbp_* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dlh* sg13g2_dll*
  sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp}
set tie_high sg13g2_tiehi/L_HI
set tie_low sg13g2_tielo/L_LO

# floorplan
set utilization 0.52
set aspect 1.5
set core_size {2704.80 1803.06}
set core_margin 10.0
set macro_halo 15.0
set ring_pairs 2
set ring_channel 120.0
# The link receiver sits in the middle of the ring column, between its two
# pairs, next to the link pins; the pairs go to the core's edges to widen it.
set ring_edge_gap 20.0
set vote_channel 150.0
set bank_pairs 3
set bank_channel 180.0
set peak_channel 150.0
set west_share 0.9
set min_strip 40.0
set mouth_depth 40.0
set track_pitch_x 0.48
set track_pitch_y 0.42
set min_routing_layer Metal2
set max_routing_layer Metal5
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
set pin_spacing 4.0
set corner_keepout 60.0
set west_pins {link0_* link1_*}
set east_pins {cand_*}
set south_pins {rst_n sync scan_en scan_in* scan_out*}
set clock_port clk

# scan
set scan_chains 8
set scan_enable scan_en
set scan_in scan_in
set scan_out scan_out
set scan_swap {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}
set scan_band 40.0
set scan_pin_gap 20.0
set scan_out_gate sg13g2_and2_1
set scan_out_buffer sg13g2_buf_2
set scan_enable_buffer sg13g2_buf_4
set scan_enable_fanout 8

# power
set power_net VDD
set ground_net VSS
set rail_width 0.44
set strap_layer TopMetal1
set strap_width 2.2
set strap_pitch 75.6
set strap_offset 13.6
set macro_strap_layer Metal5
set macro_strap_width 2.0
set macro_strap_pitch 20.0
set macro_strap_offset 5.0

# placement
# With the hold multiplexers gone the netlist fills 50% of the core, and the
# bank queues' head slots, which all feed the peak finder's pick, packed the
# peak channel to 117% of routing capacity at a target of 0.60 (run R9).
set place_density 0.55
# In htt the vote generator fills the vote channel, and the channel beside
# bank 4's west corner carried 551 vertical routes where Metal2 and Metal4
# hold 531; routability-driven placement spreads the cells where the routes
# crowd and ends global routing with no overflow (run L8).
set place_routability 1

# global route
# Metal2 is kept for pin access and Metal3 partly free, so the router's first
# passes finish at this size; the upper layers are whole, since even a 5%
# cut left a Metal4 gcell over in the channel east of the peak finder. Metal2 keeps
# a little more than the usual 0.65 because the wires between the link
# receiver and the ring channels turn at the ring macros' west corners. Metal3
# keeps 60%, not half, since the memory test's bus and lane chains enter every
# bank channel at its west mouth, which half left one track short (run L4).
set layer_adjustment [dict create Metal2 0.3 Metal3 0.4 Metal4-$max_routing_layer 0.0]
set allowed_overflow_tracks 0
set tie_separation 2.0
set max_slew_margin 10
set max_cap_margin 10

# clock tree and routing
# The stages run on four threads, so that a rebuild repeats them exactly.
# Release 1.3's layouts were built on eight and are rebuilt on four to the
# same DEF files.
set threads 4

# Setup is repaired to this margin after the tree and at global route, so that
# the routed layout keeps the specification's 0.6 ns, and by sizing to the
# routed margin after the clock balance, on the extracted wires. The routed
# margin is the goal and the 50 ps within which the flow's worst endpoints
# read as sign-off reads them.
set setup_margin 0.75
set routed_setup_margin 0.65

# report
set path_count 20
set image_width 2400

# The derivative keeps these values except where its own file sets them.
if {$level ne "htt"} {
  source $flow_dir/settings_$level.tcl
}
