Spare cells of the respin
=========================

The respin takes 22 spare gates for the adjacent-beta suppression, from groups peak_28,
peak_32, peak_33 and peak_38, and 8 spare gates for the TOT cut, from group bank2_2. The
first table lists every spare group with the spares that each change uses in it, and the
second each used spare with the nets that its pins join in the respin. In the map the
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
     - 1456.9
     - 309.2
     -
     -
   * - bank0_1
     - 1336.9
     - 305.3
     -
     -
   * - bank0_2
     - 1573.8
     - 301.7
     -
     -
   * - bank1_0
     - 1467.3
     - 402.2
     -
     -
   * - bank1_1
     - 1322.1
     - 399.4
     -
     -
   * - bank1_2
     - 1604.5
     - 404.5
     -
     -
   * - bank10_0
     - 2410.0
     - 1436.5
     -
     -
   * - bank10_1
     - 2295.6
     - 1429.4
     -
     -
   * - bank10_2
     - 2526.3
     - 1437.8
     -
     -
   * - bank11_0
     - 2331.8
     - 1527.7
     -
     -
   * - bank11_1
     - 2203.4
     - 1521.0
     -
     -
   * - bank11_2
     - 2463.6
     - 1529.2
     -
     -
   * - bank2_0
     - 1432.7
     - 863.2
     -
     -
   * - bank2_1
     - 1300.8
     - 857.8
     -
     -
   * - bank2_2
     - 1577.6
     - 864.2
     -
     - inv0, mux1, nand1, nand3, nor0, nor1, nor2, nor3
   * - bank3_0
     - 1561.2
     - 953.6
     -
     -
   * - bank3_1
     - 1431.0
     - 975.5
     -
     -
   * - bank3_2
     - 1690.0
     - 940.3
     -
     -
   * - bank4_0
     - 1410.2
     - 1437.1
     -
     -
   * - bank4_1
     - 1282.4
     - 1432.5
     -
     -
   * - bank4_2
     - 1525.0
     - 1426.8
     -
     -
   * - bank5_0
     - 1418.1
     - 1522.8
     -
     -
   * - bank5_1
     - 1298.9
     - 1521.6
     -
     -
   * - bank5_2
     - 1527.4
     - 1521.3
     -
     -
   * - bank6_0
     - 2335.8
     - 306.9
     -
     -
   * - bank6_1
     - 2203.3
     - 307.9
     -
     -
   * - bank6_2
     - 2467.0
     - 300.7
     -
     -
   * - bank7_0
     - 2367.1
     - 396.5
     -
     -
   * - bank7_1
     - 2246.0
     - 403.6
     -
     -
   * - bank7_2
     - 2492.5
     - 395.2
     -
     -
   * - bank8_0
     - 2438.5
     - 870.0
     -
     -
   * - bank8_1
     - 2293.4
     - 851.6
     -
     -
   * - bank8_2
     - 2575.0
     - 866.2
     -
     -
   * - bank9_0
     - 2454.6
     - 960.2
     -
     -
   * - bank9_1
     - 2311.9
     - 971.5
     -
     -
   * - bank9_2
     - 2585.7
     - 947.9
     -
     -
   * - peak_0
     - 1877.0
     - 103.5
     -
     -
   * - peak_1
     - 1868.7
     - 199.6
     -
     -
   * - peak_2
     - 1712.1
     - 328.3
     -
     -
   * - peak_3
     - 1858.7
     - 299.2
     -
     -
   * - peak_4
     - 1860.9
     - 388.1
     -
     -
   * - peak_5
     - 1740.0
     - 611.9
     -
     -
   * - peak_6
     - 1870.4
     - 490.0
     -
     -
   * - peak_7
     - 1869.1
     - 599.1
     -
     -
   * - peak_8
     - 1830.5
     - 804.1
     -
     -
   * - peak_9
     - 1868.5
     - 917.0
     -
     -
   * - peak_10
     - 1874.3
     - 1030.1
     -
     -
   * - peak_11
     - 1933.4
     - 169.0
     -
     -
   * - peak_12
     - 1941.0
     - 399.9
     -
     -
   * - peak_13
     - 1955.8
     - 596.8
     -
     -
   * - peak_14
     - 2048.0
     - 387.3
     -
     -
   * - peak_15
     - 2140.3
     - 398.5
     -
     -
   * - peak_16
     - 2382.9
     - 617.7
     -
     -
   * - peak_17
     - 2029.0
     - 849.3
     -
     -
   * - peak_18
     - 1953.0
     - 958.1
     -
     -
   * - peak_19
     - 2091.9
     - 926.0
     -
     -
   * - peak_20
     - 2204.9
     - 890.0
     -
     -
   * - peak_21
     - 2344.2
     - 852.2
     -
     -
   * - peak_22
     - 2368.7
     - 929.6
     -
     -
   * - peak_23
     - 1469.5
     - 1195.5
     -
     -
   * - peak_24
     - 1659.3
     - 1184.2
     -
     -
   * - peak_25
     - 1698.1
     - 1450.6
     -
     -
   * - peak_26
     - 1855.3
     - 1163.8
     -
     -
   * - peak_27
     - 1856.6
     - 1373.7
     -
     -
   * - peak_28
     - 1858.3
     - 1452.4
     - inv0, inv3, nor1, nor2
     -
   * - peak_29
     - 1688.2
     - 1546.4
     -
     -
   * - peak_30
     - 1640.2
     - 1766.7
     -
     -
   * - peak_31
     - 1760.8
     - 1767.3
     -
     -
   * - peak_32
     - 1856.4
     - 1550.7
     - inv0, inv1, inv2, inv3, nand0, nand1, nand2, nand3, nor0, nor1, nor2, nor3
     -
   * - peak_33
     - 1853.1
     - 1661.0
     - inv0, nand2, nor0
     -
   * - peak_34
     - 1853.2
     - 1762.1
     -
     -
   * - peak_35
     - 1973.7
     - 1165.8
     -
     -
   * - peak_36
     - 1947.7
     - 1261.3
     -
     -
   * - peak_37
     - 2005.9
     - 1457.5
     -
     -
   * - peak_38
     - 1952.0
     - 1525.1
     - inv0, nand2, nor0
     -
   * - peak_39
     - 1951.3
     - 1702.4
     -
     -
   * - peak_40
     - 1983.8
     - 1778.5
     -
     -
   * - peak_41
     - 2161.3
     - 1186.7
     -
     -
   * - peak_42
     - 2389.8
     - 1190.6
     -
     -
   * - peak_43
     - 2584.1
     - 1182.9
     -
     -
   * - peak_44
     - 2081.9
     - 1546.8
     -
     -
   * - peak_45
     - 2119.4
     - 1549.9
     -
     -
   * - peak_46
     - 2332.7
     - 1232.4
     -
     -
   * - vote_0
     - 953.8
     - 462.2
     -
     -
   * - vote_1
     - 895.2
     - 632.2
     -
     -
   * - vote_2
     - 790.0
     - 705.6
     -
     -
   * - vote_3
     - 919.3
     - 706.6
     -
     -
   * - vote_4
     - 791.8
     - 784.7
     -
     -
   * - vote_5
     - 798.4
     - 882.8
     -
     -
   * - vote_6
     - 921.0
     - 797.8
     -
     -
   * - vote_7
     - 922.9
     - 896.1
     -
     -
   * - vote_8
     - 733.9
     - 1002.8
     -
     -
   * - vote_9
     - 819.4
     - 1000.0
     -
     -
   * - vote_10
     - 928.1
     - 962.7
     -
     -
   * - vote_11
     - 921.5
     - 1032.5
     -
     -
   * - vote_12
     - 777.6
     - 1111.6
     -
     -
   * - vote_13
     - 910.1
     - 1112.7
     -
     -
   * - vote_14
     - 866.9
     - 1188.8
     -
     -
   * - vote_15
     - 946.5
     - 1298.9
     -
     -
   * - vote_16
     - 1014.6
     - 451.4
     -
     -
   * - vote_17
     - 1017.1
     - 586.3
     -
     -
   * - vote_18
     - 1018.9
     - 718.3
     -
     -
   * - vote_19
     - 1020.9
     - 863.1
     -
     -
   * - vote_20
     - 1009.1
     - 968.9
     -
     -
   * - vote_21
     - 1019.0
     - 1097.4
     -
     -
   * - vote_22
     - 1020.4
     - 1219.2
     -
     -
   * - vote_23
     - 1022.2
     - 1352.3
     -
     -
   * - vote_24
     - 1104.0
     - 663.1
     -
     -
   * - vote_25
     - 1181.9
     - 893.8
     -
     -
   * - vote_26
     - 1177.0
     - 924.0
     -
     -
   * - vote_27
     - 1066.2
     - 1078.9
     -
     -
   * - vote_28
     - 1305.8
     - 883.9
     -
     -
   * - vote_29
     - 1488.2
     - 884.6
     -
     -
   * - vote_30
     - 1317.5
     - 944.8
     -
     -
   * - vote_31
     - 1484.7
     - 966.9
     -
     -

.. list-table:: Used spares
   :header-rows: 1

   * - spare
     - change
     - pins and nets
   * - spare_peak_28_inv0
     - adjacent-beta suppression
     - A u_peak_finder.granted_cross[7], Y respin_adjacent_b7_cross_n
   * - spare_peak_28_inv3
     - adjacent-beta suppression
     - A u_peak_finder.granted_cross[0], Y respin_adjacent_b0_cross_n
   * - spare_peak_28_nor1
     - adjacent-beta suppression
     - A u_peak_finder.granted_profile[2], B u_peak_finder.granted_profile[4], Y respin_adjacent_b3_clear
   * - spare_peak_28_nor2
     - adjacent-beta suppression
     - A u_peak_finder.granted_profile[3], B u_peak_finder.granted_profile[5], Y respin_adjacent_b4_clear
   * - spare_peak_32_inv0
     - adjacent-beta suppression
     - A respin_adjacent_b4_kept_n, Y respin_adjacent_b4_kept
   * - spare_peak_32_inv1
     - adjacent-beta suppression
     - A respin_adjacent_b3_kept_n, Y respin_adjacent_b3_kept
   * - spare_peak_32_inv2
     - adjacent-beta suppression
     - A respin_adjacent_b2_kept_n, Y respin_adjacent_b2_kept
   * - spare_peak_32_inv3
     - adjacent-beta suppression
     - A respin_adjacent_b1_kept_n, Y respin_adjacent_b1_kept
   * - spare_peak_32_nand0
     - adjacent-beta suppression
     - A u_peak_finder.granted_cross[4], B respin_adjacent_b4_clear, Y respin_adjacent_b4_kept_n
   * - spare_peak_32_nand1
     - adjacent-beta suppression
     - A u_peak_finder.granted_cross[3], B respin_adjacent_b3_clear, Y respin_adjacent_b3_kept_n
   * - spare_peak_32_nand2
     - adjacent-beta suppression
     - A u_peak_finder.granted_cross[2], B respin_adjacent_b2_clear, Y respin_adjacent_b2_kept_n
   * - spare_peak_32_nand3
     - adjacent-beta suppression
     - A u_peak_finder.granted_cross[1], B respin_adjacent_b1_clear, Y respin_adjacent_b1_kept_n
   * - spare_peak_32_nor0
     - adjacent-beta suppression
     - A respin_adjacent_b7_cross_n, B u_peak_finder.granted_profile[6], Y respin_adjacent_b7_kept
   * - spare_peak_32_nor1
     - adjacent-beta suppression
     - A u_peak_finder.granted_profile[0], B u_peak_finder.granted_profile[2], Y respin_adjacent_b1_clear
   * - spare_peak_32_nor2
     - adjacent-beta suppression
     - A u_peak_finder.granted_profile[1], B u_peak_finder.granted_profile[3], Y respin_adjacent_b2_clear
   * - spare_peak_32_nor3
     - adjacent-beta suppression
     - A respin_adjacent_b0_cross_n, B u_peak_finder.granted_profile[1], Y respin_adjacent_b0_kept
   * - spare_peak_33_inv0
     - adjacent-beta suppression
     - A respin_adjacent_b6_kept_n, Y respin_adjacent_b6_kept
   * - spare_peak_33_nand2
     - adjacent-beta suppression
     - A u_peak_finder.granted_cross[6], B respin_adjacent_b6_clear, Y respin_adjacent_b6_kept_n
   * - spare_peak_33_nor0
     - adjacent-beta suppression
     - A u_peak_finder.granted_profile[5], B u_peak_finder.granted_profile[7], Y respin_adjacent_b6_clear
   * - spare_peak_38_inv0
     - adjacent-beta suppression
     - A respin_adjacent_b5_kept_n, Y respin_adjacent_b5_kept
   * - spare_peak_38_nand2
     - adjacent-beta suppression
     - A u_peak_finder.granted_cross[5], B respin_adjacent_b5_clear, Y respin_adjacent_b5_kept_n
   * - spare_peak_38_nor0
     - adjacent-beta suppression
     - A u_peak_finder.granted_profile[4], B u_peak_finder.granted_profile[6], Y respin_adjacent_b5_clear
   * - spare_bank2_2_inv0
     - TOT cut
     - A u_vote_gen.hit_tot[7], Y respin_tot_low_7
   * - spare_bank2_2_mux1
     - TOT cut
     - A0 u_vote_gen._06238_, S respin_tot_below_two, X respin_tot_vote
   * - spare_bank2_2_nand1
     - TOT cut
     - A respin_tot_low_56, B respin_tot_low_7, Y respin_tot_high_5to7
   * - spare_bank2_2_nand3
     - TOT cut
     - A respin_tot_low_12, B respin_tot_low_34, Y respin_tot_high_1to4
   * - spare_bank2_2_nor0
     - TOT cut
     - A respin_tot_high_1to4, B respin_tot_high_5to7, Y respin_tot_below_two
   * - spare_bank2_2_nor1
     - TOT cut
     - A u_vote_gen.hit_tot[1], B u_vote_gen.hit_tot[2], Y respin_tot_low_12
   * - spare_bank2_2_nor2
     - TOT cut
     - A u_vote_gen.hit_tot[3], B u_vote_gen.hit_tot[4], Y respin_tot_low_34
   * - spare_bank2_2_nor3
     - TOT cut
     - A u_vote_gen.hit_tot[5], B u_vote_gen.hit_tot[6], Y respin_tot_low_56
