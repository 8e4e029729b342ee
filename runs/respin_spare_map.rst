Spare cells of the respin
=========================

The respin takes 22 spare gates for the adjacent-beta suppression, from groups peak_10,
peak_14, peak_15, peak_16 and peak_20, and 8 spare gates for the TOT cut, from group
vote_26. The first table lists every spare group with the spares that each change uses in
it, and the second each used spare with the nets that its pins join in the respin. In the
map the macros are grey, the cells pale blue and the spare groups dark grey. The used
spares are larger dots, those of the adjacent-beta suppression red and those of the TOT
cut green, each joined to the cells whose inputs it now drives.

.. image:: respin_spare_map.png

.. list-table:: Spare groups
   :header-rows: 1

   * - group
     - x (um)
     - y (um)
     - adjacent-beta suppression
     - TOT cut
   * - bank0_0
     - 1452.7
     - 301.0
     -
     -
   * - bank0_1
     - 1326.2
     - 307.6
     -
     -
   * - bank0_2
     - 1579.6
     - 305.1
     -
     -
   * - bank1_0
     - 1448.5
     - 396.0
     -
     -
   * - bank1_1
     - 1307.4
     - 389.8
     -
     -
   * - bank1_2
     - 1589.6
     - 393.4
     -
     -
   * - bank10_0
     - 2429.7
     - 1437.0
     -
     -
   * - bank10_1
     - 2304.8
     - 1428.3
     -
     -
   * - bank10_2
     - 2549.2
     - 1440.4
     -
     -
   * - bank11_0
     - 2372.9
     - 1528.2
     -
     -
   * - bank11_1
     - 2256.0
     - 1517.8
     -
     -
   * - bank11_2
     - 2503.8
     - 1529.2
     -
     -
   * - bank2_0
     - 1471.1
     - 863.6
     -
     -
   * - bank2_1
     - 1317.2
     - 860.1
     -
     -
   * - bank2_2
     - 1627.2
     - 857.5
     -
     -
   * - bank3_0
     - 1403.5
     - 962.0
     -
     -
   * - bank3_1
     - 1281.6
     - 956.4
     -
     -
   * - bank3_2
     - 1521.2
     - 950.8
     -
     -
   * - bank4_0
     - 1365.7
     - 1437.8
     -
     -
   * - bank4_1
     - 1238.4
     - 1437.0
     -
     -
   * - bank4_2
     - 1495.9
     - 1425.3
     -
     -
   * - bank5_0
     - 1392.5
     - 1526.4
     -
     -
   * - bank5_1
     - 1272.1
     - 1521.8
     -
     -
   * - bank5_2
     - 1518.7
     - 1526.4
     -
     -
   * - bank6_0
     - 2321.4
     - 305.3
     -
     -
   * - bank6_1
     - 2201.8
     - 307.2
     -
     -
   * - bank6_2
     - 2444.6
     - 301.8
     -
     -
   * - bank7_0
     - 2346.6
     - 398.0
     -
     -
   * - bank7_1
     - 2217.1
     - 403.1
     -
     -
   * - bank7_2
     - 2477.2
     - 395.7
     -
     -
   * - bank8_0
     - 2375.4
     - 869.8
     -
     -
   * - bank8_1
     - 2255.9
     - 858.1
     -
     -
   * - bank8_2
     - 2505.6
     - 864.2
     -
     -
   * - bank9_0
     - 2410.6
     - 962.2
     -
     -
   * - bank9_1
     - 2263.7
     - 957.9
     -
     -
   * - bank9_2
     - 2547.6
     - 965.0
     -
     -
   * - peak_0
     - 1749.0
     - 314.5
     -
     -
   * - peak_1
     - 1861.4
     - 283.1
     -
     -
   * - peak_2
     - 1824.7
     - 425.1
     -
     -
   * - peak_3
     - 1862.7
     - 674.9
     -
     -
   * - peak_4
     - 1849.1
     - 829.4
     -
     -
   * - peak_5
     - 1448.7
     - 1163.0
     -
     -
   * - peak_6
     - 1666.1
     - 912.5
     -
     -
   * - peak_7
     - 1658.5
     - 1162.8
     -
     -
   * - peak_8
     - 1832.5
     - 922.9
     -
     -
   * - peak_9
     - 1861.7
     - 1025.0
     -
     -
   * - peak_10
     - 1834.7
     - 1159.6
     - inv0, nand2, nor0
     -
   * - peak_11
     - 1457.3
     - 1232.2
     -
     -
   * - peak_12
     - 1714.2
     - 1231.9
     -
     -
   * - peak_13
     - 1689.8
     - 1483.7
     -
     -
   * - peak_14
     - 1842.8
     - 1261.5
     - inv0, nand2, nor0
     -
   * - peak_15
     - 1857.4
     - 1375.0
     - inv1, nor0
     -
   * - peak_16
     - 1861.9
     - 1465.6
     - inv0, inv1, inv2, nand1, nand2, nand3, nor0, nor1, nor2
     -
   * - peak_17
     - 1674.3
     - 1547.7
     -
     -
   * - peak_18
     - 1595.5
     - 1767.5
     -
     -
   * - peak_19
     - 1713.7
     - 1770.8
     -
     -
   * - peak_20
     - 1850.9
     - 1559.1
     - inv0, inv1, nand2, nor0, nor1
     -
   * - peak_21
     - 1847.6
     - 1686.8
     -
     -
   * - peak_22
     - 1827.0
     - 1771.6
     -
     -
   * - peak_23
     - 1950.6
     - 275.4
     -
     -
   * - peak_24
     - 2002.3
     - 356.1
     -
     -
   * - peak_25
     - 1936.7
     - 571.2
     -
     -
   * - peak_26
     - 1958.8
     - 667.8
     -
     -
   * - peak_27
     - 1939.7
     - 802.4
     -
     -
   * - peak_28
     - 2000.9
     - 888.7
     -
     -
   * - peak_29
     - 2112.1
     - 405.7
     -
     -
   * - peak_30
     - 2167.8
     - 615.2
     -
     -
   * - peak_31
     - 2511.1
     - 889.2
     -
     -
   * - peak_32
     - 2135.4
     - 890.4
     -
     -
   * - peak_33
     - 2400.1
     - 913.4
     -
     -
   * - peak_34
     - 2592.8
     - 904.3
     -
     -
   * - peak_35
     - 1946.3
     - 979.9
     -
     -
   * - peak_36
     - 1937.2
     - 1144.3
     -
     -
   * - peak_37
     - 1942.6
     - 1311.7
     -
     -
   * - peak_38
     - 2369.6
     - 1169.9
     -
     -
   * - peak_39
     - 2571.8
     - 1164.7
     -
     -
   * - peak_40
     - 2548.6
     - 1208.2
     -
     -
   * - peak_41
     - 1922.2
     - 1470.3
     -
     -
   * - peak_42
     - 2039.7
     - 1464.6
     -
     -
   * - peak_43
     - 2146.6
     - 1457.0
     -
     -
   * - peak_44
     - 1950.2
     - 1569.6
     -
     -
   * - peak_45
     - 1949.1
     - 1714.2
     -
     -
   * - peak_46
     - 1963.5
     - 1780.3
     -
     -
   * - vote_0
     - 950.1
     - 451.1
     -
     -
   * - vote_1
     - 901.9
     - 625.8
     -
     -
   * - vote_2
     - 791.6
     - 715.8
     -
     -
   * - vote_3
     - 921.9
     - 705.0
     -
     -
   * - vote_4
     - 743.8
     - 818.5
     -
     -
   * - vote_5
     - 828.9
     - 835.1
     -
     -
   * - vote_6
     - 917.0
     - 797.8
     -
     -
   * - vote_7
     - 929.4
     - 883.5
     -
     -
   * - vote_8
     - 781.2
     - 963.3
     -
     -
   * - vote_9
     - 771.2
     - 1041.9
     -
     -
   * - vote_10
     - 915.0
     - 956.4
     -
     -
   * - vote_11
     - 905.5
     - 1032.2
     -
     -
   * - vote_12
     - 780.9
     - 1112.7
     -
     -
   * - vote_13
     - 911.9
     - 1118.0
     -
     -
   * - vote_14
     - 840.0
     - 1189.6
     -
     -
   * - vote_15
     - 953.0
     - 1276.9
     -
     -
   * - vote_16
     - 1013.1
     - 398.5
     -
     -
   * - vote_17
     - 1009.3
     - 541.8
     -
     -
   * - vote_18
     - 1014.3
     - 684.8
     -
     -
   * - vote_19
     - 1019.8
     - 820.8
     -
     -
   * - vote_20
     - 1008.9
     - 922.7
     -
     -
   * - vote_21
     - 1016.4
     - 1045.5
     -
     -
   * - vote_22
     - 1019.6
     - 1173.9
     -
     -
   * - vote_23
     - 1011.1
     - 1304.2
     -
     -
   * - vote_24
     - 1158.6
     - 602.3
     -
     -
   * - vote_25
     - 1352.6
     - 599.1
     -
     -
   * - vote_26
     - 1237.0
     - 648.1
     -
     - inv0, mux0, nand2, nand3, nor0, nor1, nor2, nor3
   * - vote_27
     - 1189.6
     - 878.7
     -
     -
   * - vote_28
     - 1492.3
     - 598.8
     -
     -
   * - vote_29
     - 1712.5
     - 606.2
     -
     -
   * - vote_30
     - 1512.4
     - 661.7
     -
     -
   * - vote_31
     - 1735.5
     - 663.6
     -
     -

.. list-table:: Used spares
   :header-rows: 1

   * - spare
     - change
     - pins and nets
   * - spare_peak_10_inv0
     - adjacent-beta suppression
     - A respin_adjacent_b4_kept_n, Y respin_adjacent_b4_kept
   * - spare_peak_10_nand2
     - adjacent-beta suppression
     - A u_peak_finder.granted_cross[4], B respin_adjacent_b4_clear, Y respin_adjacent_b4_kept_n
   * - spare_peak_10_nor0
     - adjacent-beta suppression
     - A u_peak_finder.granted_profile[3], B u_peak_finder.granted_profile[5], Y respin_adjacent_b4_clear
   * - spare_peak_14_inv0
     - adjacent-beta suppression
     - A respin_adjacent_b6_kept_n, Y respin_adjacent_b6_kept
   * - spare_peak_14_nand2
     - adjacent-beta suppression
     - A u_peak_finder.granted_cross[6], B respin_adjacent_b6_clear, Y respin_adjacent_b6_kept_n
   * - spare_peak_14_nor0
     - adjacent-beta suppression
     - A u_peak_finder.granted_profile[5], B u_peak_finder.granted_profile[7], Y respin_adjacent_b6_clear
   * - spare_peak_15_inv1
     - adjacent-beta suppression
     - A u_peak_finder.granted_cross[0], Y respin_adjacent_b0_cross_n
   * - spare_peak_15_nor0
     - adjacent-beta suppression
     - A respin_adjacent_b0_cross_n, B u_peak_finder.granted_profile[1], Y respin_adjacent_b0_kept
   * - spare_peak_16_inv0
     - adjacent-beta suppression
     - A respin_adjacent_b2_kept_n, Y respin_adjacent_b2_kept
   * - spare_peak_16_inv1
     - adjacent-beta suppression
     - A respin_adjacent_b3_kept_n, Y respin_adjacent_b3_kept
   * - spare_peak_16_inv2
     - adjacent-beta suppression
     - A respin_adjacent_b5_kept_n, Y respin_adjacent_b5_kept
   * - spare_peak_16_nand1
     - adjacent-beta suppression
     - A u_peak_finder.granted_cross[5], B respin_adjacent_b5_clear, Y respin_adjacent_b5_kept_n
   * - spare_peak_16_nand2
     - adjacent-beta suppression
     - A u_peak_finder.granted_cross[2], B respin_adjacent_b2_clear, Y respin_adjacent_b2_kept_n
   * - spare_peak_16_nand3
     - adjacent-beta suppression
     - A u_peak_finder.granted_cross[3], B respin_adjacent_b3_clear, Y respin_adjacent_b3_kept_n
   * - spare_peak_16_nor0
     - adjacent-beta suppression
     - A u_peak_finder.granted_profile[1], B u_peak_finder.granted_profile[3], Y respin_adjacent_b2_clear
   * - spare_peak_16_nor1
     - adjacent-beta suppression
     - A u_peak_finder.granted_profile[2], B u_peak_finder.granted_profile[4], Y respin_adjacent_b3_clear
   * - spare_peak_16_nor2
     - adjacent-beta suppression
     - A u_peak_finder.granted_profile[4], B u_peak_finder.granted_profile[6], Y respin_adjacent_b5_clear
   * - spare_peak_20_inv0
     - adjacent-beta suppression
     - A respin_adjacent_b1_kept_n, Y respin_adjacent_b1_kept
   * - spare_peak_20_inv1
     - adjacent-beta suppression
     - A u_peak_finder.granted_cross[7], Y respin_adjacent_b7_cross_n
   * - spare_peak_20_nand2
     - adjacent-beta suppression
     - A u_peak_finder.granted_cross[1], B respin_adjacent_b1_clear, Y respin_adjacent_b1_kept_n
   * - spare_peak_20_nor0
     - adjacent-beta suppression
     - A respin_adjacent_b7_cross_n, B u_peak_finder.granted_profile[6], Y respin_adjacent_b7_kept
   * - spare_peak_20_nor1
     - adjacent-beta suppression
     - A u_peak_finder.granted_profile[0], B u_peak_finder.granted_profile[2], Y respin_adjacent_b1_clear
   * - spare_vote_26_inv0
     - TOT cut
     - A u_vote_gen.hit_tot[7], Y respin_tot_low_7
   * - spare_vote_26_mux0
     - TOT cut
     - A0 u_vote_gen._06241_, S respin_tot_below_two, X respin_tot_vote
   * - spare_vote_26_nand2
     - TOT cut
     - A respin_tot_low_56, B respin_tot_low_7, Y respin_tot_high_5to7
   * - spare_vote_26_nand3
     - TOT cut
     - A respin_tot_low_12, B respin_tot_low_34, Y respin_tot_high_1to4
   * - spare_vote_26_nor0
     - TOT cut
     - A u_vote_gen.hit_tot[1], B u_vote_gen.hit_tot[2], Y respin_tot_low_12
   * - spare_vote_26_nor1
     - TOT cut
     - A u_vote_gen.hit_tot[3], B u_vote_gen.hit_tot[4], Y respin_tot_low_34
   * - spare_vote_26_nor2
     - TOT cut
     - A u_vote_gen.hit_tot[5], B u_vote_gen.hit_tot[6], Y respin_tot_low_56
   * - spare_vote_26_nor3
     - TOT cut
     - A respin_tot_high_1to4, B respin_tot_high_5to7, Y respin_tot_below_two
