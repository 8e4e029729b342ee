Spare cells of the respin
=========================

The respin takes 22 spare gates for the adjacent-beta suppression, from groups peak_0,
peak_1 and peak_3, and 10 spare gates for the TOT cut, from groups bank1_0 and vote_30.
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
     - 1544.0
     - 308.2
     -
     -
   * - bank0_1
     - 1335.3
     - 316.3
     -
     -
   * - bank0_2
     - 1563.2
     - 308.1
     -
     -
   * - bank0_3
     - 1737.1
     - 305.8
     -
     -
   * - bank1_0
     - 1523.0
     - 391.1
     -
     - nor0
   * - bank1_1
     - 1322.8
     - 392.9
     -
     -
   * - bank1_2
     - 1549.4
     - 380.9
     -
     -
   * - bank1_3
     - 1697.5
     - 386.6
     -
     -
   * - bank10_0
     - 2494.0
     - 1459.2
     -
     -
   * - bank10_1
     - 2305.8
     - 1431.6
     -
     -
   * - bank10_2
     - 2510.9
     - 1472.5
     -
     -
   * - bank10_3
     - 2612.8
     - 1465.2
     -
     -
   * - bank11_0
     - 2410.0
     - 1515.2
     -
     -
   * - bank11_1
     - 2200.6
     - 1533.6
     -
     -
   * - bank11_2
     - 2428.0
     - 1493.0
     -
     -
   * - bank11_3
     - 2578.6
     - 1520.1
     -
     -
   * - bank2_0
     - 1516.9
     - 870.5
     -
     -
   * - bank2_1
     - 1293.9
     - 863.6
     -
     -
   * - bank2_2
     - 1543.2
     - 872.3
     -
     -
   * - bank2_3
     - 1711.0
     - 873.9
     -
     -
   * - bank3_0
     - 1504.1
     - 967.8
     -
     -
   * - bank3_1
     - 1288.9
     - 964.3
     -
     -
   * - bank3_2
     - 1517.6
     - 958.4
     -
     -
   * - bank3_3
     - 1697.4
     - 963.5
     -
     -
   * - bank4_0
     - 1508.5
     - 1442.6
     -
     -
   * - bank4_1
     - 1308.9
     - 1437.3
     -
     -
   * - bank4_2
     - 1510.8
     - 1442.7
     -
     -
   * - bank4_3
     - 1693.3
     - 1438.5
     -
     -
   * - bank5_0
     - 1539.6
     - 1514.9
     -
     -
   * - bank5_1
     - 1332.9
     - 1484.1
     -
     -
   * - bank5_2
     - 1544.5
     - 1520.0
     -
     -
   * - bank5_3
     - 1716.6
     - 1522.8
     -
     -
   * - bank6_0
     - 2393.3
     - 308.1
     -
     -
   * - bank6_1
     - 2174.4
     - 300.8
     -
     -
   * - bank6_2
     - 2415.2
     - 316.8
     -
     -
   * - bank6_3
     - 2592.4
     - 300.7
     -
     -
   * - bank7_0
     - 2401.9
     - 384.2
     -
     -
   * - bank7_1
     - 2205.1
     - 398.8
     -
     -
   * - bank7_2
     - 2410.1
     - 373.5
     -
     -
   * - bank7_3
     - 2600.5
     - 380.7
     -
     -
   * - bank8_0
     - 2424.7
     - 878.5
     -
     -
   * - bank8_1
     - 2236.9
     - 854.7
     -
     -
   * - bank8_2
     - 2465.3
     - 884.9
     -
     -
   * - bank8_3
     - 2596.1
     - 879.2
     -
     -
   * - bank9_0
     - 2395.5
     - 968.1
     -
     -
   * - bank9_1
     - 2190.5
     - 969.7
     -
     -
   * - bank9_2
     - 2416.7
     - 956.8
     -
     -
   * - bank9_3
     - 2584.6
     - 960.2
     -
     -
   * - peak_0
     - 1047.2
     - 1142.1
     - inv0, inv1, inv2, nand3, nor0, nor1, nor2
     -
   * - peak_1
     - 1039.0
     - 1234.8
     - inv0, inv1, inv2, inv3, nand0, nand1, nand2, nand3, nor0, nor1, nor2, nor3
     -
   * - peak_2
     - 960.3
     - 1383.2
     -
     -
   * - peak_3
     - 1022.7
     - 1385.0
     - inv3, nand2, nor0
     -
   * - peak_4
     - 1126.4
     - 1432.9
     -
     -
   * - peak_5
     - 1769.8
     - 662.2
     -
     -
   * - peak_6
     - 1845.8
     - 780.4
     -
     -
   * - peak_7
     - 1510.0
     - 1164.3
     -
     -
   * - peak_8
     - 1805.1
     - 1174.7
     -
     -
   * - peak_9
     - 1831.0
     - 1325.9
     -
     -
   * - peak_10
     - 796.1
     - 1502.6
     -
     -
   * - peak_11
     - 854.8
     - 1549.7
     -
     -
   * - peak_12
     - 990.7
     - 1528.5
     -
     -
   * - peak_13
     - 992.6
     - 1633.0
     -
     -
   * - peak_14
     - 1001.7
     - 1732.1
     -
     -
   * - peak_15
     - 1135.7
     - 1497.1
     -
     -
   * - peak_16
     - 1066.0
     - 1615.1
     -
     -
   * - peak_17
     - 1131.5
     - 1773.9
     -
     -
   * - peak_18
     - 1238.2
     - 1729.0
     -
     -
   * - peak_19
     - 1464.0
     - 1730.3
     -
     -
   * - peak_20
     - 1843.4
     - 1671.0
     -
     -
   * - peak_21
     - 1950.7
     - 584.5
     -
     -
   * - peak_22
     - 1915.2
     - 674.6
     -
     -
   * - peak_23
     - 2049.0
     - 412.6
     -
     -
   * - peak_24
     - 2117.0
     - 412.4
     -
     -
   * - peak_25
     - 2302.5
     - 632.8
     -
     -
   * - peak_26
     - 1926.2
     - 840.6
     -
     -
   * - peak_27
     - 1933.7
     - 945.2
     -
     -
   * - peak_28
     - 1947.1
     - 1181.9
     -
     -
   * - peak_29
     - 2121.9
     - 951.3
     -
     -
   * - peak_30
     - 2252.0
     - 1164.0
     -
     -
   * - peak_31
     - 2527.3
     - 928.5
     -
     -
   * - peak_32
     - 1889.7
     - 1267.9
     -
     -
   * - peak_33
     - 1891.1
     - 1378.1
     -
     -
   * - peak_34
     - 1937.2
     - 1331.6
     -
     -
   * - peak_35
     - 2047.9
     - 1415.6
     -
     -
   * - peak_36
     - 2218.6
     - 1418.9
     -
     -
   * - peak_37
     - 1913.2
     - 1525.6
     -
     -
   * - peak_38
     - 1908.9
     - 1650.1
     -
     -
   * - peak_39
     - 1909.0
     - 1755.5
     -
     -
   * - peak_40
     - 1950.4
     - 1680.9
     -
     -
   * - peak_41
     - 2164.6
     - 1484.1
     -
     -
   * - peak_42
     - 2085.6
     - 1731.7
     -
     -
   * - vote_0
     - 651.9
     - 301.5
     -
     -
   * - vote_1
     - 859.2
     - 285.7
     -
     -
   * - vote_2
     - 969.4
     - 93.6
     -
     -
   * - vote_3
     - 978.0
     - 252.2
     -
     -
   * - vote_4
     - 670.7
     - 617.7
     -
     -
   * - vote_5
     - 935.3
     - 539.0
     -
     -
   * - vote_6
     - 979.7
     - 429.2
     -
     -
   * - vote_7
     - 976.9
     - 589.1
     -
     -
   * - vote_8
     - 588.3
     - 688.2
     -
     -
   * - vote_9
     - 713.9
     - 693.1
     -
     -
   * - vote_10
     - 840.9
     - 689.7
     -
     -
   * - vote_11
     - 962.0
     - 687.2
     -
     -
   * - vote_12
     - 675.1
     - 756.1
     -
     -
   * - vote_13
     - 902.7
     - 758.9
     -
     -
   * - vote_14
     - 830.4
     - 800.1
     -
     -
   * - vote_15
     - 892.0
     - 925.2
     -
     -
   * - vote_16
     - 1068.3
     - 63.5
     -
     -
   * - vote_17
     - 1190.8
     - 61.2
     -
     -
   * - vote_18
     - 1030.6
     - 213.4
     -
     -
   * - vote_19
     - 1147.1
     - 284.4
     -
     -
   * - vote_20
     - 1310.8
     - 96.4
     -
     -
   * - vote_21
     - 1455.9
     - 98.0
     -
     -
   * - vote_22
     - 1872.6
     - 231.0
     -
     -
   * - vote_23
     - 1931.5
     - 222.4
     -
     -
   * - vote_24
     - 1069.3
     - 379.7
     -
     -
   * - vote_25
     - 1043.6
     - 536.5
     -
     -
   * - vote_26
     - 1074.0
     - 638.2
     -
     -
   * - vote_27
     - 1042.5
     - 751.3
     -
     -
   * - vote_28
     - 1435.7
     - 330.6
     -
     -
   * - vote_29
     - 1903.5
     - 368.9
     -
     -
   * - vote_30
     - 1505.7
     - 610.0
     -
     - inv0, mux1, nand1, nand2, nand3, nor0, nor1, nor2, nor3
   * - vote_31
     - 1899.5
     - 443.8
     -
     -
   * - vote_32
     - 1936.8
     - 547.7
     -
     -

.. list-table:: Used spares
   :header-rows: 1

   * - spare
     - change
     - pins and nets
   * - spare_peak_0_inv0
     - adjacent-beta suppression
     - A respin_adjacent_b6_kept_n, Y respin_adjacent_b6_kept
   * - spare_peak_0_inv1
     - adjacent-beta suppression
     - A u_peak_finder.granted_cross[0], Y respin_adjacent_b0_cross_n
   * - spare_peak_0_inv2
     - adjacent-beta suppression
     - A u_peak_finder.granted_cross[7], Y respin_adjacent_b7_cross_n
   * - spare_peak_0_nand3
     - adjacent-beta suppression
     - A u_peak_finder.granted_cross[6], B respin_adjacent_b6_clear, Y respin_adjacent_b6_kept_n
   * - spare_peak_0_nor0
     - adjacent-beta suppression
     - A u_peak_finder.granted_profile[3], B u_peak_finder.granted_profile[5], Y respin_adjacent_b4_clear
   * - spare_peak_0_nor1
     - adjacent-beta suppression
     - A u_peak_finder.granted_profile[4], B u_peak_finder.granted_profile[6], Y respin_adjacent_b5_clear
   * - spare_peak_0_nor2
     - adjacent-beta suppression
     - A u_peak_finder.granted_profile[5], B u_peak_finder.granted_profile[7], Y respin_adjacent_b6_clear
   * - spare_peak_1_inv0
     - adjacent-beta suppression
     - A respin_adjacent_b1_kept_n, Y respin_adjacent_b1_kept
   * - spare_peak_1_inv1
     - adjacent-beta suppression
     - A respin_adjacent_b3_kept_n, Y respin_adjacent_b3_kept
   * - spare_peak_1_inv2
     - adjacent-beta suppression
     - A respin_adjacent_b5_kept_n, Y respin_adjacent_b5_kept
   * - spare_peak_1_inv3
     - adjacent-beta suppression
     - A respin_adjacent_b4_kept_n, Y respin_adjacent_b4_kept
   * - spare_peak_1_nand0
     - adjacent-beta suppression
     - A u_peak_finder.granted_cross[5], B respin_adjacent_b5_clear, Y respin_adjacent_b5_kept_n
   * - spare_peak_1_nand1
     - adjacent-beta suppression
     - A u_peak_finder.granted_cross[4], B respin_adjacent_b4_clear, Y respin_adjacent_b4_kept_n
   * - spare_peak_1_nand2
     - adjacent-beta suppression
     - A u_peak_finder.granted_cross[1], B respin_adjacent_b1_clear, Y respin_adjacent_b1_kept_n
   * - spare_peak_1_nand3
     - adjacent-beta suppression
     - A u_peak_finder.granted_cross[3], B respin_adjacent_b3_clear, Y respin_adjacent_b3_kept_n
   * - spare_peak_1_nor0
     - adjacent-beta suppression
     - A respin_adjacent_b0_cross_n, B u_peak_finder.granted_profile[1], Y respin_adjacent_b0_kept
   * - spare_peak_1_nor1
     - adjacent-beta suppression
     - A respin_adjacent_b7_cross_n, B u_peak_finder.granted_profile[6], Y respin_adjacent_b7_kept
   * - spare_peak_1_nor2
     - adjacent-beta suppression
     - A u_peak_finder.granted_profile[0], B u_peak_finder.granted_profile[2], Y respin_adjacent_b1_clear
   * - spare_peak_1_nor3
     - adjacent-beta suppression
     - A u_peak_finder.granted_profile[2], B u_peak_finder.granted_profile[4], Y respin_adjacent_b3_clear
   * - spare_peak_3_inv3
     - adjacent-beta suppression
     - A respin_adjacent_b2_kept_n, Y respin_adjacent_b2_kept
   * - spare_peak_3_nand2
     - adjacent-beta suppression
     - A u_peak_finder.granted_cross[2], B respin_adjacent_b2_clear, Y respin_adjacent_b2_kept_n
   * - spare_peak_3_nor0
     - adjacent-beta suppression
     - A u_peak_finder.granted_profile[1], B u_peak_finder.granted_profile[3], Y respin_adjacent_b2_clear
   * - spare_bank1_0_nor0
     - TOT cut
     - A u_vote_gen.hit_tot[5], B u_vote_gen.hit_tot[6], Y respin_tot_low_56
   * - spare_vote_30_inv0
     - TOT cut
     - A u_vote_gen.hit_tot[7], Y respin_tot_low_7
   * - spare_vote_30_mux1
     - TOT cut
     - A0 u_vote_gen._06009_, A1 respin_tot_test, S respin_tot_below_two, X respin_tot_vote
   * - spare_vote_30_nand1
     - TOT cut
     - A _1555_, B _1569_, Y respin_tot_test_n
   * - spare_vote_30_nand2
     - TOT cut
     - A respin_tot_low_56, B respin_tot_low_7, Y respin_tot_high_5to7
   * - spare_vote_30_nand3
     - TOT cut
     - A respin_tot_low_12, B respin_tot_low_34, Y respin_tot_high_1to4
   * - spare_vote_30_nor0
     - TOT cut
     - A respin_tot_high_1to4, B respin_tot_high_5to7, Y respin_tot_below_two
   * - spare_vote_30_nor1
     - TOT cut
     - A respin_tot_test_n, B _1568_, Y respin_tot_test
   * - spare_vote_30_nor2
     - TOT cut
     - A u_vote_gen.hit_tot[1], B u_vote_gen.hit_tot[2], Y respin_tot_low_12
   * - spare_vote_30_nor3
     - TOT cut
     - A u_vote_gen.hit_tot[3], B u_vote_gen.hit_tot[4], Y respin_tot_low_34
