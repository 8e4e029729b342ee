Spare cells
===========

The 123 spare groups take 2.97% of the standard-cell area. The nearest
group lies at most 17.3 um from the centre of each bank's pipeline cells.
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
     - 1314.5
     - 305.8
     - bank0_0
     - 2.2
   * - bank1
     - 1331.2
     - 389.3
     - bank1_0
     - 7.4
   * - bank2
     - 1324.7
     - 860.4
     - bank2_0
     - 17.3
   * - bank3
     - 1369.2
     - 941.8
     - bank3_0
     - 0.9
   * - bank4
     - 1359.1
     - 1436.9
     - bank4_0
     - 3.5
   * - bank5
     - 1340.9
     - 1516.4
     - bank5_0
     - 3.9
   * - bank6
     - 2401.3
     - 310.4
     - bank6_0
     - 2.4
   * - bank7
     - 2418.5
     - 379.7
     - bank7_0
     - 2.7
   * - bank8
     - 2460.2
     - 868.0
     - bank8_0
     - 16.2
   * - bank9
     - 2443.0
     - 953.9
     - bank9_0
     - 3.3
   * - bank10
     - 2446.7
     - 1443.1
     - bank10_0
     - 13.4
   * - bank11
     - 2355.1
     - 1507.9
     - bank11_0
     - 6.1

.. list-table:: Spare groups
   :header-rows: 1

   * - group
     - x (um)
     - y (um)
     - area (um2)
   * - bank0_0
     - 1312.8
     - 307.2
     - 293.9
   * - bank0_1
     - 1157.9
     - 311.9
     - 293.9
   * - bank0_2
     - 1293.3
     - 309.2
     - 293.9
   * - bank0_3
     - 1526.9
     - 298.5
     - 293.9
   * - bank10_0
     - 2458.2
     - 1450.0
     - 293.9
   * - bank10_1
     - 2260.7
     - 1425.5
     - 293.9
   * - bank10_2
     - 2497.3
     - 1459.3
     - 293.9
   * - bank10_3
     - 2595.3
     - 1455.2
     - 293.9
   * - bank11_0
     - 2357.7
     - 1502.4
     - 293.9
   * - bank11_1
     - 2204.4
     - 1515.5
     - 293.9
   * - bank11_2
     - 2370.6
     - 1501.1
     - 293.9
   * - bank11_3
     - 2510.4
     - 1511.4
     - 293.9
   * - bank1_0
     - 1328.8
     - 396.3
     - 293.9
   * - bank1_1
     - 1172.6
     - 384.0
     - 293.9
   * - bank1_2
     - 1323.6
     - 385.5
     - 293.9
   * - bank1_3
     - 1533.2
     - 393.7
     - 293.9
   * - bank2_0
     - 1329.3
     - 877.0
     - 293.9
   * - bank2_1
     - 1174.8
     - 863.6
     - 293.9
   * - bank2_2
     - 1311.8
     - 879.8
     - 293.9
   * - bank2_3
     - 1523.4
     - 860.9
     - 293.9
   * - bank3_0
     - 1369.9
     - 942.5
     - 293.9
   * - bank3_1
     - 1202.9
     - 950.2
     - 293.9
   * - bank3_2
     - 1356.3
     - 936.5
     - 293.9
   * - bank3_3
     - 1553.8
     - 917.0
     - 293.9
   * - bank4_0
     - 1355.7
     - 1437.8
     - 293.9
   * - bank4_1
     - 1170.8
     - 1453.9
     - 293.9
   * - bank4_2
     - 1334.1
     - 1436.3
     - 293.9
   * - bank4_3
     - 1584.1
     - 1427.4
     - 293.9
   * - bank5_0
     - 1337.2
     - 1517.5
     - 293.9
   * - bank5_1
     - 1170.4
     - 1518.0
     - 293.9
   * - bank5_2
     - 1322.9
     - 1512.2
     - 293.9
   * - bank5_3
     - 1521.3
     - 1512.1
     - 293.9
   * - bank6_0
     - 2399.0
     - 310.9
     - 293.9
   * - bank6_1
     - 2204.3
     - 309.9
     - 293.9
   * - bank6_2
     - 2422.3
     - 319.1
     - 293.9
   * - bank6_3
     - 2579.2
     - 310.5
     - 293.9
   * - bank7_0
     - 2416.6
     - 377.8
     - 293.9
   * - bank7_1
     - 2210.9
     - 392.1
     - 293.9
   * - bank7_2
     - 2441.5
     - 381.5
     - 293.9
   * - bank7_3
     - 2602.0
     - 378.2
     - 293.9
   * - bank8_0
     - 2447.9
     - 878.5
     - 293.9
   * - bank8_1
     - 2268.8
     - 861.4
     - 293.9
   * - bank8_2
     - 2493.5
     - 885.9
     - 293.9
   * - bank8_3
     - 2601.1
     - 890.5
     - 293.9
   * - bank9_0
     - 2443.4
     - 950.7
     - 293.9
   * - bank9_1
     - 2265.4
     - 962.2
     - 293.9
   * - bank9_2
     - 2471.2
     - 945.7
     - 293.9
   * - bank9_3
     - 2594.8
     - 954.1
     - 293.9
   * - peak_0
     - 1804.2
     - 51.2
     - 293.9
   * - peak_1
     - 1838.2
     - 127.1
     - 293.9
   * - peak_2
     - 1629.8
     - 349.8
     - 293.9
   * - peak_3
     - 1820.4
     - 265.2
     - 293.9
   * - peak_4
     - 1766.1
     - 351.3
     - 293.9
   * - peak_5
     - 1820.3
     - 505.0
     - 293.9
   * - peak_6
     - 1862.5
     - 506.8
     - 293.9
   * - peak_7
     - 1618.3
     - 637.9
     - 293.9
   * - peak_8
     - 1785.4
     - 634.3
     - 293.9
   * - peak_9
     - 1846.1
     - 746.2
     - 293.9
   * - peak_10
     - 1944.9
     - 54.8
     - 293.9
   * - peak_11
     - 1918.8
     - 151.3
     - 293.9
   * - peak_12
     - 1909.6
     - 309.5
     - 293.9
   * - peak_13
     - 1997.1
     - 338.0
     - 293.9
   * - peak_14
     - 2096.0
     - 351.5
     - 293.9
   * - peak_15
     - 1909.4
     - 487.5
     - 293.9
   * - peak_16
     - 1916.9
     - 610.3
     - 293.9
   * - peak_17
     - 1916.0
     - 750.0
     - 293.9
   * - peak_18
     - 2032.9
     - 616.1
     - 293.9
   * - peak_19
     - 2203.7
     - 634.0
     - 293.9
   * - peak_20
     - 2378.7
     - 631.7
     - 293.9
   * - peak_21
     - 1693.7
     - 896.9
     - 293.9
   * - peak_22
     - 1840.9
     - 885.8
     - 293.9
   * - peak_23
     - 1822.4
     - 972.9
     - 293.9
   * - peak_24
     - 1862.8
     - 1111.6
     - 293.9
   * - peak_25
     - 1768.6
     - 1438.3
     - 293.9
   * - peak_26
     - 1684.1
     - 1511.3
     - 293.9
   * - peak_27
     - 1849.5
     - 1514.5
     - 293.9
   * - peak_28
     - 1862.5
     - 1615.3
     - 293.9
   * - peak_29
     - 1674.2
     - 1765.3
     - 293.9
   * - peak_30
     - 1777.0
     - 1768.3
     - 293.9
   * - peak_31
     - 1866.2
     - 1744.1
     - 293.9
   * - peak_32
     - 2007.6
     - 897.1
     - 293.9
   * - peak_33
     - 1944.1
     - 1098.3
     - 293.9
   * - peak_34
     - 2100.0
     - 981.2
     - 293.9
   * - peak_35
     - 2175.0
     - 969.7
     - 293.9
   * - peak_36
     - 2318.9
     - 1164.0
     - 293.9
   * - peak_37
     - 1929.1
     - 1509.8
     - 293.9
   * - peak_38
     - 2029.7
     - 1493.5
     - 293.9
   * - peak_39
     - 2097.4
     - 1497.8
     - 293.9
   * - peak_40
     - 1924.9
     - 1682.2
     - 293.9
   * - peak_41
     - 2019.0
     - 1729.2
     - 293.9
   * - peak_42
     - 2026.7
     - 1782.4
     - 293.9
   * - vote_0
     - 513.5
     - 966.1
     - 293.9
   * - vote_1
     - 506.8
     - 1045.5
     - 293.9
   * - vote_2
     - 638.7
     - 928.0
     - 293.9
   * - vote_3
     - 642.8
     - 1032.8
     - 293.9
   * - vote_4
     - 750.4
     - 932.3
     - 293.9
   * - vote_5
     - 844.2
     - 932.4
     - 293.9
   * - vote_6
     - 757.8
     - 1036.1
     - 293.9
   * - vote_7
     - 860.5
     - 1044.8
     - 293.9
   * - vote_8
     - 502.2
     - 1131.9
     - 293.9
   * - vote_9
     - 625.4
     - 1129.2
     - 293.9
   * - vote_10
     - 748.9
     - 1128.2
     - 293.9
   * - vote_11
     - 847.7
     - 1128.8
     - 293.9
   * - vote_12
     - 583.8
     - 1215.8
     - 293.9
   * - vote_13
     - 554.2
     - 1526.1
     - 293.9
   * - vote_14
     - 770.3
     - 1217.6
     - 293.9
   * - vote_15
     - 778.7
     - 1522.1
     - 293.9
   * - vote_16
     - 994.9
     - 920.9
     - 293.9
   * - vote_17
     - 959.8
     - 1035.0
     - 293.9
   * - vote_18
     - 949.6
     - 1143.8
     - 293.9
   * - vote_19
     - 1100.7
     - 1161.4
     - 293.9
   * - vote_20
     - 1544.4
     - 982.2
     - 293.9
   * - vote_21
     - 1886.9
     - 1128.8
     - 293.9
   * - vote_22
     - 1559.0
     - 1189.0
     - 293.9
   * - vote_23
     - 1839.4
     - 1190.1
     - 293.9
   * - vote_24
     - 969.6
     - 1264.4
     - 293.9
   * - vote_25
     - 971.2
     - 1385.0
     - 293.9
   * - vote_26
     - 968.2
     - 1529.2
     - 293.9
   * - vote_27
     - 972.2
     - 1659.7
     - 293.9
   * - vote_28
     - 1042.5
     - 1293.8
     - 293.9
   * - vote_29
     - 1039.8
     - 1609.0
     - 293.9
   * - vote_30
     - 1575.4
     - 1224.5
     - 293.9
   * - vote_31
     - 1867.6
     - 1235.5
     - 293.9
