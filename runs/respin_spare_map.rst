Spare cells of the respin
=========================

The respin takes 22 spare gates for the adjacent-beta suppression, from groups peak_26,
peak_27 and peak_32, and 8 spare gates for the TOT cut, from group bank3_0. The first
table lists every spare group with the spares that each change uses in it, and the second
each used spare with the nets that its pins join in the respin. In the map the macros are
grey, the cells pale blue and the spare groups dark grey. The used spares are larger dots,
those of the adjacent-beta suppression red and those of the TOT cut green, each joined to
the cells whose inputs it now drives.

.. image:: respin_spare_map.png

.. list-table:: Spare groups
   :header-rows: 1

   * - group
     - x (um)
     - y (um)
     - adjacent-beta suppression
     - TOT cut
   * - bank0_0
     - 1489.4
     - 298.5
     -
     -
   * - bank0_1
     - 1346.9
     - 301.8
     -
     -
   * - bank0_2
     - 1630.1
     - 304.6
     -
     -
   * - bank1_0
     - 1481.7
     - 402.2
     -
     -
   * - bank1_1
     - 1342.9
     - 405.4
     -
     -
   * - bank1_2
     - 1626.7
     - 395.5
     -
     -
   * - bank10_0
     - 2401.4
     - 1432.4
     -
     -
   * - bank10_1
     - 2271.2
     - 1427.8
     -
     -
   * - bank10_2
     - 2528.2
     - 1433.4
     -
     -
   * - bank11_0
     - 2358.4
     - 1525.2
     -
     -
   * - bank11_1
     - 2224.8
     - 1522.9
     -
     -
   * - bank11_2
     - 2500.1
     - 1526.1
     -
     -
   * - bank2_0
     - 1470.8
     - 857.5
     -
     -
   * - bank2_1
     - 1311.4
     - 854.0
     -
     -
   * - bank2_2
     - 1640.1
     - 861.9
     -
     -
   * - bank3_0
     - 1458.4
     - 953.5
     -
     - inv2, mux1, nand1, nand3, nor0, nor1, nor2, nor3
   * - bank3_1
     - 1332.6
     - 964.8
     -
     -
   * - bank3_2
     - 1593.8
     - 948.7
     -
     -
   * - bank4_0
     - 1373.3
     - 1442.4
     -
     -
   * - bank4_1
     - 1256.3
     - 1433.5
     -
     -
   * - bank4_2
     - 1493.7
     - 1423.2
     -
     -
   * - bank5_0
     - 1372.9
     - 1524.9
     -
     -
   * - bank5_1
     - 1245.1
     - 1526.7
     -
     -
   * - bank5_2
     - 1502.1
     - 1526.9
     -
     -
   * - bank6_0
     - 2301.0
     - 304.0
     -
     -
   * - bank6_1
     - 2173.2
     - 308.2
     -
     -
   * - bank6_2
     - 2428.7
     - 306.1
     -
     -
   * - bank7_0
     - 2317.1
     - 400.9
     -
     -
   * - bank7_1
     - 2173.8
     - 404.0
     -
     -
   * - bank7_2
     - 2461.2
     - 400.9
     -
     -
   * - bank8_0
     - 2425.3
     - 883.1
     -
     -
   * - bank8_1
     - 2298.6
     - 852.7
     -
     -
   * - bank8_2
     - 2561.2
     - 859.3
     -
     -
   * - bank9_0
     - 2452.0
     - 951.2
     -
     -
   * - bank9_1
     - 2326.6
     - 965.1
     -
     -
   * - bank9_2
     - 2580.8
     - 941.5
     -
     -
   * - peak_0
     - 1860.9
     - 255.5
     -
     -
   * - peak_1
     - 1849.5
     - 365.4
     -
     -
   * - peak_2
     - 1856.3
     - 474.6
     -
     -
   * - peak_3
     - 1855.5
     - 594.9
     -
     -
   * - peak_4
     - 1866.8
     - 701.2
     -
     -
   * - peak_5
     - 1719.2
     - 888.4
     -
     -
   * - peak_6
     - 1719.5
     - 962.0
     -
     -
   * - peak_7
     - 1869.7
     - 793.4
     -
     -
   * - peak_8
     - 1867.3
     - 909.6
     -
     -
   * - peak_9
     - 1866.3
     - 1048.9
     -
     -
   * - peak_10
     - 2004.9
     - 312.8
     -
     -
   * - peak_11
     - 1949.4
     - 418.7
     -
     -
   * - peak_12
     - 1949.2
     - 654.5
     -
     -
   * - peak_13
     - 2096.1
     - 629.4
     -
     -
   * - peak_14
     - 2265.4
     - 620.8
     -
     -
   * - peak_15
     - 1935.6
     - 818.7
     -
     -
   * - peak_16
     - 1933.8
     - 1002.4
     -
     -
   * - peak_17
     - 2078.5
     - 889.2
     -
     -
   * - peak_18
     - 2231.6
     - 920.4
     -
     -
   * - peak_19
     - 2412.3
     - 934.2
     -
     -
   * - peak_20
     - 1492.5
     - 1205.4
     -
     -
   * - peak_21
     - 1672.3
     - 1232.4
     -
     -
   * - peak_22
     - 1633.5
     - 1466.4
     -
     -
   * - peak_23
     - 1667.7
     - 1548.4
     -
     -
   * - peak_24
     - 1711.3
     - 1786.2
     -
     -
   * - peak_25
     - 1871.4
     - 1344.0
     -
     -
   * - peak_26
     - 1853.7
     - 1454.4
     - inv0, inv2, inv3, nand3, nor0, nor1, nor3
     -
   * - peak_27
     - 1857.5
     - 1561.2
     - inv0, inv1, inv2, inv3, nand0, nand1, nand2, nand3, nor0, nor1, nor2, nor3
     -
   * - peak_28
     - 1849.6
     - 1690.1
     -
     -
   * - peak_29
     - 1840.5
     - 1771.1
     -
     -
   * - peak_30
     - 1973.2
     - 1199.8
     -
     -
   * - peak_31
     - 1952.6
     - 1399.3
     -
     -
   * - peak_32
     - 1975.3
     - 1510.1
     - inv0, nand3, nor0
     -
   * - peak_33
     - 1945.6
     - 1684.2
     -
     -
   * - peak_34
     - 1982.2
     - 1781.4
     -
     -
   * - peak_35
     - 2100.6
     - 1230.2
     -
     -
   * - peak_36
     - 2088.7
     - 1545.3
     -
     -
   * - peak_37
     - 2406.0
     - 1175.0
     -
     -
   * - peak_38
     - 2410.1
     - 1196.5
     -
     -
   * - peak_39
     - 2392.6
     - 1230.4
     -
     -
   * - vote_0
     - 935.2
     - 477.5
     -
     -
   * - vote_1
     - 764.3
     - 676.0
     -
     -
   * - vote_2
     - 895.8
     - 662.1
     -
     -
   * - vote_3
     - 724.5
     - 789.1
     -
     -
   * - vote_4
     - 799.6
     - 796.8
     -
     -
   * - vote_5
     - 900.9
     - 764.8
     -
     -
   * - vote_6
     - 903.2
     - 845.0
     -
     -
   * - vote_7
     - 755.2
     - 944.6
     -
     -
   * - vote_8
     - 750.6
     - 1014.8
     -
     -
   * - vote_9
     - 888.8
     - 919.9
     -
     -
   * - vote_10
     - 893.4
     - 1015.6
     -
     -
   * - vote_11
     - 749.9
     - 1101.0
     -
     -
   * - vote_12
     - 892.9
     - 1093.3
     -
     -
   * - vote_13
     - 797.6
     - 1181.6
     -
     -
   * - vote_14
     - 933.9
     - 1227.8
     -
     -
   * - vote_15
     - 1000.6
     - 368.1
     -
     -
   * - vote_16
     - 1007.4
     - 495.9
     -
     -
   * - vote_17
     - 1003.1
     - 629.9
     -
     -
   * - vote_18
     - 995.2
     - 754.8
     -
     -
   * - vote_19
     - 992.6
     - 864.4
     -
     -
   * - vote_20
     - 1002.7
     - 1028.1
     -
     -
   * - vote_21
     - 1002.7
     - 1175.7
     -
     -
   * - vote_22
     - 1002.1
     - 1304.7
     -
     -
   * - vote_23
     - 1064.4
     - 548.5
     -
     -
   * - vote_24
     - 1134.8
     - 870.8
     -
     -
   * - vote_25
     - 1147.3
     - 917.1
     -
     -
   * - vote_26
     - 1105.2
     - 1164.3
     -
     -
   * - vote_27
     - 1309.6
     - 869.5
     -
     -
   * - vote_28
     - 1494.0
     - 665.0
     -
     -
   * - vote_29
     - 1293.8
     - 931.3
     -
     -
   * - vote_30
     - 1471.2
     - 961.8
     -
     -

.. list-table:: Used spares
   :header-rows: 1

   * - spare
     - change
     - pins and nets
   * - spare_peak_26_inv0
     - adjacent-beta suppression
     - A u_peak_finder.granted_cross[7], Y respin_adjacent_b7_cross_n
   * - spare_peak_26_inv2
     - adjacent-beta suppression
     - A u_peak_finder.granted_cross[0], Y respin_adjacent_b0_cross_n
   * - spare_peak_26_inv3
     - adjacent-beta suppression
     - A respin_adjacent_b6_kept_n, Y respin_adjacent_b6_kept
   * - spare_peak_26_nand3
     - adjacent-beta suppression
     - A u_peak_finder.granted_cross[6], B respin_adjacent_b6_clear, Y respin_adjacent_b6_kept_n
   * - spare_peak_26_nor0
     - adjacent-beta suppression
     - A u_peak_finder.granted_profile[2], B u_peak_finder.granted_profile[4], Y respin_adjacent_b3_clear
   * - spare_peak_26_nor1
     - adjacent-beta suppression
     - A u_peak_finder.granted_profile[3], B u_peak_finder.granted_profile[5], Y respin_adjacent_b4_clear
   * - spare_peak_26_nor3
     - adjacent-beta suppression
     - A u_peak_finder.granted_profile[5], B u_peak_finder.granted_profile[7], Y respin_adjacent_b6_clear
   * - spare_peak_27_inv0
     - adjacent-beta suppression
     - A respin_adjacent_b4_kept_n, Y respin_adjacent_b4_kept
   * - spare_peak_27_inv1
     - adjacent-beta suppression
     - A respin_adjacent_b3_kept_n, Y respin_adjacent_b3_kept
   * - spare_peak_27_inv2
     - adjacent-beta suppression
     - A respin_adjacent_b2_kept_n, Y respin_adjacent_b2_kept
   * - spare_peak_27_inv3
     - adjacent-beta suppression
     - A respin_adjacent_b1_kept_n, Y respin_adjacent_b1_kept
   * - spare_peak_27_nand0
     - adjacent-beta suppression
     - A u_peak_finder.granted_cross[4], B respin_adjacent_b4_clear, Y respin_adjacent_b4_kept_n
   * - spare_peak_27_nand1
     - adjacent-beta suppression
     - A u_peak_finder.granted_cross[3], B respin_adjacent_b3_clear, Y respin_adjacent_b3_kept_n
   * - spare_peak_27_nand2
     - adjacent-beta suppression
     - A u_peak_finder.granted_cross[2], B respin_adjacent_b2_clear, Y respin_adjacent_b2_kept_n
   * - spare_peak_27_nand3
     - adjacent-beta suppression
     - A u_peak_finder.granted_cross[1], B respin_adjacent_b1_clear, Y respin_adjacent_b1_kept_n
   * - spare_peak_27_nor0
     - adjacent-beta suppression
     - A u_peak_finder.granted_profile[0], B u_peak_finder.granted_profile[2], Y respin_adjacent_b1_clear
   * - spare_peak_27_nor1
     - adjacent-beta suppression
     - A u_peak_finder.granted_profile[1], B u_peak_finder.granted_profile[3], Y respin_adjacent_b2_clear
   * - spare_peak_27_nor2
     - adjacent-beta suppression
     - A respin_adjacent_b7_cross_n, B u_peak_finder.granted_profile[6], Y respin_adjacent_b7_kept
   * - spare_peak_27_nor3
     - adjacent-beta suppression
     - A respin_adjacent_b0_cross_n, B u_peak_finder.granted_profile[1], Y respin_adjacent_b0_kept
   * - spare_peak_32_inv0
     - adjacent-beta suppression
     - A respin_adjacent_b5_kept_n, Y respin_adjacent_b5_kept
   * - spare_peak_32_nand3
     - adjacent-beta suppression
     - A u_peak_finder.granted_cross[5], B respin_adjacent_b5_clear, Y respin_adjacent_b5_kept_n
   * - spare_peak_32_nor0
     - adjacent-beta suppression
     - A u_peak_finder.granted_profile[4], B u_peak_finder.granted_profile[6], Y respin_adjacent_b5_clear
   * - spare_bank3_0_inv2
     - TOT cut
     - A u_vote_gen.hit_tot[7], Y respin_tot_low_7
   * - spare_bank3_0_mux1
     - TOT cut
     - A0 u_vote_gen._05623_, S respin_tot_below_two, X respin_tot_vote
   * - spare_bank3_0_nand1
     - TOT cut
     - A respin_tot_low_56, B respin_tot_low_7, Y respin_tot_high_5to7
   * - spare_bank3_0_nand3
     - TOT cut
     - A respin_tot_low_12, B respin_tot_low_34, Y respin_tot_high_1to4
   * - spare_bank3_0_nor0
     - TOT cut
     - A respin_tot_high_1to4, B respin_tot_high_5to7, Y respin_tot_below_two
   * - spare_bank3_0_nor1
     - TOT cut
     - A u_vote_gen.hit_tot[1], B u_vote_gen.hit_tot[2], Y respin_tot_low_12
   * - spare_bank3_0_nor2
     - TOT cut
     - A u_vote_gen.hit_tot[3], B u_vote_gen.hit_tot[4], Y respin_tot_low_34
   * - spare_bank3_0_nor3
     - TOT cut
     - A u_vote_gen.hit_tot[5], B u_vote_gen.hit_tot[6], Y respin_tot_low_56
