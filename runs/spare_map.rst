Spare cells
===========

The 115 spare groups take 3.00% of the standard-cell area. The nearest
group lies at most 10.7 um from the centre of each bank's pipeline cells.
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
     - 1454.7
     - 304.5
     - bank0_0
     - 5.1
   * - bank1
     - 1463.8
     - 399.9
     - bank1_0
     - 4.2
   * - bank2
     - 1442.4
     - 858.8
     - bank2_0
     - 10.7
   * - bank3
     - 1564.0
     - 952.7
     - bank3_0
     - 2.9
   * - bank4
     - 1407.1
     - 1429.4
     - bank4_0
     - 8.3
   * - bank5
     - 1414.8
     - 1521.1
     - bank5_0
     - 3.7
   * - bank6
     - 2334.3
     - 302.1
     - bank6_0
     - 5.1
   * - bank7
     - 2368.8
     - 396.6
     - bank7_0
     - 1.7
   * - bank8
     - 2438.9
     - 861.6
     - bank8_0
     - 8.4
   * - bank9
     - 2446.8
     - 959.6
     - bank9_0
     - 7.8
   * - bank10
     - 2409.4
     - 1435.0
     - bank10_0
     - 1.6
   * - bank11
     - 2333.0
     - 1523.7
     - bank11_0
     - 4.2

.. list-table:: Spare groups
   :header-rows: 1

   * - group
     - x (um)
     - y (um)
     - area (um2)
   * - bank0_0
     - 1456.9
     - 309.2
     - 293.9
   * - bank0_1
     - 1336.9
     - 305.3
     - 293.9
   * - bank0_2
     - 1573.8
     - 301.7
     - 293.9
   * - bank10_0
     - 2410.0
     - 1436.5
     - 293.9
   * - bank10_1
     - 2295.6
     - 1429.4
     - 293.9
   * - bank10_2
     - 2526.3
     - 1437.8
     - 293.9
   * - bank11_0
     - 2331.8
     - 1527.7
     - 293.9
   * - bank11_1
     - 2203.4
     - 1521.0
     - 293.9
   * - bank11_2
     - 2463.6
     - 1529.2
     - 293.9
   * - bank1_0
     - 1467.3
     - 402.2
     - 293.9
   * - bank1_1
     - 1322.1
     - 399.4
     - 293.9
   * - bank1_2
     - 1604.5
     - 404.5
     - 293.9
   * - bank2_0
     - 1432.7
     - 863.2
     - 293.9
   * - bank2_1
     - 1300.8
     - 857.8
     - 293.9
   * - bank2_2
     - 1577.6
     - 864.2
     - 293.9
   * - bank3_0
     - 1561.2
     - 953.6
     - 293.9
   * - bank3_1
     - 1431.0
     - 975.5
     - 293.9
   * - bank3_2
     - 1690.0
     - 940.3
     - 293.9
   * - bank4_0
     - 1410.2
     - 1437.1
     - 293.9
   * - bank4_1
     - 1282.4
     - 1432.5
     - 293.9
   * - bank4_2
     - 1525.0
     - 1426.8
     - 293.9
   * - bank5_0
     - 1418.1
     - 1522.8
     - 293.9
   * - bank5_1
     - 1298.9
     - 1521.6
     - 293.9
   * - bank5_2
     - 1527.4
     - 1521.3
     - 293.9
   * - bank6_0
     - 2335.8
     - 306.9
     - 293.9
   * - bank6_1
     - 2203.3
     - 307.9
     - 293.9
   * - bank6_2
     - 2467.0
     - 300.7
     - 293.9
   * - bank7_0
     - 2367.1
     - 396.5
     - 293.9
   * - bank7_1
     - 2246.0
     - 403.6
     - 293.9
   * - bank7_2
     - 2492.5
     - 395.2
     - 293.9
   * - bank8_0
     - 2438.5
     - 870.0
     - 293.9
   * - bank8_1
     - 2293.4
     - 851.6
     - 293.9
   * - bank8_2
     - 2575.0
     - 866.2
     - 293.9
   * - bank9_0
     - 2454.6
     - 960.2
     - 293.9
   * - bank9_1
     - 2311.9
     - 971.5
     - 293.9
   * - bank9_2
     - 2585.7
     - 947.9
     - 293.9
   * - peak_0
     - 1877.0
     - 103.5
     - 293.9
   * - peak_1
     - 1868.7
     - 199.6
     - 293.9
   * - peak_2
     - 1712.1
     - 328.3
     - 293.9
   * - peak_3
     - 1858.7
     - 299.2
     - 293.9
   * - peak_4
     - 1860.9
     - 388.1
     - 293.9
   * - peak_5
     - 1740.0
     - 611.9
     - 293.9
   * - peak_6
     - 1870.4
     - 490.0
     - 293.9
   * - peak_7
     - 1869.1
     - 599.1
     - 293.9
   * - peak_8
     - 1830.5
     - 804.1
     - 293.9
   * - peak_9
     - 1868.5
     - 917.0
     - 293.9
   * - peak_10
     - 1874.3
     - 1030.1
     - 293.9
   * - peak_11
     - 1933.4
     - 169.0
     - 293.9
   * - peak_12
     - 1941.0
     - 399.9
     - 293.9
   * - peak_13
     - 1955.8
     - 596.8
     - 293.9
   * - peak_14
     - 2048.0
     - 387.3
     - 293.9
   * - peak_15
     - 2140.3
     - 398.5
     - 293.9
   * - peak_16
     - 2382.9
     - 617.7
     - 293.9
   * - peak_17
     - 2029.0
     - 849.3
     - 293.9
   * - peak_18
     - 1953.0
     - 958.1
     - 293.9
   * - peak_19
     - 2091.9
     - 926.0
     - 293.9
   * - peak_20
     - 2204.9
     - 890.0
     - 293.9
   * - peak_21
     - 2344.2
     - 852.2
     - 293.9
   * - peak_22
     - 2368.7
     - 929.6
     - 293.9
   * - peak_23
     - 1469.5
     - 1195.5
     - 293.9
   * - peak_24
     - 1659.3
     - 1184.2
     - 293.9
   * - peak_25
     - 1698.1
     - 1450.6
     - 293.9
   * - peak_26
     - 1855.3
     - 1163.8
     - 293.9
   * - peak_27
     - 1856.6
     - 1373.7
     - 293.9
   * - peak_28
     - 1858.3
     - 1452.4
     - 293.9
   * - peak_29
     - 1688.2
     - 1546.4
     - 293.9
   * - peak_30
     - 1640.2
     - 1766.7
     - 293.9
   * - peak_31
     - 1760.8
     - 1767.3
     - 293.9
   * - peak_32
     - 1856.4
     - 1550.7
     - 293.9
   * - peak_33
     - 1853.1
     - 1661.0
     - 293.9
   * - peak_34
     - 1853.2
     - 1762.1
     - 293.9
   * - peak_35
     - 1973.7
     - 1165.8
     - 293.9
   * - peak_36
     - 1947.7
     - 1261.3
     - 293.9
   * - peak_37
     - 2005.9
     - 1457.5
     - 293.9
   * - peak_38
     - 1952.0
     - 1525.1
     - 293.9
   * - peak_39
     - 1951.3
     - 1702.4
     - 293.9
   * - peak_40
     - 1983.8
     - 1778.5
     - 293.9
   * - peak_41
     - 2161.3
     - 1186.7
     - 293.9
   * - peak_42
     - 2389.8
     - 1190.6
     - 293.9
   * - peak_43
     - 2584.1
     - 1182.9
     - 293.9
   * - peak_44
     - 2081.9
     - 1546.8
     - 293.9
   * - peak_45
     - 2119.4
     - 1549.9
     - 293.9
   * - peak_46
     - 2332.7
     - 1232.4
     - 293.9
   * - vote_0
     - 953.8
     - 462.2
     - 293.9
   * - vote_1
     - 895.2
     - 632.2
     - 293.9
   * - vote_2
     - 790.0
     - 705.6
     - 293.9
   * - vote_3
     - 919.3
     - 706.6
     - 293.9
   * - vote_4
     - 791.8
     - 784.7
     - 293.9
   * - vote_5
     - 798.4
     - 882.8
     - 293.9
   * - vote_6
     - 921.0
     - 797.8
     - 293.9
   * - vote_7
     - 922.9
     - 896.1
     - 293.9
   * - vote_8
     - 733.9
     - 1002.8
     - 293.9
   * - vote_9
     - 819.4
     - 1000.0
     - 293.9
   * - vote_10
     - 928.1
     - 962.7
     - 293.9
   * - vote_11
     - 921.5
     - 1032.5
     - 293.9
   * - vote_12
     - 777.6
     - 1111.6
     - 293.9
   * - vote_13
     - 910.1
     - 1112.7
     - 293.9
   * - vote_14
     - 866.9
     - 1188.8
     - 293.9
   * - vote_15
     - 946.5
     - 1298.9
     - 293.9
   * - vote_16
     - 1014.6
     - 451.4
     - 293.9
   * - vote_17
     - 1017.1
     - 586.3
     - 293.9
   * - vote_18
     - 1018.9
     - 718.3
     - 293.9
   * - vote_19
     - 1020.9
     - 863.1
     - 293.9
   * - vote_20
     - 1009.1
     - 968.9
     - 293.9
   * - vote_21
     - 1019.0
     - 1097.4
     - 293.9
   * - vote_22
     - 1020.4
     - 1219.2
     - 293.9
   * - vote_23
     - 1022.2
     - 1352.3
     - 293.9
   * - vote_24
     - 1104.0
     - 663.1
     - 293.9
   * - vote_25
     - 1181.9
     - 893.8
     - 293.9
   * - vote_26
     - 1177.0
     - 924.0
     - 293.9
   * - vote_27
     - 1066.2
     - 1078.9
     - 293.9
   * - vote_28
     - 1305.8
     - 883.9
     - 293.9
   * - vote_29
     - 1488.2
     - 884.6
     - 293.9
   * - vote_30
     - 1317.5
     - 944.8
     - 293.9
   * - vote_31
     - 1484.7
     - 966.9
     - 293.9
