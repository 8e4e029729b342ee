Spare cells of the respin
=========================

The respin takes 22 spare gates for the adjacent-beta suppression, from groups peak_25,
peak_27 and peak_37, and 10 spare gates for the TOT cut, from groups vote_16 and vote_17.
The first table lists every spare group with the spares that each change uses in it, and
the second each used spare with the nets that its pins join in the respin. In the map the
macros are grey, the cells pale blue and the spare groups dark grey. The used spares are
larger dots, those of the adjacent-beta suppression red and those of the TOT cut green,
each joined to the cells whose inputs it now drives.

.. image:: respin_spare_map.png

.. list-table:: Spare groups
   :header-rows: 1

   * - group
     - x (um)
     - y (um)
     - adjacent-beta suppression
     - TOT cut
   * - bank0_0
     - 1312.8
     - 307.2
     -
     -
   * - bank0_1
     - 1157.9
     - 311.9
     -
     -
   * - bank0_2
     - 1293.3
     - 309.2
     -
     -
   * - bank0_3
     - 1526.9
     - 298.5
     -
     -
   * - bank1_0
     - 1328.8
     - 396.3
     -
     -
   * - bank1_1
     - 1172.6
     - 384.0
     -
     -
   * - bank1_2
     - 1323.6
     - 385.5
     -
     -
   * - bank1_3
     - 1533.2
     - 393.7
     -
     -
   * - bank10_0
     - 2458.2
     - 1450.0
     -
     -
   * - bank10_1
     - 2260.7
     - 1425.5
     -
     -
   * - bank10_2
     - 2497.3
     - 1459.3
     -
     -
   * - bank10_3
     - 2595.3
     - 1455.2
     -
     -
   * - bank11_0
     - 2357.7
     - 1502.4
     -
     -
   * - bank11_1
     - 2204.4
     - 1515.5
     -
     -
   * - bank11_2
     - 2370.6
     - 1501.1
     -
     -
   * - bank11_3
     - 2510.4
     - 1511.4
     -
     -
   * - bank2_0
     - 1329.3
     - 877.0
     -
     -
   * - bank2_1
     - 1174.8
     - 863.6
     -
     -
   * - bank2_2
     - 1311.8
     - 879.8
     -
     -
   * - bank2_3
     - 1523.4
     - 860.9
     -
     -
   * - bank3_0
     - 1369.9
     - 942.5
     -
     -
   * - bank3_1
     - 1202.9
     - 950.2
     -
     -
   * - bank3_2
     - 1356.3
     - 936.5
     -
     -
   * - bank3_3
     - 1553.8
     - 917.0
     -
     -
   * - bank4_0
     - 1355.7
     - 1437.8
     -
     -
   * - bank4_1
     - 1170.8
     - 1453.9
     -
     -
   * - bank4_2
     - 1334.1
     - 1436.3
     -
     -
   * - bank4_3
     - 1584.1
     - 1427.4
     -
     -
   * - bank5_0
     - 1337.2
     - 1517.5
     -
     -
   * - bank5_1
     - 1170.4
     - 1518.0
     -
     -
   * - bank5_2
     - 1322.9
     - 1512.2
     -
     -
   * - bank5_3
     - 1521.3
     - 1512.1
     -
     -
   * - bank6_0
     - 2399.0
     - 310.9
     -
     -
   * - bank6_1
     - 2204.3
     - 309.9
     -
     -
   * - bank6_2
     - 2422.3
     - 319.1
     -
     -
   * - bank6_3
     - 2579.2
     - 310.5
     -
     -
   * - bank7_0
     - 2416.6
     - 377.8
     -
     -
   * - bank7_1
     - 2210.9
     - 392.1
     -
     -
   * - bank7_2
     - 2441.5
     - 381.5
     -
     -
   * - bank7_3
     - 2602.0
     - 378.2
     -
     -
   * - bank8_0
     - 2447.9
     - 878.5
     -
     -
   * - bank8_1
     - 2268.8
     - 861.4
     -
     -
   * - bank8_2
     - 2493.5
     - 885.9
     -
     -
   * - bank8_3
     - 2601.1
     - 890.5
     -
     -
   * - bank9_0
     - 2443.4
     - 950.7
     -
     -
   * - bank9_1
     - 2265.4
     - 962.2
     -
     -
   * - bank9_2
     - 2471.2
     - 945.7
     -
     -
   * - bank9_3
     - 2594.8
     - 954.1
     -
     -
   * - peak_0
     - 1804.2
     - 51.2
     -
     -
   * - peak_1
     - 1838.2
     - 127.1
     -
     -
   * - peak_2
     - 1629.8
     - 349.8
     -
     -
   * - peak_3
     - 1820.4
     - 265.2
     -
     -
   * - peak_4
     - 1766.1
     - 351.3
     -
     -
   * - peak_5
     - 1820.3
     - 505.0
     -
     -
   * - peak_6
     - 1862.5
     - 506.8
     -
     -
   * - peak_7
     - 1618.3
     - 637.9
     -
     -
   * - peak_8
     - 1785.4
     - 634.3
     -
     -
   * - peak_9
     - 1846.1
     - 746.2
     -
     -
   * - peak_10
     - 1944.9
     - 54.8
     -
     -
   * - peak_11
     - 1918.8
     - 151.3
     -
     -
   * - peak_12
     - 1909.6
     - 309.5
     -
     -
   * - peak_13
     - 1997.1
     - 338.0
     -
     -
   * - peak_14
     - 2096.0
     - 351.5
     -
     -
   * - peak_15
     - 1909.4
     - 487.5
     -
     -
   * - peak_16
     - 1916.9
     - 610.3
     -
     -
   * - peak_17
     - 1916.0
     - 750.0
     -
     -
   * - peak_18
     - 2032.9
     - 616.1
     -
     -
   * - peak_19
     - 2203.7
     - 634.0
     -
     -
   * - peak_20
     - 2378.7
     - 631.7
     -
     -
   * - peak_21
     - 1693.7
     - 896.9
     -
     -
   * - peak_22
     - 1840.9
     - 885.8
     -
     -
   * - peak_23
     - 1822.4
     - 972.9
     -
     -
   * - peak_24
     - 1862.8
     - 1111.6
     -
     -
   * - peak_25
     - 1768.6
     - 1438.3
     - inv1, inv2, inv3, nand2, nand3, nor0, nor1, nor3
     -
   * - peak_26
     - 1684.1
     - 1511.3
     -
     -
   * - peak_27
     - 1849.5
     - 1514.5
     - inv0, inv1, inv2, inv3, nand0, nand1, nand2, nand3, nor0, nor1, nor2, nor3
     -
   * - peak_28
     - 1862.5
     - 1615.3
     -
     -
   * - peak_29
     - 1674.2
     - 1765.3
     -
     -
   * - peak_30
     - 1777.0
     - 1768.3
     -
     -
   * - peak_31
     - 1866.2
     - 1744.1
     -
     -
   * - peak_32
     - 2007.6
     - 897.1
     -
     -
   * - peak_33
     - 1944.1
     - 1098.3
     -
     -
   * - peak_34
     - 2100.0
     - 981.2
     -
     -
   * - peak_35
     - 2175.0
     - 969.7
     -
     -
   * - peak_36
     - 2318.9
     - 1164.0
     -
     -
   * - peak_37
     - 1929.1
     - 1509.8
     - inv0, nor0
     -
   * - peak_38
     - 2029.7
     - 1493.5
     -
     -
   * - peak_39
     - 2097.4
     - 1497.8
     -
     -
   * - peak_40
     - 1924.9
     - 1682.2
     -
     -
   * - peak_41
     - 2019.0
     - 1729.2
     -
     -
   * - peak_42
     - 2026.7
     - 1782.4
     -
     -
   * - vote_0
     - 513.5
     - 966.1
     -
     -
   * - vote_1
     - 506.8
     - 1045.5
     -
     -
   * - vote_2
     - 638.7
     - 928.0
     -
     -
   * - vote_3
     - 642.8
     - 1032.8
     -
     -
   * - vote_4
     - 750.4
     - 932.3
     -
     -
   * - vote_5
     - 844.2
     - 932.4
     -
     -
   * - vote_6
     - 757.8
     - 1036.1
     -
     -
   * - vote_7
     - 860.5
     - 1044.8
     -
     -
   * - vote_8
     - 502.2
     - 1131.9
     -
     -
   * - vote_9
     - 625.4
     - 1129.2
     -
     -
   * - vote_10
     - 748.9
     - 1128.2
     -
     -
   * - vote_11
     - 847.7
     - 1128.8
     -
     -
   * - vote_12
     - 583.8
     - 1215.8
     -
     -
   * - vote_13
     - 554.2
     - 1526.1
     -
     -
   * - vote_14
     - 770.3
     - 1217.6
     -
     -
   * - vote_15
     - 778.7
     - 1522.1
     -
     -
   * - vote_16
     - 994.9
     - 920.9
     -
     - inv0, mux0, nand1, nand2, nand3, nor0, nor1, nor2, nor3
   * - vote_17
     - 959.8
     - 1035.0
     -
     - nor0
   * - vote_18
     - 949.6
     - 1143.8
     -
     -
   * - vote_19
     - 1100.7
     - 1161.4
     -
     -
   * - vote_20
     - 1544.4
     - 982.2
     -
     -
   * - vote_21
     - 1886.9
     - 1128.8
     -
     -
   * - vote_22
     - 1559.0
     - 1189.0
     -
     -
   * - vote_23
     - 1839.4
     - 1190.1
     -
     -
   * - vote_24
     - 969.6
     - 1264.4
     -
     -
   * - vote_25
     - 971.2
     - 1385.0
     -
     -
   * - vote_26
     - 968.2
     - 1529.2
     -
     -
   * - vote_27
     - 972.2
     - 1659.7
     -
     -
   * - vote_28
     - 1042.5
     - 1293.8
     -
     -
   * - vote_29
     - 1039.8
     - 1609.0
     -
     -
   * - vote_30
     - 1575.4
     - 1224.5
     -
     -
   * - vote_31
     - 1867.6
     - 1235.5
     -
     -

.. list-table:: Used spares
   :header-rows: 1

   * - spare
     - change
     - pins and nets
   * - spare_peak_25_inv1
     - adjacent-beta suppression
     - A u_peak_finder.granted_cross[7], Y respin_adjacent_b7_cross_n
   * - spare_peak_25_inv2
     - adjacent-beta suppression
     - A respin_adjacent_b6_kept_n, Y respin_adjacent_b6_kept
   * - spare_peak_25_inv3
     - adjacent-beta suppression
     - A respin_adjacent_b2_kept_n, Y respin_adjacent_b2_kept
   * - spare_peak_25_nand2
     - adjacent-beta suppression
     - A u_peak_finder.granted_cross[6], B respin_adjacent_b6_clear, Y respin_adjacent_b6_kept_n
   * - spare_peak_25_nand3
     - adjacent-beta suppression
     - A u_peak_finder.granted_cross[2], B respin_adjacent_b2_clear, Y respin_adjacent_b2_kept_n
   * - spare_peak_25_nor0
     - adjacent-beta suppression
     - A u_peak_finder.granted_profile[1], B u_peak_finder.granted_profile[3], Y respin_adjacent_b2_clear
   * - spare_peak_25_nor1
     - adjacent-beta suppression
     - A u_peak_finder.granted_profile[5], B u_peak_finder.granted_profile[7], Y respin_adjacent_b6_clear
   * - spare_peak_25_nor3
     - adjacent-beta suppression
     - A respin_adjacent_b7_cross_n, B u_peak_finder.granted_profile[6], Y respin_adjacent_b7_kept
   * - spare_peak_27_inv0
     - adjacent-beta suppression
     - A respin_adjacent_b1_kept_n, Y respin_adjacent_b1_kept
   * - spare_peak_27_inv1
     - adjacent-beta suppression
     - A respin_adjacent_b4_kept_n, Y respin_adjacent_b4_kept
   * - spare_peak_27_inv2
     - adjacent-beta suppression
     - A respin_adjacent_b5_kept_n, Y respin_adjacent_b5_kept
   * - spare_peak_27_inv3
     - adjacent-beta suppression
     - A respin_adjacent_b3_kept_n, Y respin_adjacent_b3_kept
   * - spare_peak_27_nand0
     - adjacent-beta suppression
     - A u_peak_finder.granted_cross[5], B respin_adjacent_b5_clear, Y respin_adjacent_b5_kept_n
   * - spare_peak_27_nand1
     - adjacent-beta suppression
     - A u_peak_finder.granted_cross[1], B respin_adjacent_b1_clear, Y respin_adjacent_b1_kept_n
   * - spare_peak_27_nand2
     - adjacent-beta suppression
     - A u_peak_finder.granted_cross[4], B respin_adjacent_b4_clear, Y respin_adjacent_b4_kept_n
   * - spare_peak_27_nand3
     - adjacent-beta suppression
     - A u_peak_finder.granted_cross[3], B respin_adjacent_b3_clear, Y respin_adjacent_b3_kept_n
   * - spare_peak_27_nor0
     - adjacent-beta suppression
     - A u_peak_finder.granted_profile[0], B u_peak_finder.granted_profile[2], Y respin_adjacent_b1_clear
   * - spare_peak_27_nor1
     - adjacent-beta suppression
     - A respin_adjacent_b0_cross_n, B u_peak_finder.granted_profile[1], Y respin_adjacent_b0_kept
   * - spare_peak_27_nor2
     - adjacent-beta suppression
     - A u_peak_finder.granted_profile[2], B u_peak_finder.granted_profile[4], Y respin_adjacent_b3_clear
   * - spare_peak_27_nor3
     - adjacent-beta suppression
     - A u_peak_finder.granted_profile[3], B u_peak_finder.granted_profile[5], Y respin_adjacent_b4_clear
   * - spare_peak_37_inv0
     - adjacent-beta suppression
     - A u_peak_finder.granted_cross[0], Y respin_adjacent_b0_cross_n
   * - spare_peak_37_nor0
     - adjacent-beta suppression
     - A u_peak_finder.granted_profile[4], B u_peak_finder.granted_profile[6], Y respin_adjacent_b5_clear
   * - spare_vote_16_inv0
     - TOT cut
     - A u_vote_gen.hit_tot[7], Y respin_tot_low_7
   * - spare_vote_16_mux0
     - TOT cut
     - A0 u_vote_gen._05492_, A1 respin_tot_test, S respin_tot_below_two, X respin_tot_vote
   * - spare_vote_16_nand1
     - TOT cut
     - A _1552_, B _1569_, Y respin_tot_test_n
   * - spare_vote_16_nand2
     - TOT cut
     - A respin_tot_low_56, B respin_tot_low_7, Y respin_tot_high_5to7
   * - spare_vote_16_nand3
     - TOT cut
     - A respin_tot_low_12, B respin_tot_low_34, Y respin_tot_high_1to4
   * - spare_vote_16_nor0
     - TOT cut
     - A u_vote_gen.hit_tot[1], B u_vote_gen.hit_tot[2], Y respin_tot_low_12
   * - spare_vote_16_nor1
     - TOT cut
     - A u_vote_gen.hit_tot[3], B u_vote_gen.hit_tot[4], Y respin_tot_low_34
   * - spare_vote_16_nor2
     - TOT cut
     - A respin_tot_test_n, B _1568_, Y respin_tot_test
   * - spare_vote_16_nor3
     - TOT cut
     - A respin_tot_high_1to4, B respin_tot_high_5to7, Y respin_tot_below_two
   * - spare_vote_17_nor0
     - TOT cut
     - A u_vote_gen.hit_tot[5], B u_vote_gen.hit_tot[6], Y respin_tot_low_56
