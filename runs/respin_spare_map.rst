Spare cells of the respin
=========================

The respin takes 22 spare gates for the adjacent-beta suppression, from groups peak_13,
peak_7 and peak_8, and 8 spare gates for the TOT cut, from group peak_1. The first table
lists every spare group with the spares that each change uses in it, and the second each
used spare with the nets that its pins join in the respin. In the map the macros are grey,
the cells pale blue and the spare groups dark grey. The used spares are larger dots, those
of the adjacent-beta suppression red and those of the TOT cut green, each joined to the
cells whose inputs it now drives.

.. image:: respin_spare_map.png

.. list-table:: Spare groups
   :header-rows: 1

   * - group
     - x (um)
     - y (um)
     - adjacent-beta suppression
     - TOT cut
   * - bank0_0
     - 1422.8
     - 308.9
     -
     -
   * - bank0_1
     - 1288.2
     - 300.7
     -
     -
   * - bank0_2
     - 1553.3
     - 310.5
     -
     -
   * - bank1_0
     - 1410.6
     - 396.5
     -
     -
   * - bank1_1
     - 1276.2
     - 394.8
     -
     -
   * - bank1_2
     - 1551.2
     - 405.2
     -
     -
   * - bank10_0
     - 2325.6
     - 1428.8
     -
     -
   * - bank10_1
     - 2186.4
     - 1427.3
     -
     -
   * - bank10_2
     - 2470.2
     - 1428.6
     -
     -
   * - bank11_0
     - 2314.9
     - 1529.7
     -
     -
   * - bank11_1
     - 2192.1
     - 1528.7
     -
     -
   * - bank11_2
     - 2442.2
     - 1527.4
     -
     -
   * - bank2_0
     - 1457.5
     - 867.7
     -
     -
   * - bank2_1
     - 1315.8
     - 882.5
     -
     -
   * - bank2_2
     - 1602.6
     - 876.5
     -
     -
   * - bank3_0
     - 1411.5
     - 970.4
     -
     -
   * - bank3_1
     - 1272.3
     - 963.2
     -
     -
   * - bank3_2
     - 1573.9
     - 962.7
     -
     -
   * - bank4_0
     - 1459.0
     - 1436.2
     -
     -
   * - bank4_1
     - 1326.0
     - 1430.9
     -
     -
   * - bank4_2
     - 1591.6
     - 1441.7
     -
     -
   * - bank5_0
     - 1486.2
     - 1526.5
     -
     -
   * - bank5_1
     - 1351.4
     - 1527.2
     -
     -
   * - bank5_2
     - 1622.0
     - 1529.8
     -
     -
   * - bank6_0
     - 2328.4
     - 303.8
     -
     -
   * - bank6_1
     - 2188.9
     - 308.2
     -
     -
   * - bank6_2
     - 2455.8
     - 301.2
     -
     -
   * - bank7_0
     - 2385.2
     - 394.4
     -
     -
   * - bank7_1
     - 2262.6
     - 397.1
     -
     -
   * - bank7_2
     - 2509.1
     - 391.6
     -
     -
   * - bank8_0
     - 2451.3
     - 867.3
     -
     -
   * - bank8_1
     - 2302.2
     - 858.8
     -
     -
   * - bank8_2
     - 2598.5
     - 892.7
     -
     -
   * - bank9_0
     - 2374.7
     - 948.2
     -
     -
   * - bank9_1
     - 2248.3
     - 973.5
     -
     -
   * - bank9_2
     - 2512.3
     - 972.9
     -
     -
   * - peak_0
     - 1660.6
     - 368.1
     -
     -
   * - peak_1
     - 1520.9
     - 643.8
     -
     - inv0, mux1, nand2, nand3, nor0, nor1, nor2, nor3
   * - peak_2
     - 1729.8
     - 54.8
     -
     -
   * - peak_3
     - 1727.6
     - 286.2
     -
     -
   * - peak_4
     - 1737.1
     - 600.9
     -
     -
   * - peak_5
     - 1853.3
     - 75.5
     -
     -
   * - peak_6
     - 1847.4
     - 224.7
     -
     -
   * - peak_7
     - 1851.1
     - 340.9
     - inv0, inv1, inv2, inv3, nand0, nand1, nand2, nand3, nor0, nor1, nor2, nor3
     -
   * - peak_8
     - 1850.4
     - 439.7
     - inv3, nor0
     -
   * - peak_9
     - 1850.5
     - 657.1
     -
     -
   * - peak_10
     - 1959.0
     - 50.2
     -
     -
   * - peak_11
     - 1949.2
     - 145.5
     -
     -
   * - peak_12
     - 1943.4
     - 303.6
     -
     -
   * - peak_13
     - 1942.7
     - 396.3
     - inv0, inv1, inv2, nand2, nand3, nor0, nor1, nor2
     -
   * - peak_14
     - 1963.7
     - 597.7
     -
     -
   * - peak_15
     - 2066.9
     - 282.8
     -
     -
   * - peak_16
     - 2393.6
     - 600.0
     -
     -
   * - peak_17
     - 2143.5
     - 640.5
     -
     -
   * - peak_18
     - 2406.8
     - 642.7
     -
     -
   * - peak_19
     - 2606.4
     - 647.4
     -
     -
   * - peak_20
     - 1711.9
     - 909.9
     -
     -
   * - peak_21
     - 1862.5
     - 873.4
     -
     -
   * - peak_22
     - 1819.4
     - 1073.8
     -
     -
   * - peak_23
     - 1871.8
     - 1022.0
     -
     -
   * - peak_24
     - 1877.2
     - 1145.9
     -
     -
   * - peak_25
     - 1773.5
     - 1230.7
     -
     -
   * - peak_26
     - 1878.0
     - 1298.8
     -
     -
   * - peak_27
     - 1813.0
     - 1439.4
     -
     -
   * - peak_28
     - 1820.6
     - 1547.3
     -
     -
   * - peak_29
     - 1879.7
     - 1577.2
     -
     -
   * - peak_30
     - 1944.3
     - 930.3
     -
     -
   * - peak_31
     - 1944.4
     - 1115.2
     -
     -
   * - peak_32
     - 2071.5
     - 959.2
     -
     -
   * - peak_33
     - 2306.4
     - 926.2
     -
     -
   * - peak_34
     - 2489.4
     - 913.2
     -
     -
   * - peak_35
     - 2015.5
     - 1193.6
     -
     -
   * - peak_36
     - 2227.0
     - 1200.5
     -
     -
   * - peak_37
     - 1918.2
     - 1422.8
     -
     -
   * - peak_38
     - 1951.5
     - 1437.1
     -
     -
   * - peak_39
     - 2075.3
     - 1455.2
     -
     -
   * - vote_0
     - 741.1
     - 688.4
     -
     -
   * - vote_1
     - 899.3
     - 614.1
     -
     -
   * - vote_2
     - 875.4
     - 703.8
     -
     -
   * - vote_3
     - 687.6
     - 818.0
     -
     -
   * - vote_4
     - 773.0
     - 817.5
     -
     -
   * - vote_5
     - 884.6
     - 791.6
     -
     -
   * - vote_6
     - 890.3
     - 865.9
     -
     -
   * - vote_7
     - 717.8
     - 976.3
     -
     -
   * - vote_8
     - 803.2
     - 979.4
     -
     -
   * - vote_9
     - 904.1
     - 928.0
     -
     -
   * - vote_10
     - 892.9
     - 1006.5
     -
     -
   * - vote_11
     - 731.9
     - 1110.7
     -
     -
   * - vote_12
     - 878.3
     - 1116.0
     -
     -
   * - vote_13
     - 814.6
     - 1178.1
     -
     -
   * - vote_14
     - 935.2
     - 1266.7
     -
     -
   * - vote_15
     - 997.0
     - 533.6
     -
     -
   * - vote_16
     - 994.4
     - 674.2
     -
     -
   * - vote_17
     - 992.8
     - 821.8
     -
     -
   * - vote_18
     - 989.4
     - 958.1
     -
     -
   * - vote_19
     - 997.0
     - 1095.8
     -
     -
   * - vote_20
     - 992.3
     - 1236.5
     -
     -
   * - vote_21
     - 992.6
     - 1373.7
     -
     -
   * - vote_22
     - 1085.7
     - 628.7
     -
     -
   * - vote_23
     - 1136.4
     - 891.8
     -
     -
   * - vote_24
     - 1144.8
     - 941.0
     -
     -
   * - vote_25
     - 1061.5
     - 1229.7
     -
     -
   * - vote_26
     - 1272.8
     - 852.1
     -
     -
   * - vote_27
     - 1442.9
     - 854.7
     -
     -
   * - vote_28
     - 1268.3
     - 983.0
     -
     -
   * - vote_29
     - 1436.0
     - 1175.7
     -
     -

.. list-table:: Used spares
   :header-rows: 1

   * - spare
     - change
     - pins and nets
   * - spare_peak_13_inv0
     - adjacent-beta suppression
     - A respin_adjacent_b2_kept_n, Y respin_adjacent_b2_kept
   * - spare_peak_13_inv1
     - adjacent-beta suppression
     - A respin_adjacent_b3_kept_n, Y respin_adjacent_b3_kept
   * - spare_peak_13_inv2
     - adjacent-beta suppression
     - A u_peak_finder.granted_cross[0], Y respin_adjacent_b0_cross_n
   * - spare_peak_13_nand2
     - adjacent-beta suppression
     - A u_peak_finder.granted_cross[2], B respin_adjacent_b2_clear, Y respin_adjacent_b2_kept_n
   * - spare_peak_13_nand3
     - adjacent-beta suppression
     - A u_peak_finder.granted_cross[3], B respin_adjacent_b3_clear, Y respin_adjacent_b3_kept_n
   * - spare_peak_13_nor0
     - adjacent-beta suppression
     - A respin_adjacent_b0_cross_n, B u_peak_finder.granted_profile[1], Y respin_adjacent_b0_kept
   * - spare_peak_13_nor1
     - adjacent-beta suppression
     - A u_peak_finder.granted_profile[1], B u_peak_finder.granted_profile[3], Y respin_adjacent_b2_clear
   * - spare_peak_13_nor2
     - adjacent-beta suppression
     - A u_peak_finder.granted_profile[2], B u_peak_finder.granted_profile[4], Y respin_adjacent_b3_clear
   * - spare_peak_7_inv0
     - adjacent-beta suppression
     - A respin_adjacent_b6_kept_n, Y respin_adjacent_b6_kept
   * - spare_peak_7_inv1
     - adjacent-beta suppression
     - A respin_adjacent_b5_kept_n, Y respin_adjacent_b5_kept
   * - spare_peak_7_inv2
     - adjacent-beta suppression
     - A respin_adjacent_b4_kept_n, Y respin_adjacent_b4_kept
   * - spare_peak_7_inv3
     - adjacent-beta suppression
     - A respin_adjacent_b1_kept_n, Y respin_adjacent_b1_kept
   * - spare_peak_7_nand0
     - adjacent-beta suppression
     - A u_peak_finder.granted_cross[6], B respin_adjacent_b6_clear, Y respin_adjacent_b6_kept_n
   * - spare_peak_7_nand1
     - adjacent-beta suppression
     - A u_peak_finder.granted_cross[5], B respin_adjacent_b5_clear, Y respin_adjacent_b5_kept_n
   * - spare_peak_7_nand2
     - adjacent-beta suppression
     - A u_peak_finder.granted_cross[4], B respin_adjacent_b4_clear, Y respin_adjacent_b4_kept_n
   * - spare_peak_7_nand3
     - adjacent-beta suppression
     - A u_peak_finder.granted_cross[1], B respin_adjacent_b1_clear, Y respin_adjacent_b1_kept_n
   * - spare_peak_7_nor0
     - adjacent-beta suppression
     - A u_peak_finder.granted_profile[0], B u_peak_finder.granted_profile[2], Y respin_adjacent_b1_clear
   * - spare_peak_7_nor1
     - adjacent-beta suppression
     - A u_peak_finder.granted_profile[3], B u_peak_finder.granted_profile[5], Y respin_adjacent_b4_clear
   * - spare_peak_7_nor2
     - adjacent-beta suppression
     - A u_peak_finder.granted_profile[4], B u_peak_finder.granted_profile[6], Y respin_adjacent_b5_clear
   * - spare_peak_7_nor3
     - adjacent-beta suppression
     - A respin_adjacent_b7_cross_n, B u_peak_finder.granted_profile[6], Y respin_adjacent_b7_kept
   * - spare_peak_8_inv3
     - adjacent-beta suppression
     - A u_peak_finder.granted_cross[7], Y respin_adjacent_b7_cross_n
   * - spare_peak_8_nor0
     - adjacent-beta suppression
     - A u_peak_finder.granted_profile[5], B u_peak_finder.granted_profile[7], Y respin_adjacent_b6_clear
   * - spare_peak_1_inv0
     - TOT cut
     - A u_vote_gen.hit_tot[7], Y respin_tot_low_7
   * - spare_peak_1_mux1
     - TOT cut
     - A0 u_vote_gen._05623_, S respin_tot_below_two, X respin_tot_vote
   * - spare_peak_1_nand2
     - TOT cut
     - A respin_tot_low_56, B respin_tot_low_7, Y respin_tot_high_5to7
   * - spare_peak_1_nand3
     - TOT cut
     - A respin_tot_low_12, B respin_tot_low_34, Y respin_tot_high_1to4
   * - spare_peak_1_nor0
     - TOT cut
     - A respin_tot_high_1to4, B respin_tot_high_5to7, Y respin_tot_below_two
   * - spare_peak_1_nor1
     - TOT cut
     - A u_vote_gen.hit_tot[1], B u_vote_gen.hit_tot[2], Y respin_tot_low_12
   * - spare_peak_1_nor2
     - TOT cut
     - A u_vote_gen.hit_tot[3], B u_vote_gen.hit_tot[4], Y respin_tot_low_34
   * - spare_peak_1_nor3
     - TOT cut
     - A u_vote_gen.hit_tot[5], B u_vote_gen.hit_tot[6], Y respin_tot_low_56
