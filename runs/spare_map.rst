Spare cells
===========

The 124 spare groups take 2.93% of the standard-cell area. The nearest
group lies at most 19.5 um from the centre of each bank's pipeline cells.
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
     - 1547.1
     - 310.2
     - bank0_0
     - 3.6
   * - bank1
     - 1525.3
     - 387.6
     - bank1_0
     - 4.1
   * - bank2
     - 1517.8
     - 869.0
     - bank2_0
     - 1.7
   * - bank3
     - 1504.6
     - 961.5
     - bank3_0
     - 6.3
   * - bank4
     - 1507.6
     - 1435.2
     - bank4_0
     - 7.4
   * - bank5
     - 1536.0
     - 1516.1
     - bank5_0
     - 3.8
   * - bank6
     - 2395.1
     - 308.5
     - bank6_0
     - 1.9
   * - bank7
     - 2404.2
     - 382.9
     - bank7_0
     - 2.7
   * - bank8
     - 2433.5
     - 865.2
     - bank8_0
     - 16.0
   * - bank9
     - 2397.9
     - 960.4
     - bank9_0
     - 8.0
   * - bank10
     - 2478.8
     - 1447.0
     - bank10_0
     - 19.5
   * - bank11
     - 2405.1
     - 1516.9
     - bank11_0
     - 5.1

.. list-table:: Spare groups
   :header-rows: 1

   * - group
     - x (um)
     - y (um)
     - area (um2)
   * - bank0_0
     - 1544.0
     - 308.2
     - 293.9
   * - bank0_1
     - 1335.3
     - 316.3
     - 293.9
   * - bank0_2
     - 1563.2
     - 308.1
     - 293.9
   * - bank0_3
     - 1737.1
     - 305.8
     - 293.9
   * - bank10_0
     - 2494.0
     - 1459.2
     - 293.9
   * - bank10_1
     - 2305.8
     - 1431.6
     - 293.9
   * - bank10_2
     - 2510.9
     - 1472.5
     - 293.9
   * - bank10_3
     - 2612.8
     - 1465.2
     - 293.9
   * - bank11_0
     - 2410.0
     - 1515.2
     - 293.9
   * - bank11_1
     - 2200.6
     - 1533.6
     - 293.9
   * - bank11_2
     - 2428.0
     - 1493.0
     - 293.9
   * - bank11_3
     - 2578.6
     - 1520.1
     - 293.9
   * - bank1_0
     - 1523.0
     - 391.1
     - 293.9
   * - bank1_1
     - 1322.8
     - 392.9
     - 293.9
   * - bank1_2
     - 1549.4
     - 380.9
     - 293.9
   * - bank1_3
     - 1697.5
     - 386.6
     - 293.9
   * - bank2_0
     - 1516.9
     - 870.5
     - 293.9
   * - bank2_1
     - 1293.9
     - 863.6
     - 293.9
   * - bank2_2
     - 1543.2
     - 872.3
     - 293.9
   * - bank2_3
     - 1711.0
     - 873.9
     - 293.9
   * - bank3_0
     - 1504.1
     - 967.8
     - 293.9
   * - bank3_1
     - 1288.9
     - 964.3
     - 293.9
   * - bank3_2
     - 1517.6
     - 958.4
     - 293.9
   * - bank3_3
     - 1697.4
     - 963.5
     - 293.9
   * - bank4_0
     - 1508.5
     - 1442.6
     - 293.9
   * - bank4_1
     - 1308.9
     - 1437.3
     - 293.9
   * - bank4_2
     - 1510.8
     - 1442.7
     - 293.9
   * - bank4_3
     - 1693.3
     - 1438.5
     - 293.9
   * - bank5_0
     - 1539.6
     - 1514.9
     - 293.9
   * - bank5_1
     - 1332.9
     - 1484.1
     - 293.9
   * - bank5_2
     - 1544.5
     - 1520.0
     - 293.9
   * - bank5_3
     - 1716.6
     - 1522.8
     - 293.9
   * - bank6_0
     - 2393.3
     - 308.1
     - 293.9
   * - bank6_1
     - 2174.4
     - 300.8
     - 293.9
   * - bank6_2
     - 2415.2
     - 316.8
     - 293.9
   * - bank6_3
     - 2592.4
     - 300.7
     - 293.9
   * - bank7_0
     - 2401.9
     - 384.2
     - 293.9
   * - bank7_1
     - 2205.1
     - 398.8
     - 293.9
   * - bank7_2
     - 2410.1
     - 373.5
     - 293.9
   * - bank7_3
     - 2600.5
     - 380.7
     - 293.9
   * - bank8_0
     - 2424.7
     - 878.5
     - 293.9
   * - bank8_1
     - 2236.9
     - 854.7
     - 293.9
   * - bank8_2
     - 2465.3
     - 884.9
     - 293.9
   * - bank8_3
     - 2596.1
     - 879.2
     - 293.9
   * - bank9_0
     - 2395.5
     - 968.1
     - 293.9
   * - bank9_1
     - 2190.5
     - 969.7
     - 293.9
   * - bank9_2
     - 2416.7
     - 956.8
     - 293.9
   * - bank9_3
     - 2584.6
     - 960.2
     - 293.9
   * - peak_0
     - 1047.2
     - 1142.1
     - 293.9
   * - peak_1
     - 1039.0
     - 1234.8
     - 293.9
   * - peak_2
     - 960.3
     - 1383.2
     - 293.9
   * - peak_3
     - 1022.7
     - 1385.0
     - 293.9
   * - peak_4
     - 1126.4
     - 1432.9
     - 293.9
   * - peak_5
     - 1769.8
     - 662.2
     - 293.9
   * - peak_6
     - 1845.8
     - 780.4
     - 293.9
   * - peak_7
     - 1510.0
     - 1164.3
     - 293.9
   * - peak_8
     - 1805.1
     - 1174.7
     - 293.9
   * - peak_9
     - 1831.0
     - 1325.9
     - 293.9
   * - peak_10
     - 796.1
     - 1502.6
     - 293.9
   * - peak_11
     - 854.8
     - 1549.7
     - 293.9
   * - peak_12
     - 990.7
     - 1528.5
     - 293.9
   * - peak_13
     - 992.6
     - 1633.0
     - 293.9
   * - peak_14
     - 1001.7
     - 1732.1
     - 293.9
   * - peak_15
     - 1135.7
     - 1497.1
     - 293.9
   * - peak_16
     - 1066.0
     - 1615.1
     - 293.9
   * - peak_17
     - 1131.5
     - 1773.9
     - 293.9
   * - peak_18
     - 1238.2
     - 1729.0
     - 293.9
   * - peak_19
     - 1464.0
     - 1730.3
     - 293.9
   * - peak_20
     - 1843.4
     - 1671.0
     - 293.9
   * - peak_21
     - 1950.7
     - 584.5
     - 293.9
   * - peak_22
     - 1915.2
     - 674.6
     - 293.9
   * - peak_23
     - 2049.0
     - 412.6
     - 293.9
   * - peak_24
     - 2117.0
     - 412.4
     - 293.9
   * - peak_25
     - 2302.5
     - 632.8
     - 293.9
   * - peak_26
     - 1926.2
     - 840.6
     - 293.9
   * - peak_27
     - 1933.7
     - 945.2
     - 293.9
   * - peak_28
     - 1947.1
     - 1181.9
     - 293.9
   * - peak_29
     - 2121.9
     - 951.3
     - 293.9
   * - peak_30
     - 2252.0
     - 1164.0
     - 293.9
   * - peak_31
     - 2527.3
     - 928.5
     - 293.9
   * - peak_32
     - 1889.7
     - 1267.9
     - 293.9
   * - peak_33
     - 1891.1
     - 1378.1
     - 293.9
   * - peak_34
     - 1937.2
     - 1331.6
     - 293.9
   * - peak_35
     - 2047.9
     - 1415.6
     - 293.9
   * - peak_36
     - 2218.6
     - 1418.9
     - 293.9
   * - peak_37
     - 1913.2
     - 1525.6
     - 293.9
   * - peak_38
     - 1908.9
     - 1650.1
     - 293.9
   * - peak_39
     - 1909.0
     - 1755.5
     - 293.9
   * - peak_40
     - 1950.4
     - 1680.9
     - 293.9
   * - peak_41
     - 2164.6
     - 1484.1
     - 293.9
   * - peak_42
     - 2085.6
     - 1731.7
     - 293.9
   * - vote_0
     - 651.9
     - 301.5
     - 293.9
   * - vote_1
     - 859.2
     - 285.7
     - 293.9
   * - vote_2
     - 969.4
     - 93.6
     - 293.9
   * - vote_3
     - 978.0
     - 252.2
     - 293.9
   * - vote_4
     - 670.7
     - 617.7
     - 293.9
   * - vote_5
     - 935.3
     - 539.0
     - 293.9
   * - vote_6
     - 979.7
     - 429.2
     - 293.9
   * - vote_7
     - 976.9
     - 589.1
     - 293.9
   * - vote_8
     - 588.3
     - 688.2
     - 293.9
   * - vote_9
     - 713.9
     - 693.1
     - 293.9
   * - vote_10
     - 840.9
     - 689.7
     - 293.9
   * - vote_11
     - 962.0
     - 687.2
     - 293.9
   * - vote_12
     - 675.1
     - 756.1
     - 293.9
   * - vote_13
     - 902.7
     - 758.9
     - 293.9
   * - vote_14
     - 830.4
     - 800.1
     - 293.9
   * - vote_15
     - 892.0
     - 925.2
     - 293.9
   * - vote_16
     - 1068.3
     - 63.5
     - 293.9
   * - vote_17
     - 1190.8
     - 61.2
     - 293.9
   * - vote_18
     - 1030.6
     - 213.4
     - 293.9
   * - vote_19
     - 1147.1
     - 284.4
     - 293.9
   * - vote_20
     - 1310.8
     - 96.4
     - 293.9
   * - vote_21
     - 1455.9
     - 98.0
     - 293.9
   * - vote_22
     - 1872.6
     - 231.0
     - 293.9
   * - vote_23
     - 1931.5
     - 222.4
     - 293.9
   * - vote_24
     - 1069.3
     - 379.7
     - 293.9
   * - vote_25
     - 1043.6
     - 536.5
     - 293.9
   * - vote_26
     - 1074.0
     - 638.2
     - 293.9
   * - vote_27
     - 1042.5
     - 751.3
     - 293.9
   * - vote_28
     - 1435.7
     - 330.6
     - 293.9
   * - vote_29
     - 1903.5
     - 368.9
     - 293.9
   * - vote_30
     - 1505.7
     - 610.0
     - 293.9
   * - vote_31
     - 1899.5
     - 443.8
     - 293.9
   * - vote_32
     - 1936.8
     - 547.7
     - 293.9
