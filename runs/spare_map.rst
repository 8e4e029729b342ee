Spare cells
===========

The 115 spare groups take 2.99% of the standard-cell area. The nearest
group lies at most 13.6 um from the centre of each bank's pipeline cells.
In the map the macros are grey, the cells pale blue, the spare groups red and
the bank pipelines blue, each joined to its nearest group.

.. image:: spare_map.png

.. list-table:: Banks
   :header-rows: 1

   * - bank
     - x (um)
     - y (um)
     - nearest group
     - distance (um)
   * - bank0
     - 1455.2
     - 302.0
     - bank0_0
     - 2.7
   * - bank1
     - 1448.2
     - 393.0
     - bank1_0
     - 3.0
   * - bank2
     - 1472.0
     - 858.4
     - bank2_0
     - 5.2
   * - bank3
     - 1405.5
     - 954.6
     - bank3_0
     - 7.6
   * - bank4
     - 1365.7
     - 1432.4
     - bank4_0
     - 5.4
   * - bank5
     - 1394.0
     - 1524.5
     - bank5_0
     - 2.4
   * - bank6
     - 2322.3
     - 304.5
     - bank6_0
     - 1.2
   * - bank7
     - 2346.6
     - 398.2
     - bank7_0
     - 0.2
   * - bank8
     - 2384.9
     - 860.1
     - bank8_0
     - 13.6
   * - bank9
     - 2405.6
     - 962.2
     - bank9_0
     - 5.0
   * - bank10
     - 2426.2
     - 1434.3
     - bank10_0
     - 4.5
   * - bank11
     - 2374.2
     - 1524.4
     - bank11_0
     - 4.0

.. list-table:: Spare groups
   :header-rows: 1

   * - group
     - x (um)
     - y (um)
     - area (um2)
   * - bank0_0
     - 1452.7
     - 301.0
     - 293.9
   * - bank0_1
     - 1326.2
     - 307.6
     - 293.9
   * - bank0_2
     - 1579.6
     - 305.1
     - 293.9
   * - bank10_0
     - 2429.7
     - 1437.0
     - 293.9
   * - bank10_1
     - 2304.8
     - 1428.3
     - 293.9
   * - bank10_2
     - 2549.2
     - 1440.4
     - 293.9
   * - bank11_0
     - 2372.9
     - 1528.2
     - 293.9
   * - bank11_1
     - 2256.0
     - 1517.8
     - 293.9
   * - bank11_2
     - 2503.8
     - 1529.2
     - 293.9
   * - bank1_0
     - 1448.5
     - 396.0
     - 293.9
   * - bank1_1
     - 1307.4
     - 389.8
     - 293.9
   * - bank1_2
     - 1589.6
     - 393.4
     - 293.9
   * - bank2_0
     - 1471.1
     - 863.6
     - 293.9
   * - bank2_1
     - 1317.2
     - 860.1
     - 293.9
   * - bank2_2
     - 1627.2
     - 857.5
     - 293.9
   * - bank3_0
     - 1403.5
     - 962.0
     - 293.9
   * - bank3_1
     - 1281.6
     - 956.4
     - 293.9
   * - bank3_2
     - 1521.2
     - 950.8
     - 293.9
   * - bank4_0
     - 1365.7
     - 1437.8
     - 293.9
   * - bank4_1
     - 1238.4
     - 1437.0
     - 293.9
   * - bank4_2
     - 1495.9
     - 1425.3
     - 293.9
   * - bank5_0
     - 1392.5
     - 1526.4
     - 293.9
   * - bank5_1
     - 1272.1
     - 1521.8
     - 293.9
   * - bank5_2
     - 1518.7
     - 1526.4
     - 293.9
   * - bank6_0
     - 2321.4
     - 305.3
     - 293.9
   * - bank6_1
     - 2201.8
     - 307.2
     - 293.9
   * - bank6_2
     - 2444.6
     - 301.8
     - 293.9
   * - bank7_0
     - 2346.6
     - 398.0
     - 293.9
   * - bank7_1
     - 2217.1
     - 403.1
     - 293.9
   * - bank7_2
     - 2477.2
     - 395.7
     - 293.9
   * - bank8_0
     - 2375.4
     - 869.8
     - 293.9
   * - bank8_1
     - 2255.9
     - 858.1
     - 293.9
   * - bank8_2
     - 2505.6
     - 864.2
     - 293.9
   * - bank9_0
     - 2410.6
     - 962.2
     - 293.9
   * - bank9_1
     - 2263.7
     - 957.9
     - 293.9
   * - bank9_2
     - 2547.6
     - 965.0
     - 293.9
   * - peak_0
     - 1749.0
     - 314.5
     - 293.9
   * - peak_1
     - 1861.4
     - 283.1
     - 293.9
   * - peak_2
     - 1824.7
     - 425.1
     - 293.9
   * - peak_3
     - 1862.7
     - 674.9
     - 293.9
   * - peak_4
     - 1849.1
     - 829.4
     - 293.9
   * - peak_5
     - 1448.7
     - 1163.0
     - 293.9
   * - peak_6
     - 1666.1
     - 912.5
     - 293.9
   * - peak_7
     - 1658.5
     - 1162.8
     - 293.9
   * - peak_8
     - 1832.5
     - 922.9
     - 293.9
   * - peak_9
     - 1861.7
     - 1025.0
     - 293.9
   * - peak_10
     - 1834.7
     - 1159.6
     - 293.9
   * - peak_11
     - 1457.3
     - 1232.2
     - 293.9
   * - peak_12
     - 1714.2
     - 1231.9
     - 293.9
   * - peak_13
     - 1689.8
     - 1483.7
     - 293.9
   * - peak_14
     - 1842.8
     - 1261.5
     - 293.9
   * - peak_15
     - 1857.4
     - 1375.0
     - 293.9
   * - peak_16
     - 1861.9
     - 1465.6
     - 293.9
   * - peak_17
     - 1674.3
     - 1547.7
     - 293.9
   * - peak_18
     - 1595.5
     - 1767.5
     - 293.9
   * - peak_19
     - 1713.7
     - 1770.8
     - 293.9
   * - peak_20
     - 1850.9
     - 1559.1
     - 293.9
   * - peak_21
     - 1847.6
     - 1686.8
     - 293.9
   * - peak_22
     - 1827.0
     - 1771.6
     - 293.9
   * - peak_23
     - 1950.6
     - 275.4
     - 293.9
   * - peak_24
     - 2002.3
     - 356.1
     - 293.9
   * - peak_25
     - 1936.7
     - 571.2
     - 293.9
   * - peak_26
     - 1958.8
     - 667.8
     - 293.9
   * - peak_27
     - 1939.7
     - 802.4
     - 293.9
   * - peak_28
     - 2000.9
     - 888.7
     - 293.9
   * - peak_29
     - 2112.1
     - 405.7
     - 293.9
   * - peak_30
     - 2167.8
     - 615.2
     - 293.9
   * - peak_31
     - 2511.1
     - 889.2
     - 293.9
   * - peak_32
     - 2135.4
     - 890.4
     - 293.9
   * - peak_33
     - 2400.1
     - 913.4
     - 293.9
   * - peak_34
     - 2592.8
     - 904.3
     - 293.9
   * - peak_35
     - 1946.3
     - 979.9
     - 293.9
   * - peak_36
     - 1937.2
     - 1144.3
     - 293.9
   * - peak_37
     - 1942.6
     - 1311.7
     - 293.9
   * - peak_38
     - 2369.6
     - 1169.9
     - 293.9
   * - peak_39
     - 2571.8
     - 1164.7
     - 293.9
   * - peak_40
     - 2548.6
     - 1208.2
     - 293.9
   * - peak_41
     - 1922.2
     - 1470.3
     - 293.9
   * - peak_42
     - 2039.7
     - 1464.6
     - 293.9
   * - peak_43
     - 2146.6
     - 1457.0
     - 293.9
   * - peak_44
     - 1950.2
     - 1569.6
     - 293.9
   * - peak_45
     - 1949.1
     - 1714.2
     - 293.9
   * - peak_46
     - 1963.5
     - 1780.3
     - 293.9
   * - vote_0
     - 950.1
     - 451.1
     - 293.9
   * - vote_1
     - 901.9
     - 625.8
     - 293.9
   * - vote_2
     - 791.6
     - 715.8
     - 293.9
   * - vote_3
     - 921.9
     - 705.0
     - 293.9
   * - vote_4
     - 743.8
     - 818.5
     - 293.9
   * - vote_5
     - 828.9
     - 835.1
     - 293.9
   * - vote_6
     - 917.0
     - 797.8
     - 293.9
   * - vote_7
     - 929.4
     - 883.5
     - 293.9
   * - vote_8
     - 781.2
     - 963.3
     - 293.9
   * - vote_9
     - 771.2
     - 1041.9
     - 293.9
   * - vote_10
     - 915.0
     - 956.4
     - 293.9
   * - vote_11
     - 905.5
     - 1032.2
     - 293.9
   * - vote_12
     - 780.9
     - 1112.7
     - 293.9
   * - vote_13
     - 911.9
     - 1118.0
     - 293.9
   * - vote_14
     - 840.0
     - 1189.6
     - 293.9
   * - vote_15
     - 953.0
     - 1276.9
     - 293.9
   * - vote_16
     - 1013.1
     - 398.5
     - 293.9
   * - vote_17
     - 1009.3
     - 541.8
     - 293.9
   * - vote_18
     - 1014.3
     - 684.8
     - 293.9
   * - vote_19
     - 1019.8
     - 820.8
     - 293.9
   * - vote_20
     - 1008.9
     - 922.7
     - 293.9
   * - vote_21
     - 1016.4
     - 1045.5
     - 293.9
   * - vote_22
     - 1019.6
     - 1173.9
     - 293.9
   * - vote_23
     - 1011.1
     - 1304.2
     - 293.9
   * - vote_24
     - 1158.6
     - 602.3
     - 293.9
   * - vote_25
     - 1352.6
     - 599.1
     - 293.9
   * - vote_26
     - 1237.0
     - 648.1
     - 293.9
   * - vote_27
     - 1189.6
     - 878.7
     - 293.9
   * - vote_28
     - 1492.3
     - 598.8
     - 293.9
   * - vote_29
     - 1712.5
     - 606.2
     - 293.9
   * - vote_30
     - 1512.4
     - 661.7
     - 293.9
   * - vote_31
     - 1735.5
     - 663.6
     - 293.9
