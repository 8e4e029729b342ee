Spare cells of the respin
=========================

The respin takes 22 spare gates for the adjacent-beta suppression, from groups bank1_1,
peak_10, peak_23 and peak_4, and 10 spare gates for the TOT cut, from groups bank3_0 and
bank3_2. The first table lists every spare group with the spares that each change uses in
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
     - 1477.9
     - 315.1
     -
     -
   * - bank0_1
     - 1268.8
     - 312.2
     -
     -
   * - bank0_2
     - 1485.9
     - 314.0
     -
     -
   * - bank0_3
     - 1683.3
     - 298.9
     -
     -
   * - bank1_0
     - 1473.6
     - 392.7
     -
     -
   * - bank1_1
     - 1270.5
     - 395.3
     - inv3, nor0
     -
   * - bank1_2
     - 1474.2
     - 383.2
     -
     -
   * - bank1_3
     - 1678.3
     - 389.9
     -
     -
   * - bank10_0
     - 2425.8
     - 1463.3
     -
     -
   * - bank10_1
     - 2266.7
     - 1429.1
     -
     -
   * - bank10_2
     - 2461.0
     - 1464.8
     -
     -
   * - bank10_3
     - 2573.9
     - 1449.0
     -
     -
   * - bank11_0
     - 2320.7
     - 1507.8
     -
     -
   * - bank11_1
     - 2154.8
     - 1515.7
     -
     -
   * - bank11_2
     - 2320.1
     - 1494.2
     -
     -
   * - bank11_3
     - 2477.9
     - 1513.4
     -
     -
   * - bank2_0
     - 1456.2
     - 879.8
     -
     -
   * - bank2_1
     - 1282.7
     - 870.1
     -
     -
   * - bank2_2
     - 1485.8
     - 883.9
     -
     -
   * - bank2_3
     - 1639.4
     - 860.3
     -
     -
   * - bank3_0
     - 1519.6
     - 945.9
     -
     - nor3
   * - bank3_1
     - 1296.3
     - 957.1
     -
     -
   * - bank3_2
     - 1554.4
     - 951.0
     -
     - inv0, mux0, nand1, nand2, nand3, nor0, nor1, nor2, nor3
   * - bank3_3
     - 1716.3
     - 943.6
     -
     -
   * - bank4_0
     - 1524.5
     - 1426.3
     -
     -
   * - bank4_1
     - 1303.5
     - 1444.7
     -
     -
   * - bank4_2
     - 1551.0
     - 1435.5
     -
     -
   * - bank4_3
     - 1701.9
     - 1439.3
     -
     -
   * - bank5_0
     - 1538.4
     - 1505.8
     -
     -
   * - bank5_1
     - 1309.0
     - 1481.7
     -
     -
   * - bank5_2
     - 1574.3
     - 1523.9
     -
     -
   * - bank5_3
     - 1722.2
     - 1513.7
     -
     -
   * - bank6_0
     - 2423.9
     - 304.8
     -
     -
   * - bank6_1
     - 2238.2
     - 304.3
     -
     -
   * - bank6_2
     - 2444.4
     - 308.9
     -
     -
   * - bank6_3
     - 2584.9
     - 304.9
     -
     -
   * - bank7_0
     - 2468.7
     - 379.7
     -
     -
   * - bank7_1
     - 2263.7
     - 396.2
     -
     -
   * - bank7_2
     - 2469.4
     - 380.5
     -
     -
   * - bank7_3
     - 2623.0
     - 361.0
     -
     -
   * - bank8_0
     - 2446.3
     - 862.7
     -
     -
   * - bank8_1
     - 2250.0
     - 856.8
     -
     -
   * - bank8_2
     - 2491.5
     - 873.8
     -
     -
   * - bank8_3
     - 2598.7
     - 885.9
     -
     -
   * - bank9_0
     - 2417.2
     - 956.1
     -
     -
   * - bank9_1
     - 2212.7
     - 957.6
     -
     -
   * - bank9_2
     - 2423.3
     - 940.2
     -
     -
   * - bank9_3
     - 2592.8
     - 962.5
     -
     -
   * - peak_0
     - 986.7
     - 61.5
     -
     -
   * - peak_1
     - 994.2
     - 127.8
     -
     -
   * - peak_2
     - 846.1
     - 308.9
     -
     -
   * - peak_3
     - 993.7
     - 239.2
     -
     -
   * - peak_4
     - 987.8
     - 342.1
     - inv0, inv1, inv2, inv3, nand0, nand1, nand2, nand3, nor0, nor1, nor2, nor3
     -
   * - peak_5
     - 1121.4
     - 60.6
     -
     -
   * - peak_6
     - 1058.8
     - 221.8
     -
     -
   * - peak_7
     - 1236.4
     - 68.3
     -
     -
   * - peak_8
     - 1737.0
     - 99.8
     -
     -
   * - peak_9
     - 1840.1
     - 196.6
     -
     -
   * - peak_10
     - 988.5
     - 417.0
     - inv2, inv3, nand3, nor0, nor1
     -
   * - peak_11
     - 983.9
     - 493.5
     -
     -
   * - peak_12
     - 990.9
     - 565.8
     -
     -
   * - peak_13
     - 983.1
     - 634.3
     -
     -
   * - peak_14
     - 1006.1
     - 748.9
     -
     -
   * - peak_15
     - 1154.7
     - 602.3
     -
     -
   * - peak_16
     - 1818.0
     - 493.3
     -
     -
   * - peak_17
     - 1740.2
     - 633.0
     -
     -
   * - peak_18
     - 1313.9
     - 847.0
     -
     -
   * - peak_19
     - 1834.9
     - 796.7
     -
     -
   * - peak_20
     - 1827.9
     - 1143.0
     -
     -
   * - peak_21
     - 1893.2
     - 79.8
     -
     -
   * - peak_22
     - 1889.8
     - 223.6
     -
     -
   * - peak_23
     - 1903.7
     - 343.1
     - inv1, nand2, nor0
     -
   * - peak_24
     - 1898.3
     - 472.6
     -
     -
   * - peak_25
     - 1893.9
     - 564.0
     -
     -
   * - peak_26
     - 2014.9
     - 46.1
     -
     -
   * - peak_27
     - 1950.7
     - 208.3
     -
     -
   * - peak_28
     - 2089.2
     - 283.7
     -
     -
   * - peak_29
     - 1947.8
     - 490.0
     -
     -
   * - peak_30
     - 2087.8
     - 414.6
     -
     -
   * - peak_31
     - 2205.8
     - 403.1
     -
     -
   * - peak_32
     - 1902.3
     - 735.9
     -
     -
   * - peak_33
     - 1903.4
     - 879.5
     -
     -
   * - peak_34
     - 2025.9
     - 864.6
     -
     -
   * - peak_35
     - 2119.7
     - 859.8
     -
     -
   * - peak_36
     - 2341.8
     - 651.2
     -
     -
   * - peak_37
     - 1884.7
     - 1087.4
     -
     -
   * - peak_38
     - 1940.2
     - 1094.1
     -
     -
   * - peak_39
     - 2204.0
     - 1167.9
     -
     -
   * - peak_40
     - 1944.5
     - 1311.6
     -
     -
   * - peak_41
     - 2177.0
     - 1230.4
     -
     -
   * - peak_42
     - 2071.1
     - 1480.9
     -
     -
   * - vote_0
     - 825.3
     - 1070.0
     -
     -
   * - vote_1
     - 970.0
     - 993.1
     -
     -
   * - vote_2
     - 754.7
     - 1127.3
     -
     -
   * - vote_3
     - 942.2
     - 1123.4
     -
     -
   * - vote_4
     - 755.9
     - 1187.5
     -
     -
   * - vote_5
     - 909.9
     - 1215.8
     -
     -
   * - vote_6
     - 996.1
     - 1215.4
     -
     -
   * - vote_7
     - 998.4
     - 1339.4
     -
     -
   * - vote_8
     - 369.3
     - 1517.3
     -
     -
   * - vote_9
     - 564.2
     - 1524.1
     -
     -
   * - vote_10
     - 816.0
     - 1492.2
     -
     -
   * - vote_11
     - 842.1
     - 1548.1
     -
     -
   * - vote_12
     - 998.7
     - 1412.7
     -
     -
   * - vote_13
     - 997.7
     - 1491.0
     -
     -
   * - vote_14
     - 999.9
     - 1614.8
     -
     -
   * - vote_15
     - 994.5
     - 1737.6
     -
     -
   * - vote_16
     - 1104.0
     - 1192.8
     -
     -
   * - vote_17
     - 1121.9
     - 1411.3
     -
     -
   * - vote_18
     - 1156.9
     - 1483.5
     -
     -
   * - vote_19
     - 1352.5
     - 1489.2
     -
     -
   * - vote_20
     - 1841.8
     - 1084.6
     -
     -
   * - vote_21
     - 1886.3
     - 1296.6
     -
     -
   * - vote_22
     - 1842.4
     - 1459.0
     -
     -
   * - vote_23
     - 1925.2
     - 1456.7
     -
     -
   * - vote_24
     - 1070.9
     - 1602.5
     -
     -
   * - vote_25
     - 1121.5
     - 1774.9
     -
     -
   * - vote_26
     - 1289.0
     - 1732.0
     -
     -
   * - vote_27
     - 1293.2
     - 1783.1
     -
     -
   * - vote_28
     - 1461.1
     - 1764.0
     -
     -
   * - vote_29
     - 1818.1
     - 1692.7
     -
     -
   * - vote_30
     - 1871.9
     - 1609.4
     -
     -
   * - vote_31
     - 1922.4
     - 1602.6
     -
     -

.. list-table:: Used spares
   :header-rows: 1

   * - spare
     - change
     - pins and nets
   * - spare_bank1_1_inv3
     - adjacent-beta suppression
     - A u_peak_finder.granted_cross[0], Y respin_adjacent_b0_cross_n
   * - spare_bank1_1_nor0
     - adjacent-beta suppression
     - A respin_adjacent_b0_cross_n, B u_peak_finder.granted_profile[1], Y respin_adjacent_b0_kept
   * - spare_peak_10_inv2
     - adjacent-beta suppression
     - A u_peak_finder.granted_cross[7], Y respin_adjacent_b7_cross_n
   * - spare_peak_10_inv3
     - adjacent-beta suppression
     - A respin_adjacent_b6_kept_n, Y respin_adjacent_b6_kept
   * - spare_peak_10_nand3
     - adjacent-beta suppression
     - A u_peak_finder.granted_cross[6], B respin_adjacent_b6_clear, Y respin_adjacent_b6_kept_n
   * - spare_peak_10_nor0
     - adjacent-beta suppression
     - A u_peak_finder.granted_profile[4], B u_peak_finder.granted_profile[6], Y respin_adjacent_b5_clear
   * - spare_peak_10_nor1
     - adjacent-beta suppression
     - A u_peak_finder.granted_profile[5], B u_peak_finder.granted_profile[7], Y respin_adjacent_b6_clear
   * - spare_peak_23_inv1
     - adjacent-beta suppression
     - A respin_adjacent_b3_kept_n, Y respin_adjacent_b3_kept
   * - spare_peak_23_nand2
     - adjacent-beta suppression
     - A u_peak_finder.granted_cross[3], B respin_adjacent_b3_clear, Y respin_adjacent_b3_kept_n
   * - spare_peak_23_nor0
     - adjacent-beta suppression
     - A u_peak_finder.granted_profile[2], B u_peak_finder.granted_profile[4], Y respin_adjacent_b3_clear
   * - spare_peak_4_inv0
     - adjacent-beta suppression
     - A respin_adjacent_b5_kept_n, Y respin_adjacent_b5_kept
   * - spare_peak_4_inv1
     - adjacent-beta suppression
     - A respin_adjacent_b4_kept_n, Y respin_adjacent_b4_kept
   * - spare_peak_4_inv2
     - adjacent-beta suppression
     - A respin_adjacent_b2_kept_n, Y respin_adjacent_b2_kept
   * - spare_peak_4_inv3
     - adjacent-beta suppression
     - A respin_adjacent_b1_kept_n, Y respin_adjacent_b1_kept
   * - spare_peak_4_nand0
     - adjacent-beta suppression
     - A u_peak_finder.granted_cross[5], B respin_adjacent_b5_clear, Y respin_adjacent_b5_kept_n
   * - spare_peak_4_nand1
     - adjacent-beta suppression
     - A u_peak_finder.granted_cross[4], B respin_adjacent_b4_clear, Y respin_adjacent_b4_kept_n
   * - spare_peak_4_nand2
     - adjacent-beta suppression
     - A u_peak_finder.granted_cross[2], B respin_adjacent_b2_clear, Y respin_adjacent_b2_kept_n
   * - spare_peak_4_nand3
     - adjacent-beta suppression
     - A u_peak_finder.granted_cross[1], B respin_adjacent_b1_clear, Y respin_adjacent_b1_kept_n
   * - spare_peak_4_nor0
     - adjacent-beta suppression
     - A u_peak_finder.granted_profile[0], B u_peak_finder.granted_profile[2], Y respin_adjacent_b1_clear
   * - spare_peak_4_nor1
     - adjacent-beta suppression
     - A u_peak_finder.granted_profile[1], B u_peak_finder.granted_profile[3], Y respin_adjacent_b2_clear
   * - spare_peak_4_nor2
     - adjacent-beta suppression
     - A u_peak_finder.granted_profile[3], B u_peak_finder.granted_profile[5], Y respin_adjacent_b4_clear
   * - spare_peak_4_nor3
     - adjacent-beta suppression
     - A respin_adjacent_b7_cross_n, B u_peak_finder.granted_profile[6], Y respin_adjacent_b7_kept
   * - spare_bank3_0_nor3
     - TOT cut
     - A u_vote_gen.hit_tot[5], B u_vote_gen.hit_tot[6], Y respin_tot_low_56
   * - spare_bank3_2_inv0
     - TOT cut
     - A u_vote_gen.hit_tot[7], Y respin_tot_low_7
   * - spare_bank3_2_mux0
     - TOT cut
     - A0 u_vote_gen._05475_, A1 respin_tot_test, S respin_tot_below_two, X respin_tot_vote
   * - spare_bank3_2_nand1
     - TOT cut
     - A _1555_, B _1569_, Y respin_tot_test_n
   * - spare_bank3_2_nand2
     - TOT cut
     - A respin_tot_low_56, B respin_tot_low_7, Y respin_tot_high_5to7
   * - spare_bank3_2_nand3
     - TOT cut
     - A respin_tot_low_12, B respin_tot_low_34, Y respin_tot_high_1to4
   * - spare_bank3_2_nor0
     - TOT cut
     - A u_vote_gen.hit_tot[1], B u_vote_gen.hit_tot[2], Y respin_tot_low_12
   * - spare_bank3_2_nor1
     - TOT cut
     - A u_vote_gen.hit_tot[3], B u_vote_gen.hit_tot[4], Y respin_tot_low_34
   * - spare_bank3_2_nor2
     - TOT cut
     - A respin_tot_test_n, B _1568_, Y respin_tot_test
   * - spare_bank3_2_nor3
     - TOT cut
     - A respin_tot_high_1to4, B respin_tot_high_5to7, Y respin_tot_below_two
