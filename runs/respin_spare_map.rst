Spare cells of the respin
=========================

The respin takes 22 spare gates for the adjacent-beta suppression, from groups bank0_1,
peak_15, peak_18, peak_23, peak_4 and peak_6, and 10 spare gates for the TOT cut, from
groups peak_20 and vote_20. The first table lists every spare group with the spares that
each change uses in it, and the second each used spare with the nets that its pins join in
the respin. In the map the macros are grey, the cells pale blue and the spare groups dark
grey. The used spares are larger dots, those of the adjacent-beta suppression red and
those of the TOT cut green, each joined to the cells whose inputs it now drives.

.. image:: respin_spare_map.png

.. list-table:: Spare groups
   :header-rows: 1

   * - group
     - x (um)
     - y (um)
     - adjacent-beta suppression
     - TOT cut
   * - bank0_0
     - 1488.8
     - 307.9
     -
     -
   * - bank0_1
     - 1273.6
     - 328.0
     - inv0, inv3, nand1, nor0, nor3
     -
   * - bank0_2
     - 1496.8
     - 307.1
     -
     -
   * - bank0_3
     - 1701.9
     - 293.9
     -
     -
   * - bank1_0
     - 1473.3
     - 395.7
     -
     -
   * - bank1_1
     - 1261.8
     - 400.3
     -
     -
   * - bank1_2
     - 1489.9
     - 390.1
     -
     -
   * - bank1_3
     - 1673.0
     - 387.9
     -
     -
   * - bank10_0
     - 2421.6
     - 1464.8
     -
     -
   * - bank10_1
     - 2256.9
     - 1434.5
     -
     -
   * - bank10_2
     - 2476.3
     - 1461.1
     -
     -
   * - bank10_3
     - 2591.7
     - 1453.4
     -
     -
   * - bank11_0
     - 2332.0
     - 1509.0
     -
     -
   * - bank11_1
     - 2160.0
     - 1528.8
     -
     -
   * - bank11_2
     - 2351.2
     - 1497.8
     -
     -
   * - bank11_3
     - 2494.2
     - 1507.6
     -
     -
   * - bank2_0
     - 1439.8
     - 883.5
     -
     -
   * - bank2_1
     - 1266.0
     - 869.8
     -
     -
   * - bank2_2
     - 1458.5
     - 880.5
     -
     -
   * - bank2_3
     - 1614.3
     - 863.2
     -
     -
   * - bank3_0
     - 1509.2
     - 949.5
     -
     -
   * - bank3_1
     - 1282.4
     - 951.0
     -
     -
   * - bank3_2
     - 1543.9
     - 950.2
     -
     -
   * - bank3_3
     - 1708.1
     - 941.6
     -
     -
   * - bank4_0
     - 1506.9
     - 1422.7
     -
     -
   * - bank4_1
     - 1301.3
     - 1450.8
     -
     -
   * - bank4_2
     - 1515.4
     - 1439.3
     -
     -
   * - bank4_3
     - 1700.3
     - 1426.5
     -
     -
   * - bank5_0
     - 1525.9
     - 1500.6
     -
     -
   * - bank5_1
     - 1292.5
     - 1462.4
     -
     -
   * - bank5_2
     - 1558.4
     - 1522.3
     -
     -
   * - bank5_3
     - 1726.8
     - 1512.7
     -
     -
   * - bank6_0
     - 2422.1
     - 308.4
     -
     -
   * - bank6_1
     - 2226.9
     - 304.6
     -
     -
   * - bank6_2
     - 2447.5
     - 308.7
     -
     -
   * - bank6_3
     - 2594.1
     - 305.1
     -
     -
   * - bank7_0
     - 2457.7
     - 384.3
     -
     -
   * - bank7_1
     - 2245.6
     - 394.5
     -
     -
   * - bank7_2
     - 2482.2
     - 387.8
     -
     -
   * - bank7_3
     - 2622.3
     - 351.5
     -
     -
   * - bank8_0
     - 2438.0
     - 866.7
     -
     -
   * - bank8_1
     - 2236.0
     - 859.5
     -
     -
   * - bank8_2
     - 2474.7
     - 877.0
     -
     -
   * - bank8_3
     - 2596.1
     - 875.4
     -
     -
   * - bank9_0
     - 2411.7
     - 951.3
     -
     -
   * - bank9_1
     - 2201.5
     - 961.0
     -
     -
   * - bank9_2
     - 2426.1
     - 957.1
     -
     -
   * - bank9_3
     - 2596.2
     - 952.6
     -
     -
   * - peak_0
     - 743.8
     - 307.6
     -
     -
   * - peak_1
     - 942.9
     - 205.2
     -
     -
   * - peak_2
     - 1004.7
     - 80.3
     -
     -
   * - peak_3
     - 1001.4
     - 164.3
     -
     -
   * - peak_4
     - 1013.4
     - 283.9
     - inv3, nand3, nor0
     -
   * - peak_5
     - 934.9
     - 396.3
     -
     -
   * - peak_6
     - 1012.7
     - 423.8
     - inv2, inv3, nand2, nand3, nor0, nor1
     -
   * - peak_7
     - 992.5
     - 527.5
     -
     -
   * - peak_8
     - 990.5
     - 594.4
     -
     -
   * - peak_9
     - 1018.2
     - 738.0
     -
     -
   * - peak_10
     - 1114.3
     - 51.4
     -
     -
   * - peak_11
     - 1065.8
     - 233.1
     -
     -
   * - peak_12
     - 1218.7
     - 82.7
     -
     -
   * - peak_13
     - 1422.0
     - 102.1
     -
     -
   * - peak_14
     - 1830.7
     - 175.4
     -
     -
   * - peak_15
     - 1218.4
     - 636.4
     - inv2, nor0
     -
   * - peak_16
     - 1819.9
     - 464.5
     -
     -
   * - peak_17
     - 1733.1
     - 621.5
     -
     -
   * - peak_18
     - 1280.3
     - 665.7
     - inv2, nand3, nor0
     -
   * - peak_19
     - 1817.4
     - 788.8
     -
     -
   * - peak_20
     - 1819.1
     - 1132.8
     -
     - inv0, mux1, nand1, nand2, nand3, nor0, nor1, nor2, nor3
   * - peak_21
     - 1892.2
     - 77.0
     -
     -
   * - peak_22
     - 1889.4
     - 208.0
     -
     -
   * - peak_23
     - 1892.7
     - 329.9
     - inv0, nand3, nor0
     -
   * - peak_24
     - 1883.5
     - 470.4
     -
     -
   * - peak_25
     - 1893.7
     - 576.0
     -
     -
   * - peak_26
     - 2026.6
     - 38.9
     -
     -
   * - peak_27
     - 1951.1
     - 199.4
     -
     -
   * - peak_28
     - 2089.6
     - 293.1
     -
     -
   * - peak_29
     - 1955.1
     - 476.2
     -
     -
   * - peak_30
     - 2087.7
     - 417.9
     -
     -
   * - peak_31
     - 2267.5
     - 601.8
     -
     -
   * - peak_32
     - 1895.0
     - 716.8
     -
     -
   * - peak_33
     - 1895.8
     - 868.8
     -
     -
   * - peak_34
     - 1955.4
     - 773.8
     -
     -
   * - peak_35
     - 2109.2
     - 872.1
     -
     -
   * - peak_36
     - 2320.1
     - 650.4
     -
     -
   * - peak_37
     - 1882.2
     - 1087.1
     -
     -
   * - peak_38
     - 1947.8
     - 1095.0
     -
     -
   * - peak_39
     - 2241.1
     - 1167.4
     -
     -
   * - peak_40
     - 1918.5
     - 1280.8
     -
     -
   * - peak_41
     - 2078.7
     - 1458.8
     -
     -
   * - peak_42
     - 2223.5
     - 1215.9
     -
     -
   * - vote_0
     - 934.2
     - 994.7
     -
     -
   * - vote_1
     - 892.5
     - 1107.8
     -
     -
   * - vote_2
     - 727.8
     - 1153.3
     -
     -
   * - vote_3
     - 939.0
     - 1153.1
     -
     -
   * - vote_4
     - 782.6
     - 1193.2
     -
     -
   * - vote_5
     - 944.9
     - 1302.5
     -
     -
   * - vote_6
     - 1002.8
     - 1252.4
     -
     -
   * - vote_7
     - 1002.1
     - 1382.2
     -
     -
   * - vote_8
     - 276.9
     - 1520.1
     -
     -
   * - vote_9
     - 466.0
     - 1523.4
     -
     -
   * - vote_10
     - 650.4
     - 1522.9
     -
     -
   * - vote_11
     - 840.2
     - 1539.7
     -
     -
   * - vote_12
     - 982.0
     - 1457.5
     -
     -
   * - vote_13
     - 987.8
     - 1545.9
     -
     -
   * - vote_14
     - 986.6
     - 1646.2
     -
     -
   * - vote_15
     - 989.8
     - 1756.6
     -
     -
   * - vote_16
     - 1259.2
     - 1229.7
     -
     -
   * - vote_17
     - 1120.9
     - 1405.1
     -
     -
   * - vote_18
     - 1165.4
     - 1475.1
     -
     -
   * - vote_19
     - 1370.9
     - 1485.8
     -
     -
   * - vote_20
     - 1838.2
     - 1123.7
     -
     - nor1
   * - vote_21
     - 1884.2
     - 1323.1
     -
     -
   * - vote_22
     - 1844.1
     - 1463.3
     -
     -
   * - vote_23
     - 1947.0
     - 1456.9
     -
     -
   * - vote_24
     - 1066.6
     - 1589.5
     -
     -
   * - vote_25
     - 1122.1
     - 1771.8
     -
     -
   * - vote_26
     - 1294.7
     - 1731.2
     -
     -
   * - vote_27
     - 1303.7
     - 1779.0
     -
     -
   * - vote_28
     - 1472.2
     - 1754.8
     -
     -
   * - vote_29
     - 1630.1
     - 1731.0
     -
     -
   * - vote_30
     - 1868.3
     - 1589.2
     -
     -
   * - vote_31
     - 1935.0
     - 1584.9
     -
     -

.. list-table:: Used spares
   :header-rows: 1

   * - spare
     - change
     - pins and nets
   * - spare_bank0_1_inv0
     - adjacent-beta suppression
     - A respin_adjacent_b3_kept_n, Y respin_adjacent_b3_kept
   * - spare_bank0_1_inv3
     - adjacent-beta suppression
     - A u_peak_finder.granted_cross[0], Y respin_adjacent_b0_cross_n
   * - spare_bank0_1_nand1
     - adjacent-beta suppression
     - A u_peak_finder.granted_cross[3], B respin_adjacent_b3_clear, Y respin_adjacent_b3_kept_n
   * - spare_bank0_1_nor0
     - adjacent-beta suppression
     - A u_peak_finder.granted_profile[2], B u_peak_finder.granted_profile[4], Y respin_adjacent_b3_clear
   * - spare_bank0_1_nor3
     - adjacent-beta suppression
     - A respin_adjacent_b0_cross_n, B u_peak_finder.granted_profile[1], Y respin_adjacent_b0_kept
   * - spare_peak_15_inv2
     - adjacent-beta suppression
     - A u_peak_finder.granted_cross[7], Y respin_adjacent_b7_cross_n
   * - spare_peak_15_nor0
     - adjacent-beta suppression
     - A respin_adjacent_b7_cross_n, B u_peak_finder.granted_profile[6], Y respin_adjacent_b7_kept
   * - spare_peak_18_inv2
     - adjacent-beta suppression
     - A respin_adjacent_b2_kept_n, Y respin_adjacent_b2_kept
   * - spare_peak_18_nand3
     - adjacent-beta suppression
     - A u_peak_finder.granted_cross[2], B respin_adjacent_b2_clear, Y respin_adjacent_b2_kept_n
   * - spare_peak_18_nor0
     - adjacent-beta suppression
     - A u_peak_finder.granted_profile[1], B u_peak_finder.granted_profile[3], Y respin_adjacent_b2_clear
   * - spare_peak_23_inv0
     - adjacent-beta suppression
     - A respin_adjacent_b4_kept_n, Y respin_adjacent_b4_kept
   * - spare_peak_23_nand3
     - adjacent-beta suppression
     - A u_peak_finder.granted_cross[4], B respin_adjacent_b4_clear, Y respin_adjacent_b4_kept_n
   * - spare_peak_23_nor0
     - adjacent-beta suppression
     - A u_peak_finder.granted_profile[3], B u_peak_finder.granted_profile[5], Y respin_adjacent_b4_clear
   * - spare_peak_4_inv3
     - adjacent-beta suppression
     - A respin_adjacent_b1_kept_n, Y respin_adjacent_b1_kept
   * - spare_peak_4_nand3
     - adjacent-beta suppression
     - A u_peak_finder.granted_cross[1], B respin_adjacent_b1_clear, Y respin_adjacent_b1_kept_n
   * - spare_peak_4_nor0
     - adjacent-beta suppression
     - A u_peak_finder.granted_profile[0], B u_peak_finder.granted_profile[2], Y respin_adjacent_b1_clear
   * - spare_peak_6_inv2
     - adjacent-beta suppression
     - A respin_adjacent_b5_kept_n, Y respin_adjacent_b5_kept
   * - spare_peak_6_inv3
     - adjacent-beta suppression
     - A respin_adjacent_b6_kept_n, Y respin_adjacent_b6_kept
   * - spare_peak_6_nand2
     - adjacent-beta suppression
     - A u_peak_finder.granted_cross[6], B respin_adjacent_b6_clear, Y respin_adjacent_b6_kept_n
   * - spare_peak_6_nand3
     - adjacent-beta suppression
     - A u_peak_finder.granted_cross[5], B respin_adjacent_b5_clear, Y respin_adjacent_b5_kept_n
   * - spare_peak_6_nor0
     - adjacent-beta suppression
     - A u_peak_finder.granted_profile[4], B u_peak_finder.granted_profile[6], Y respin_adjacent_b5_clear
   * - spare_peak_6_nor1
     - adjacent-beta suppression
     - A u_peak_finder.granted_profile[5], B u_peak_finder.granted_profile[7], Y respin_adjacent_b6_clear
   * - spare_peak_20_inv0
     - TOT cut
     - A u_vote_gen.hit_tot[7], Y respin_tot_low_7
   * - spare_peak_20_mux1
     - TOT cut
     - A0 u_vote_gen._05475_, A1 respin_tot_test, S respin_tot_below_two, X respin_tot_vote
   * - spare_peak_20_nand1
     - TOT cut
     - A respin_tot_low_56, B respin_tot_low_7, Y respin_tot_high_5to7
   * - spare_peak_20_nand2
     - TOT cut
     - A respin_tot_low_12, B respin_tot_low_34, Y respin_tot_high_1to4
   * - spare_peak_20_nand3
     - TOT cut
     - A _1555_, B _1569_, Y respin_tot_test_n
   * - spare_peak_20_nor0
     - TOT cut
     - A respin_tot_test_n, B _1568_, Y respin_tot_test
   * - spare_peak_20_nor1
     - TOT cut
     - A respin_tot_high_1to4, B respin_tot_high_5to7, Y respin_tot_below_two
   * - spare_peak_20_nor2
     - TOT cut
     - A u_vote_gen.hit_tot[1], B u_vote_gen.hit_tot[2], Y respin_tot_low_12
   * - spare_peak_20_nor3
     - TOT cut
     - A u_vote_gen.hit_tot[3], B u_vote_gen.hit_tot[4], Y respin_tot_low_34
   * - spare_vote_20_nor1
     - TOT cut
     - A u_vote_gen.hit_tot[5], B u_vote_gen.hit_tot[6], Y respin_tot_low_56
