Spare cells
===========

The 107 spare groups take 2.99% of the standard-cell area. The nearest
group lies at most 25.7 um from the centre of each bank's pipeline cells.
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
     - 1489.0
     - 303.3
     - bank0_0
     - 4.8
   * - bank1
     - 1484.6
     - 397.8
     - bank1_0
     - 5.3
   * - bank2
     - 1476.4
     - 856.6
     - bank2_0
     - 5.7
   * - bank3
     - 1458.7
     - 954.7
     - bank3_0
     - 1.2
   * - bank4
     - 1373.3
     - 1430.8
     - bank4_0
     - 11.6
   * - bank5
     - 1374.9
     - 1524.1
     - bank5_0
     - 2.2
   * - bank6
     - 2301.7
     - 304.0
     - bank6_0
     - 0.7
   * - bank7
     - 2317.7
     - 399.4
     - bank7_0
     - 1.7
   * - bank8
     - 2428.2
     - 857.6
     - bank8_0
     - 25.7
   * - bank9
     - 2450.5
     - 953.2
     - bank9_0
     - 2.5
   * - bank10
     - 2401.0
     - 1432.4
     - bank10_0
     - 0.5
   * - bank11
     - 2363.0
     - 1524.2
     - bank11_0
     - 4.7

.. list-table:: Spare groups
   :header-rows: 1

   * - group
     - x (um)
     - y (um)
     - area (um2)
   * - bank0_0
     - 1489.4
     - 298.5
     - 293.9
   * - bank0_1
     - 1346.9
     - 301.8
     - 293.9
   * - bank0_2
     - 1630.1
     - 304.6
     - 293.9
   * - bank10_0
     - 2401.4
     - 1432.4
     - 293.9
   * - bank10_1
     - 2271.2
     - 1427.8
     - 293.9
   * - bank10_2
     - 2528.2
     - 1433.4
     - 293.9
   * - bank11_0
     - 2358.4
     - 1525.2
     - 293.9
   * - bank11_1
     - 2224.8
     - 1522.9
     - 293.9
   * - bank11_2
     - 2500.1
     - 1526.1
     - 293.9
   * - bank1_0
     - 1481.7
     - 402.2
     - 293.9
   * - bank1_1
     - 1342.9
     - 405.4
     - 293.9
   * - bank1_2
     - 1626.7
     - 395.5
     - 293.9
   * - bank2_0
     - 1470.8
     - 857.5
     - 293.9
   * - bank2_1
     - 1311.4
     - 854.0
     - 293.9
   * - bank2_2
     - 1640.1
     - 861.9
     - 293.9
   * - bank3_0
     - 1458.4
     - 953.5
     - 293.9
   * - bank3_1
     - 1332.6
     - 964.8
     - 293.9
   * - bank3_2
     - 1593.8
     - 948.7
     - 293.9
   * - bank4_0
     - 1373.3
     - 1442.4
     - 293.9
   * - bank4_1
     - 1256.3
     - 1433.5
     - 293.9
   * - bank4_2
     - 1493.7
     - 1423.2
     - 293.9
   * - bank5_0
     - 1372.9
     - 1524.9
     - 293.9
   * - bank5_1
     - 1245.1
     - 1526.7
     - 293.9
   * - bank5_2
     - 1502.1
     - 1526.9
     - 293.9
   * - bank6_0
     - 2301.0
     - 304.0
     - 293.9
   * - bank6_1
     - 2173.2
     - 308.2
     - 293.9
   * - bank6_2
     - 2428.7
     - 306.1
     - 293.9
   * - bank7_0
     - 2317.1
     - 400.9
     - 293.9
   * - bank7_1
     - 2173.8
     - 404.0
     - 293.9
   * - bank7_2
     - 2461.2
     - 400.9
     - 293.9
   * - bank8_0
     - 2425.3
     - 883.1
     - 293.9
   * - bank8_1
     - 2298.6
     - 852.7
     - 293.9
   * - bank8_2
     - 2561.2
     - 859.3
     - 293.9
   * - bank9_0
     - 2452.0
     - 951.2
     - 293.9
   * - bank9_1
     - 2326.6
     - 965.1
     - 293.9
   * - bank9_2
     - 2580.8
     - 941.5
     - 293.9
   * - peak_0
     - 1860.9
     - 255.5
     - 293.9
   * - peak_1
     - 1849.5
     - 365.4
     - 293.9
   * - peak_2
     - 1856.3
     - 474.6
     - 293.9
   * - peak_3
     - 1855.5
     - 594.9
     - 293.9
   * - peak_4
     - 1866.8
     - 701.2
     - 293.9
   * - peak_5
     - 1719.2
     - 888.4
     - 293.9
   * - peak_6
     - 1719.5
     - 962.0
     - 293.9
   * - peak_7
     - 1869.7
     - 793.4
     - 293.9
   * - peak_8
     - 1867.3
     - 909.6
     - 293.9
   * - peak_9
     - 1866.3
     - 1048.9
     - 293.9
   * - peak_10
     - 2004.9
     - 312.8
     - 293.9
   * - peak_11
     - 1949.4
     - 418.7
     - 293.9
   * - peak_12
     - 1949.2
     - 654.5
     - 293.9
   * - peak_13
     - 2096.1
     - 629.4
     - 293.9
   * - peak_14
     - 2265.4
     - 620.8
     - 293.9
   * - peak_15
     - 1935.6
     - 818.7
     - 293.9
   * - peak_16
     - 1933.8
     - 1002.4
     - 293.9
   * - peak_17
     - 2078.5
     - 889.2
     - 293.9
   * - peak_18
     - 2231.6
     - 920.4
     - 293.9
   * - peak_19
     - 2412.3
     - 934.2
     - 293.9
   * - peak_20
     - 1492.5
     - 1205.4
     - 293.9
   * - peak_21
     - 1672.3
     - 1232.4
     - 293.9
   * - peak_22
     - 1633.5
     - 1466.4
     - 293.9
   * - peak_23
     - 1667.7
     - 1548.4
     - 293.9
   * - peak_24
     - 1711.3
     - 1786.2
     - 293.9
   * - peak_25
     - 1871.4
     - 1344.0
     - 293.9
   * - peak_26
     - 1853.7
     - 1454.4
     - 293.9
   * - peak_27
     - 1857.5
     - 1561.2
     - 293.9
   * - peak_28
     - 1849.6
     - 1690.1
     - 293.9
   * - peak_29
     - 1840.5
     - 1771.1
     - 293.9
   * - peak_30
     - 1973.2
     - 1199.8
     - 293.9
   * - peak_31
     - 1952.6
     - 1399.3
     - 293.9
   * - peak_32
     - 1975.3
     - 1510.1
     - 293.9
   * - peak_33
     - 1945.6
     - 1684.2
     - 293.9
   * - peak_34
     - 1982.2
     - 1781.4
     - 293.9
   * - peak_35
     - 2100.6
     - 1230.2
     - 293.9
   * - peak_36
     - 2088.7
     - 1545.3
     - 293.9
   * - peak_37
     - 2406.0
     - 1175.0
     - 293.9
   * - peak_38
     - 2410.1
     - 1196.5
     - 293.9
   * - peak_39
     - 2392.6
     - 1230.4
     - 293.9
   * - vote_0
     - 935.2
     - 477.5
     - 293.9
   * - vote_1
     - 764.3
     - 676.0
     - 293.9
   * - vote_2
     - 895.8
     - 662.1
     - 293.9
   * - vote_3
     - 724.5
     - 789.1
     - 293.9
   * - vote_4
     - 799.6
     - 796.8
     - 293.9
   * - vote_5
     - 900.9
     - 764.8
     - 293.9
   * - vote_6
     - 903.2
     - 845.0
     - 293.9
   * - vote_7
     - 755.2
     - 944.6
     - 293.9
   * - vote_8
     - 750.6
     - 1014.8
     - 293.9
   * - vote_9
     - 888.8
     - 919.9
     - 293.9
   * - vote_10
     - 893.4
     - 1015.6
     - 293.9
   * - vote_11
     - 749.9
     - 1101.0
     - 293.9
   * - vote_12
     - 892.9
     - 1093.3
     - 293.9
   * - vote_13
     - 797.6
     - 1181.6
     - 293.9
   * - vote_14
     - 933.9
     - 1227.8
     - 293.9
   * - vote_15
     - 1000.6
     - 368.1
     - 293.9
   * - vote_16
     - 1007.4
     - 495.9
     - 293.9
   * - vote_17
     - 1003.1
     - 629.9
     - 293.9
   * - vote_18
     - 995.2
     - 754.8
     - 293.9
   * - vote_19
     - 992.6
     - 864.4
     - 293.9
   * - vote_20
     - 1002.7
     - 1028.1
     - 293.9
   * - vote_21
     - 1002.7
     - 1175.7
     - 293.9
   * - vote_22
     - 1002.1
     - 1304.7
     - 293.9
   * - vote_23
     - 1064.4
     - 548.5
     - 293.9
   * - vote_24
     - 1134.8
     - 870.8
     - 293.9
   * - vote_25
     - 1147.3
     - 917.1
     - 293.9
   * - vote_26
     - 1105.2
     - 1164.3
     - 293.9
   * - vote_27
     - 1309.6
     - 869.5
     - 293.9
   * - vote_28
     - 1494.0
     - 665.0
     - 293.9
   * - vote_29
     - 1293.8
     - 931.3
     - 293.9
   * - vote_30
     - 1471.2
     - 961.8
     - 293.9
