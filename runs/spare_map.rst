Spare cells
===========

The 123 spare groups take 2.96% of the standard-cell area. The nearest
group lies at most 21.0 um from the centre of each bank's pipeline cells.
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
     - 1478.1
     - 307.5
     - bank0_0
     - 7.7
   * - bank1
     - 1474.0
     - 389.1
     - bank1_0
     - 3.6
   * - bank2
     - 1465.8
     - 865.3
     - bank2_0
     - 17.4
   * - bank3
     - 1520.2
     - 948.6
     - bank3_0
     - 2.8
   * - bank4
     - 1528.4
     - 1431.8
     - bank4_0
     - 6.8
   * - bank5
     - 1537.6
     - 1509.7
     - bank5_0
     - 4.0
   * - bank6
     - 2426.7
     - 309.3
     - bank6_0
     - 5.3
   * - bank7
     - 2453.7
     - 376.4
     - bank7_0
     - 15.4
   * - bank8
     - 2452.0
     - 869.0
     - bank8_0
     - 8.5
   * - bank9
     - 2414.0
     - 954.5
     - bank9_0
     - 3.6
   * - bank10
     - 2434.2
     - 1444.0
     - bank10_0
     - 21.0
   * - bank11
     - 2317.7
     - 1510.5
     - bank11_0
     - 4.0

.. list-table:: Spare groups
   :header-rows: 1

   * - group
     - x (um)
     - y (um)
     - area (um2)
   * - bank0_0
     - 1477.9
     - 315.1
     - 293.9
   * - bank0_1
     - 1268.8
     - 312.2
     - 293.9
   * - bank0_2
     - 1485.9
     - 314.0
     - 293.9
   * - bank0_3
     - 1683.3
     - 298.9
     - 293.9
   * - bank10_0
     - 2425.8
     - 1463.3
     - 293.9
   * - bank10_1
     - 2266.7
     - 1429.1
     - 293.9
   * - bank10_2
     - 2461.0
     - 1464.8
     - 293.9
   * - bank10_3
     - 2573.9
     - 1449.0
     - 293.9
   * - bank11_0
     - 2320.7
     - 1507.8
     - 293.9
   * - bank11_1
     - 2154.8
     - 1515.7
     - 293.9
   * - bank11_2
     - 2320.1
     - 1494.2
     - 293.9
   * - bank11_3
     - 2477.9
     - 1513.4
     - 293.9
   * - bank1_0
     - 1473.6
     - 392.7
     - 293.9
   * - bank1_1
     - 1270.5
     - 395.3
     - 293.9
   * - bank1_2
     - 1474.2
     - 383.2
     - 293.9
   * - bank1_3
     - 1678.3
     - 389.9
     - 293.9
   * - bank2_0
     - 1456.2
     - 879.8
     - 293.9
   * - bank2_1
     - 1282.7
     - 870.1
     - 293.9
   * - bank2_2
     - 1485.8
     - 883.9
     - 293.9
   * - bank2_3
     - 1639.4
     - 860.3
     - 293.9
   * - bank3_0
     - 1519.6
     - 945.9
     - 293.9
   * - bank3_1
     - 1296.3
     - 957.1
     - 293.9
   * - bank3_2
     - 1554.4
     - 951.0
     - 293.9
   * - bank3_3
     - 1716.3
     - 943.6
     - 293.9
   * - bank4_0
     - 1524.5
     - 1426.3
     - 293.9
   * - bank4_1
     - 1303.5
     - 1444.7
     - 293.9
   * - bank4_2
     - 1551.0
     - 1435.5
     - 293.9
   * - bank4_3
     - 1701.9
     - 1439.3
     - 293.9
   * - bank5_0
     - 1538.4
     - 1505.8
     - 293.9
   * - bank5_1
     - 1309.0
     - 1481.7
     - 293.9
   * - bank5_2
     - 1574.3
     - 1523.9
     - 293.9
   * - bank5_3
     - 1722.2
     - 1513.7
     - 293.9
   * - bank6_0
     - 2423.9
     - 304.8
     - 293.9
   * - bank6_1
     - 2238.2
     - 304.3
     - 293.9
   * - bank6_2
     - 2444.4
     - 308.9
     - 293.9
   * - bank6_3
     - 2584.9
     - 304.9
     - 293.9
   * - bank7_0
     - 2468.7
     - 379.7
     - 293.9
   * - bank7_1
     - 2263.7
     - 396.2
     - 293.9
   * - bank7_2
     - 2469.4
     - 380.5
     - 293.9
   * - bank7_3
     - 2623.0
     - 361.0
     - 293.9
   * - bank8_0
     - 2446.3
     - 862.7
     - 293.9
   * - bank8_1
     - 2250.0
     - 856.8
     - 293.9
   * - bank8_2
     - 2491.5
     - 873.8
     - 293.9
   * - bank8_3
     - 2598.7
     - 885.9
     - 293.9
   * - bank9_0
     - 2417.2
     - 956.1
     - 293.9
   * - bank9_1
     - 2212.7
     - 957.6
     - 293.9
   * - bank9_2
     - 2423.3
     - 940.2
     - 293.9
   * - bank9_3
     - 2592.8
     - 962.5
     - 293.9
   * - peak_0
     - 986.7
     - 61.5
     - 293.9
   * - peak_1
     - 994.2
     - 127.8
     - 293.9
   * - peak_2
     - 846.1
     - 308.9
     - 293.9
   * - peak_3
     - 993.7
     - 239.2
     - 293.9
   * - peak_4
     - 987.8
     - 342.1
     - 293.9
   * - peak_5
     - 1121.4
     - 60.6
     - 293.9
   * - peak_6
     - 1058.8
     - 221.8
     - 293.9
   * - peak_7
     - 1236.4
     - 68.3
     - 293.9
   * - peak_8
     - 1737.0
     - 99.8
     - 293.9
   * - peak_9
     - 1840.1
     - 196.6
     - 293.9
   * - peak_10
     - 988.5
     - 417.0
     - 293.9
   * - peak_11
     - 983.9
     - 493.5
     - 293.9
   * - peak_12
     - 990.9
     - 565.8
     - 293.9
   * - peak_13
     - 983.1
     - 634.3
     - 293.9
   * - peak_14
     - 1006.1
     - 748.9
     - 293.9
   * - peak_15
     - 1154.7
     - 602.3
     - 293.9
   * - peak_16
     - 1818.0
     - 493.3
     - 293.9
   * - peak_17
     - 1740.2
     - 633.0
     - 293.9
   * - peak_18
     - 1313.9
     - 847.0
     - 293.9
   * - peak_19
     - 1834.9
     - 796.7
     - 293.9
   * - peak_20
     - 1827.9
     - 1143.0
     - 293.9
   * - peak_21
     - 1893.2
     - 79.8
     - 293.9
   * - peak_22
     - 1889.8
     - 223.6
     - 293.9
   * - peak_23
     - 1903.7
     - 343.1
     - 293.9
   * - peak_24
     - 1898.3
     - 472.6
     - 293.9
   * - peak_25
     - 1893.9
     - 564.0
     - 293.9
   * - peak_26
     - 2014.9
     - 46.1
     - 293.9
   * - peak_27
     - 1950.7
     - 208.3
     - 293.9
   * - peak_28
     - 2089.2
     - 283.7
     - 293.9
   * - peak_29
     - 1947.8
     - 490.0
     - 293.9
   * - peak_30
     - 2087.8
     - 414.6
     - 293.9
   * - peak_31
     - 2205.8
     - 403.1
     - 293.9
   * - peak_32
     - 1902.3
     - 735.9
     - 293.9
   * - peak_33
     - 1903.4
     - 879.5
     - 293.9
   * - peak_34
     - 2025.9
     - 864.6
     - 293.9
   * - peak_35
     - 2119.7
     - 859.8
     - 293.9
   * - peak_36
     - 2341.8
     - 651.2
     - 293.9
   * - peak_37
     - 1884.7
     - 1087.4
     - 293.9
   * - peak_38
     - 1940.2
     - 1094.1
     - 293.9
   * - peak_39
     - 2204.0
     - 1167.9
     - 293.9
   * - peak_40
     - 1944.5
     - 1311.6
     - 293.9
   * - peak_41
     - 2177.0
     - 1230.4
     - 293.9
   * - peak_42
     - 2071.1
     - 1480.9
     - 293.9
   * - vote_0
     - 825.3
     - 1070.0
     - 293.9
   * - vote_1
     - 970.0
     - 993.1
     - 293.9
   * - vote_2
     - 754.7
     - 1127.3
     - 293.9
   * - vote_3
     - 942.2
     - 1123.4
     - 293.9
   * - vote_4
     - 755.9
     - 1187.5
     - 293.9
   * - vote_5
     - 909.9
     - 1215.8
     - 293.9
   * - vote_6
     - 996.1
     - 1215.4
     - 293.9
   * - vote_7
     - 998.4
     - 1339.4
     - 293.9
   * - vote_8
     - 369.3
     - 1517.3
     - 293.9
   * - vote_9
     - 564.2
     - 1524.1
     - 293.9
   * - vote_10
     - 816.0
     - 1492.2
     - 293.9
   * - vote_11
     - 842.1
     - 1548.1
     - 293.9
   * - vote_12
     - 998.7
     - 1412.7
     - 293.9
   * - vote_13
     - 997.7
     - 1491.0
     - 293.9
   * - vote_14
     - 999.9
     - 1614.8
     - 293.9
   * - vote_15
     - 994.5
     - 1737.6
     - 293.9
   * - vote_16
     - 1104.0
     - 1192.8
     - 293.9
   * - vote_17
     - 1121.9
     - 1411.3
     - 293.9
   * - vote_18
     - 1156.9
     - 1483.5
     - 293.9
   * - vote_19
     - 1352.5
     - 1489.2
     - 293.9
   * - vote_20
     - 1841.8
     - 1084.6
     - 293.9
   * - vote_21
     - 1886.3
     - 1296.6
     - 293.9
   * - vote_22
     - 1842.4
     - 1459.0
     - 293.9
   * - vote_23
     - 1925.2
     - 1456.7
     - 293.9
   * - vote_24
     - 1070.9
     - 1602.5
     - 293.9
   * - vote_25
     - 1121.5
     - 1774.9
     - 293.9
   * - vote_26
     - 1289.0
     - 1732.0
     - 293.9
   * - vote_27
     - 1293.2
     - 1783.1
     - 293.9
   * - vote_28
     - 1461.1
     - 1764.0
     - 293.9
   * - vote_29
     - 1818.1
     - 1692.7
     - 293.9
   * - vote_30
     - 1871.9
     - 1609.4
     - 293.9
   * - vote_31
     - 1922.4
     - 1602.6
     - 293.9
