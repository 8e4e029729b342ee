# design
set design htt8
set unit_prefix u_htt.
set netlist $build_dir/synth/$design.v

# kit
# Banks and hit buffer share one macro and are told apart by instance name.
set bank_master RM_IHPSG13_2P_512x32_c2_bm_bist
set ring_master RM_IHPSG13_2P_512x32_c2_bm_bist
set macro_masters {RM_IHPSG13_2P_512x32_c2_bm_bist}
set macro_count 12

# floorplan
# The outline was sized for the utilization target on the first synthesis and
# is frozen since; a later netlist only changes the utilization it reports.
set core_size {2653.44 1769.04}
set bank_pairs 2
# The east strip takes a fifth of the spare width, because at a tenth (19 um)
# the candidate pins and the peak finder's output cells beside them left
# Metal2 over capacity there at global route.
set west_share 0.8

# The derivative routes with no overflow as placed for wire length and
# timing alone, and with one track over at a link receiver corner when
# placed for routability too (run L9).
set place_routability 0
# At 0.55 release 1.7's netlist packed the mouth of the bank 4 and 5
# channel beside the peak finder to 120% of routing capacity, 695 tracks
# over; placed for routability it was 867 over. A lower density spreads
# that channel's cells and ends global routing clean (run L12).
set place_density 0.50
