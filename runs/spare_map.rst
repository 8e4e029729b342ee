Spare cells
===========

The 106 spare groups take 3.01% of the standard-cell area. The nearest
group lies at most 20.1 um from the centre of each bank's pipeline cells.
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
     - 1423.0
     - 305.1
     - bank0_0
     - 3.8
   * - bank1
     - 1411.9
     - 397.2
     - bank1_0
     - 1.5
   * - bank2
     - 1458.6
     - 866.2
     - bank2_0
     - 1.8
   * - bank3
     - 1420.0
     - 967.0
     - bank3_0
     - 9.1
   * - bank4
     - 1461.3
     - 1435.6
     - bank4_0
     - 2.3
   * - bank5
     - 1484.9
     - 1528.6
     - bank5_0
     - 2.5
   * - bank6
     - 2321.7
     - 304.9
     - bank6_0
     - 6.9
   * - bank7
     - 2385.7
     - 394.2
     - bank7_0
     - 0.5
   * - bank8
     - 2449.8
     - 874.3
     - bank8_0
     - 7.1
   * - bank9
     - 2375.9
     - 968.3
     - bank9_0
     - 20.1
   * - bank10
     - 2328.5
     - 1430.7
     - bank10_0
     - 3.5
   * - bank11
     - 2316.3
     - 1525.5
     - bank11_0
     - 4.4

.. list-table:: Spare groups
   :header-rows: 1

   * - group
     - x (um)
     - y (um)
     - area (um2)
   * - bank0_0
     - 1422.8
     - 308.9
     - 293.9
   * - bank0_1
     - 1288.2
     - 300.7
     - 293.9
   * - bank0_2
     - 1553.3
     - 310.5
     - 293.9
   * - bank10_0
     - 2325.6
     - 1428.8
     - 293.9
   * - bank10_1
     - 2186.4
     - 1427.3
     - 293.9
   * - bank10_2
     - 2470.2
     - 1428.6
     - 293.9
   * - bank11_0
     - 2314.9
     - 1529.7
     - 293.9
   * - bank11_1
     - 2192.1
     - 1528.7
     - 293.9
   * - bank11_2
     - 2442.2
     - 1527.4
     - 293.9
   * - bank1_0
     - 1410.6
     - 396.5
     - 293.9
   * - bank1_1
     - 1276.2
     - 394.8
     - 293.9
   * - bank1_2
     - 1551.2
     - 405.2
     - 293.9
   * - bank2_0
     - 1457.5
     - 867.7
     - 293.9
   * - bank2_1
     - 1315.8
     - 882.5
     - 293.9
   * - bank2_2
     - 1602.6
     - 876.5
     - 293.9
   * - bank3_0
     - 1411.5
     - 970.4
     - 293.9
   * - bank3_1
     - 1272.3
     - 963.2
     - 293.9
   * - bank3_2
     - 1573.9
     - 962.7
     - 293.9
   * - bank4_0
     - 1459.0
     - 1436.2
     - 293.9
   * - bank4_1
     - 1326.0
     - 1430.9
     - 293.9
   * - bank4_2
     - 1591.6
     - 1441.7
     - 293.9
   * - bank5_0
     - 1486.2
     - 1526.5
     - 293.9
   * - bank5_1
     - 1351.4
     - 1527.2
     - 293.9
   * - bank5_2
     - 1622.0
     - 1529.8
     - 293.9
   * - bank6_0
     - 2328.4
     - 303.8
     - 293.9
   * - bank6_1
     - 2188.9
     - 308.2
     - 293.9
   * - bank6_2
     - 2455.8
     - 301.2
     - 293.9
   * - bank7_0
     - 2385.2
     - 394.4
     - 293.9
   * - bank7_1
     - 2262.6
     - 397.1
     - 293.9
   * - bank7_2
     - 2509.1
     - 391.6
     - 293.9
   * - bank8_0
     - 2451.3
     - 867.3
     - 293.9
   * - bank8_1
     - 2302.2
     - 858.8
     - 293.9
   * - bank8_2
     - 2598.5
     - 892.7
     - 293.9
   * - bank9_0
     - 2374.7
     - 948.2
     - 293.9
   * - bank9_1
     - 2248.3
     - 973.5
     - 293.9
   * - bank9_2
     - 2512.3
     - 972.9
     - 293.9
   * - peak_0
     - 1660.6
     - 368.1
     - 293.9
   * - peak_1
     - 1520.9
     - 643.8
     - 293.9
   * - peak_2
     - 1729.8
     - 54.8
     - 293.9
   * - peak_3
     - 1727.6
     - 286.2
     - 293.9
   * - peak_4
     - 1737.1
     - 600.9
     - 293.9
   * - peak_5
     - 1853.3
     - 75.5
     - 293.9
   * - peak_6
     - 1847.4
     - 224.7
     - 293.9
   * - peak_7
     - 1851.1
     - 340.9
     - 293.9
   * - peak_8
     - 1850.4
     - 439.7
     - 293.9
   * - peak_9
     - 1850.5
     - 657.1
     - 293.9
   * - peak_10
     - 1959.0
     - 50.2
     - 293.9
   * - peak_11
     - 1949.2
     - 145.5
     - 293.9
   * - peak_12
     - 1943.4
     - 303.6
     - 293.9
   * - peak_13
     - 1942.7
     - 396.3
     - 293.9
   * - peak_14
     - 1963.7
     - 597.7
     - 293.9
   * - peak_15
     - 2066.9
     - 282.8
     - 293.9
   * - peak_16
     - 2393.6
     - 600.0
     - 293.9
   * - peak_17
     - 2143.5
     - 640.5
     - 293.9
   * - peak_18
     - 2406.8
     - 642.7
     - 293.9
   * - peak_19
     - 2606.4
     - 647.4
     - 293.9
   * - peak_20
     - 1711.9
     - 909.9
     - 293.9
   * - peak_21
     - 1862.5
     - 873.4
     - 293.9
   * - peak_22
     - 1819.4
     - 1073.8
     - 293.9
   * - peak_23
     - 1871.8
     - 1022.0
     - 293.9
   * - peak_24
     - 1877.2
     - 1145.9
     - 293.9
   * - peak_25
     - 1773.5
     - 1230.7
     - 293.9
   * - peak_26
     - 1878.0
     - 1298.8
     - 293.9
   * - peak_27
     - 1813.0
     - 1439.4
     - 293.9
   * - peak_28
     - 1820.6
     - 1547.3
     - 293.9
   * - peak_29
     - 1879.7
     - 1577.2
     - 293.9
   * - peak_30
     - 1944.3
     - 930.3
     - 293.9
   * - peak_31
     - 1944.4
     - 1115.2
     - 293.9
   * - peak_32
     - 2071.5
     - 959.2
     - 293.9
   * - peak_33
     - 2306.4
     - 926.2
     - 293.9
   * - peak_34
     - 2489.4
     - 913.2
     - 293.9
   * - peak_35
     - 2015.5
     - 1193.6
     - 293.9
   * - peak_36
     - 2227.0
     - 1200.5
     - 293.9
   * - peak_37
     - 1918.2
     - 1422.8
     - 293.9
   * - peak_38
     - 1951.5
     - 1437.1
     - 293.9
   * - peak_39
     - 2075.3
     - 1455.2
     - 293.9
   * - vote_0
     - 741.1
     - 688.4
     - 293.9
   * - vote_1
     - 899.3
     - 614.1
     - 293.9
   * - vote_2
     - 875.4
     - 703.8
     - 293.9
   * - vote_3
     - 687.6
     - 818.0
     - 293.9
   * - vote_4
     - 773.0
     - 817.5
     - 293.9
   * - vote_5
     - 884.6
     - 791.6
     - 293.9
   * - vote_6
     - 890.3
     - 865.9
     - 293.9
   * - vote_7
     - 717.8
     - 976.3
     - 293.9
   * - vote_8
     - 803.2
     - 979.4
     - 293.9
   * - vote_9
     - 904.1
     - 928.0
     - 293.9
   * - vote_10
     - 892.9
     - 1006.5
     - 293.9
   * - vote_11
     - 731.9
     - 1110.7
     - 293.9
   * - vote_12
     - 878.3
     - 1116.0
     - 293.9
   * - vote_13
     - 814.6
     - 1178.1
     - 293.9
   * - vote_14
     - 935.2
     - 1266.7
     - 293.9
   * - vote_15
     - 997.0
     - 533.6
     - 293.9
   * - vote_16
     - 994.4
     - 674.2
     - 293.9
   * - vote_17
     - 992.8
     - 821.8
     - 293.9
   * - vote_18
     - 989.4
     - 958.1
     - 293.9
   * - vote_19
     - 997.0
     - 1095.8
     - 293.9
   * - vote_20
     - 992.3
     - 1236.5
     - 293.9
   * - vote_21
     - 992.6
     - 1373.7
     - 293.9
   * - vote_22
     - 1085.7
     - 628.7
     - 293.9
   * - vote_23
     - 1136.4
     - 891.8
     - 293.9
   * - vote_24
     - 1144.8
     - 941.0
     - 293.9
   * - vote_25
     - 1061.5
     - 1229.7
     - 293.9
   * - vote_26
     - 1272.8
     - 852.1
     - 293.9
   * - vote_27
     - 1442.9
     - 854.7
     - 293.9
   * - vote_28
     - 1268.3
     - 983.0
     - 293.9
   * - vote_29
     - 1436.0
     - 1175.7
     - 293.9
