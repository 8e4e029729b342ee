Spare cells
===========

The 123 spare groups take 2.96% of the standard-cell area. The nearest
group lies at most 26.1 um from the centre of each bank's pipeline cells.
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
     - 1490.5
     - 308.4
     - bank0_0
     - 1.8
   * - bank1
     - 1474.0
     - 391.5
     - bank1_0
     - 4.3
   * - bank2
     - 1446.1
     - 865.1
     - bank2_0
     - 19.4
   * - bank3
     - 1509.3
     - 946.5
     - bank3_0
     - 3.0
   * - bank4
     - 1510.3
     - 1430.9
     - bank4_0
     - 8.9
   * - bank5
     - 1529.9
     - 1505.2
     - bank5_0
     - 6.1
   * - bank6
     - 2424.0
     - 308.5
     - bank6_0
     - 1.9
   * - bank7
     - 2450.7
     - 377.9
     - bank7_0
     - 9.5
   * - bank8
     - 2437.2
     - 867.5
     - bank8_0
     - 1.2
   * - bank9
     - 2411.5
     - 955.3
     - bank9_0
     - 4.0
   * - bank10
     - 2436.9
     - 1443.7
     - bank10_0
     - 26.1
   * - bank11
     - 2332.3
     - 1511.5
     - bank11_0
     - 2.6

.. list-table:: Spare groups
   :header-rows: 1

   * - group
     - x (um)
     - y (um)
     - area (um2)
   * - bank0_0
     - 1488.8
     - 307.9
     - 293.9
   * - bank0_1
     - 1273.6
     - 328.0
     - 293.9
   * - bank0_2
     - 1496.8
     - 307.1
     - 293.9
   * - bank0_3
     - 1701.9
     - 293.9
     - 293.9
   * - bank10_0
     - 2421.6
     - 1464.8
     - 293.9
   * - bank10_1
     - 2256.9
     - 1434.5
     - 293.9
   * - bank10_2
     - 2476.3
     - 1461.1
     - 293.9
   * - bank10_3
     - 2591.7
     - 1453.4
     - 293.9
   * - bank11_0
     - 2332.0
     - 1509.0
     - 293.9
   * - bank11_1
     - 2160.0
     - 1528.8
     - 293.9
   * - bank11_2
     - 2351.2
     - 1497.8
     - 293.9
   * - bank11_3
     - 2494.2
     - 1507.6
     - 293.9
   * - bank1_0
     - 1473.3
     - 395.7
     - 293.9
   * - bank1_1
     - 1261.8
     - 400.3
     - 293.9
   * - bank1_2
     - 1489.9
     - 390.1
     - 293.9
   * - bank1_3
     - 1673.0
     - 387.9
     - 293.9
   * - bank2_0
     - 1439.8
     - 883.5
     - 293.9
   * - bank2_1
     - 1266.0
     - 869.8
     - 293.9
   * - bank2_2
     - 1458.5
     - 880.5
     - 293.9
   * - bank2_3
     - 1614.3
     - 863.2
     - 293.9
   * - bank3_0
     - 1509.2
     - 949.5
     - 293.9
   * - bank3_1
     - 1282.4
     - 951.0
     - 293.9
   * - bank3_2
     - 1543.9
     - 950.2
     - 293.9
   * - bank3_3
     - 1708.1
     - 941.6
     - 293.9
   * - bank4_0
     - 1506.9
     - 1422.7
     - 293.9
   * - bank4_1
     - 1301.3
     - 1450.8
     - 293.9
   * - bank4_2
     - 1515.4
     - 1439.3
     - 293.9
   * - bank4_3
     - 1700.3
     - 1426.5
     - 293.9
   * - bank5_0
     - 1525.9
     - 1500.6
     - 293.9
   * - bank5_1
     - 1292.5
     - 1462.4
     - 293.9
   * - bank5_2
     - 1558.4
     - 1522.3
     - 293.9
   * - bank5_3
     - 1726.8
     - 1512.7
     - 293.9
   * - bank6_0
     - 2422.1
     - 308.4
     - 293.9
   * - bank6_1
     - 2226.9
     - 304.6
     - 293.9
   * - bank6_2
     - 2447.5
     - 308.7
     - 293.9
   * - bank6_3
     - 2594.1
     - 305.1
     - 293.9
   * - bank7_0
     - 2457.7
     - 384.3
     - 293.9
   * - bank7_1
     - 2245.6
     - 394.5
     - 293.9
   * - bank7_2
     - 2482.2
     - 387.8
     - 293.9
   * - bank7_3
     - 2622.3
     - 351.5
     - 293.9
   * - bank8_0
     - 2438.0
     - 866.7
     - 293.9
   * - bank8_1
     - 2236.0
     - 859.5
     - 293.9
   * - bank8_2
     - 2474.7
     - 877.0
     - 293.9
   * - bank8_3
     - 2596.1
     - 875.4
     - 293.9
   * - bank9_0
     - 2411.7
     - 951.3
     - 293.9
   * - bank9_1
     - 2201.5
     - 961.0
     - 293.9
   * - bank9_2
     - 2426.1
     - 957.1
     - 293.9
   * - bank9_3
     - 2596.2
     - 952.6
     - 293.9
   * - peak_0
     - 743.8
     - 307.6
     - 293.9
   * - peak_1
     - 942.9
     - 205.2
     - 293.9
   * - peak_2
     - 1004.7
     - 80.3
     - 293.9
   * - peak_3
     - 1001.4
     - 164.3
     - 293.9
   * - peak_4
     - 1013.4
     - 283.9
     - 293.9
   * - peak_5
     - 934.9
     - 396.3
     - 293.9
   * - peak_6
     - 1012.7
     - 423.8
     - 293.9
   * - peak_7
     - 992.5
     - 527.5
     - 293.9
   * - peak_8
     - 990.5
     - 594.4
     - 293.9
   * - peak_9
     - 1018.2
     - 738.0
     - 293.9
   * - peak_10
     - 1114.3
     - 51.4
     - 293.9
   * - peak_11
     - 1065.8
     - 233.1
     - 293.9
   * - peak_12
     - 1218.7
     - 82.7
     - 293.9
   * - peak_13
     - 1422.0
     - 102.1
     - 293.9
   * - peak_14
     - 1830.7
     - 175.4
     - 293.9
   * - peak_15
     - 1218.4
     - 636.4
     - 293.9
   * - peak_16
     - 1819.9
     - 464.5
     - 293.9
   * - peak_17
     - 1733.1
     - 621.5
     - 293.9
   * - peak_18
     - 1280.3
     - 665.7
     - 293.9
   * - peak_19
     - 1817.4
     - 788.8
     - 293.9
   * - peak_20
     - 1819.1
     - 1132.8
     - 293.9
   * - peak_21
     - 1892.2
     - 77.0
     - 293.9
   * - peak_22
     - 1889.4
     - 208.0
     - 293.9
   * - peak_23
     - 1892.7
     - 329.9
     - 293.9
   * - peak_24
     - 1883.5
     - 470.4
     - 293.9
   * - peak_25
     - 1893.7
     - 576.0
     - 293.9
   * - peak_26
     - 2026.6
     - 38.9
     - 293.9
   * - peak_27
     - 1951.1
     - 199.4
     - 293.9
   * - peak_28
     - 2089.6
     - 293.1
     - 293.9
   * - peak_29
     - 1955.1
     - 476.2
     - 293.9
   * - peak_30
     - 2087.7
     - 417.9
     - 293.9
   * - peak_31
     - 2267.5
     - 601.8
     - 293.9
   * - peak_32
     - 1895.0
     - 716.8
     - 293.9
   * - peak_33
     - 1895.8
     - 868.8
     - 293.9
   * - peak_34
     - 1955.4
     - 773.8
     - 293.9
   * - peak_35
     - 2109.2
     - 872.1
     - 293.9
   * - peak_36
     - 2320.1
     - 650.4
     - 293.9
   * - peak_37
     - 1882.2
     - 1087.1
     - 293.9
   * - peak_38
     - 1947.8
     - 1095.0
     - 293.9
   * - peak_39
     - 2241.1
     - 1167.4
     - 293.9
   * - peak_40
     - 1918.5
     - 1280.8
     - 293.9
   * - peak_41
     - 2078.7
     - 1458.8
     - 293.9
   * - peak_42
     - 2223.5
     - 1215.9
     - 293.9
   * - vote_0
     - 934.2
     - 994.7
     - 293.9
   * - vote_1
     - 892.5
     - 1107.8
     - 293.9
   * - vote_2
     - 727.8
     - 1153.3
     - 293.9
   * - vote_3
     - 939.0
     - 1153.1
     - 293.9
   * - vote_4
     - 782.6
     - 1193.2
     - 293.9
   * - vote_5
     - 944.9
     - 1302.5
     - 293.9
   * - vote_6
     - 1002.8
     - 1252.4
     - 293.9
   * - vote_7
     - 1002.1
     - 1382.2
     - 293.9
   * - vote_8
     - 276.9
     - 1520.1
     - 293.9
   * - vote_9
     - 466.0
     - 1523.4
     - 293.9
   * - vote_10
     - 650.4
     - 1522.9
     - 293.9
   * - vote_11
     - 840.2
     - 1539.7
     - 293.9
   * - vote_12
     - 982.0
     - 1457.5
     - 293.9
   * - vote_13
     - 987.8
     - 1545.9
     - 293.9
   * - vote_14
     - 986.6
     - 1646.2
     - 293.9
   * - vote_15
     - 989.8
     - 1756.6
     - 293.9
   * - vote_16
     - 1259.2
     - 1229.7
     - 293.9
   * - vote_17
     - 1120.9
     - 1405.1
     - 293.9
   * - vote_18
     - 1165.4
     - 1475.1
     - 293.9
   * - vote_19
     - 1370.9
     - 1485.8
     - 293.9
   * - vote_20
     - 1838.2
     - 1123.7
     - 293.9
   * - vote_21
     - 1884.2
     - 1323.1
     - 293.9
   * - vote_22
     - 1844.1
     - 1463.3
     - 293.9
   * - vote_23
     - 1947.0
     - 1456.9
     - 293.9
   * - vote_24
     - 1066.6
     - 1589.5
     - 293.9
   * - vote_25
     - 1122.1
     - 1771.8
     - 293.9
   * - vote_26
     - 1294.7
     - 1731.2
     - 293.9
   * - vote_27
     - 1303.7
     - 1779.0
     - 293.9
   * - vote_28
     - 1472.2
     - 1754.8
     - 293.9
   * - vote_29
     - 1630.1
     - 1731.0
     - 293.9
   * - vote_30
     - 1868.3
     - 1589.2
     - 293.9
   * - vote_31
     - 1935.0
     - 1584.9
     - 293.9
