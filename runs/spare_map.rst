Spare cells
===========

The 114 spare groups take 2.98% of the standard-cell area. The nearest
group lies at most 37.7 um from the centre of each bank's pipeline cells.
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
     - 1515.7
     - 304.4
     - bank0_0
     - 2.4
   * - bank1
     - 1472.7
     - 396.8
     - bank1_0
     - 4.4
   * - bank2
     - 1443.4
     - 866.7
     - bank2_0
     - 2.7
   * - bank3
     - 1475.5
     - 965.4
     - bank3_0
     - 4.1
   * - bank4
     - 1526.9
     - 1375.0
     - bank4_0
     - 37.7
   * - bank5
     - 1613.8
     - 1536.0
     - bank5_0
     - 3.5
   * - bank6
     - 2340.4
     - 303.3
     - bank6_0
     - 5.2
   * - bank7
     - 2358.6
     - 406.5
     - bank7_0
     - 3.3
   * - bank8
     - 2364.1
     - 864.6
     - bank8_0
     - 2.6
   * - bank9
     - 2412.0
     - 956.5
     - bank9_0
     - 2.1
   * - bank10
     - 2357.2
     - 1433.1
     - bank10_0
     - 0.9
   * - bank11
     - 2334.4
     - 1529.3
     - bank11_0
     - 3.3

.. list-table:: Spare groups
   :header-rows: 1

   * - group
     - x (um)
     - y (um)
     - area (um2)
   * - bank0_0
     - 1513.4
     - 304.8
     - 293.9
   * - bank0_1
     - 1380.7
     - 301.2
     - 293.9
   * - bank0_2
     - 1647.2
     - 307.9
     - 293.9
   * - bank10_0
     - 2358.0
     - 1432.9
     - 293.9
   * - bank10_1
     - 2232.8
     - 1434.2
     - 293.9
   * - bank10_2
     - 2482.9
     - 1436.6
     - 293.9
   * - bank11_0
     - 2334.5
     - 1526.1
     - 293.9
   * - bank11_1
     - 2205.5
     - 1529.5
     - 293.9
   * - bank11_2
     - 2465.8
     - 1529.8
     - 293.9
   * - bank1_0
     - 1468.4
     - 396.2
     - 293.9
   * - bank1_1
     - 1347.8
     - 396.0
     - 293.9
   * - bank1_2
     - 1599.9
     - 401.4
     - 293.9
   * - bank2_0
     - 1443.0
     - 864.1
     - 293.9
   * - bank2_1
     - 1321.1
     - 863.9
     - 293.9
   * - bank2_2
     - 1565.4
     - 869.0
     - 293.9
   * - bank3_0
     - 1475.7
     - 969.6
     - 293.9
   * - bank3_1
     - 1326.9
     - 966.9
     - 293.9
   * - bank3_2
     - 1629.0
     - 968.1
     - 293.9
   * - bank4_0
     - 1524.3
     - 1412.7
     - 293.9
   * - bank4_1
     - 1401.2
     - 1410.0
     - 293.9
   * - bank4_2
     - 1639.4
     - 1414.0
     - 293.9
   * - bank5_0
     - 1611.3
     - 1538.4
     - 293.9
   * - bank5_1
     - 1477.6
     - 1540.0
     - 293.9
   * - bank5_2
     - 1752.8
     - 1535.6
     - 293.9
   * - bank6_0
     - 2343.5
     - 307.4
     - 293.9
   * - bank6_1
     - 2209.0
     - 303.5
     - 293.9
   * - bank6_2
     - 2468.0
     - 305.3
     - 293.9
   * - bank7_0
     - 2361.6
     - 408.0
     - 293.9
   * - bank7_1
     - 2226.7
     - 406.7
     - 293.9
   * - bank7_2
     - 2491.9
     - 404.4
     - 293.9
   * - bank8_0
     - 2365.7
     - 862.6
     - 293.9
   * - bank8_1
     - 2231.6
     - 866.4
     - 293.9
   * - bank8_2
     - 2492.4
     - 863.9
     - 293.9
   * - bank9_0
     - 2414.0
     - 956.1
     - 293.9
   * - bank9_1
     - 2296.5
     - 958.2
     - 293.9
   * - bank9_2
     - 2527.0
     - 954.9
     - 293.9
   * - peak_0
     - 1482.5
     - 664.2
     - 293.9
   * - peak_1
     - 1216.3
     - 1223.7
     - 293.9
   * - peak_2
     - 961.2
     - 1373.7
     - 293.9
   * - peak_3
     - 1030.8
     - 1371.9
     - 293.9
   * - peak_4
     - 1240.0
     - 1423.2
     - 293.9
   * - peak_5
     - 1679.5
     - 635.9
     - 293.9
   * - peak_6
     - 1731.5
     - 846.8
     - 293.9
   * - peak_7
     - 1697.4
     - 908.4
     - 293.9
   * - peak_8
     - 1819.5
     - 1053.4
     - 293.9
   * - peak_9
     - 1726.0
     - 1189.3
     - 293.9
   * - peak_10
     - 1818.4
     - 1283.5
     - 293.9
   * - peak_11
     - 876.4
     - 1517.3
     - 293.9
   * - peak_12
     - 1005.2
     - 1470.5
     - 293.9
   * - peak_13
     - 1011.1
     - 1556.1
     - 293.9
   * - peak_14
     - 997.8
     - 1628.9
     - 293.9
   * - peak_15
     - 979.5
     - 1721.5
     - 293.9
   * - peak_16
     - 1057.1
     - 1741.3
     - 293.9
   * - peak_17
     - 1203.9
     - 1469.0
     - 293.9
   * - peak_18
     - 1214.6
     - 1547.1
     - 293.9
   * - peak_19
     - 1198.8
     - 1777.2
     - 293.9
   * - peak_20
     - 1295.3
     - 1546.9
     - 293.9
   * - peak_21
     - 1334.1
     - 1547.9
     - 293.9
   * - peak_22
     - 1429.9
     - 1528.4
     - 293.9
   * - peak_23
     - 1997.5
     - 381.4
     - 293.9
   * - peak_24
     - 1894.2
     - 725.5
     - 293.9
   * - peak_25
     - 2080.9
     - 341.4
     - 293.9
   * - peak_26
     - 2260.2
     - 611.0
     - 293.9
   * - peak_27
     - 2418.1
     - 636.3
     - 293.9
   * - peak_28
     - 1898.4
     - 855.5
     - 293.9
   * - peak_29
     - 1890.9
     - 999.2
     - 293.9
   * - peak_30
     - 1885.9
     - 1103.5
     - 293.9
   * - peak_31
     - 2054.5
     - 949.5
     - 293.9
   * - peak_32
     - 2149.9
     - 927.3
     - 293.9
   * - peak_33
     - 2630.9
     - 955.1
     - 293.9
   * - peak_34
     - 1908.5
     - 1197.0
     - 293.9
   * - peak_35
     - 1897.9
     - 1286.4
     - 293.9
   * - peak_36
     - 1898.7
     - 1375.8
     - 293.9
   * - peak_37
     - 1899.6
     - 1463.9
     - 293.9
   * - peak_38
     - 1906.5
     - 1575.5
     - 293.9
   * - peak_39
     - 1897.5
     - 1672.6
     - 293.9
   * - peak_40
     - 2139.6
     - 1202.9
     - 293.9
   * - peak_41
     - 2080.8
     - 1428.8
     - 293.9
   * - peak_42
     - 2074.0
     - 1510.4
     - 293.9
   * - peak_43
     - 2299.8
     - 1196.2
     - 293.9
   * - peak_44
     - 2451.0
     - 1200.0
     - 293.9
   * - peak_45
     - 2589.2
     - 1199.7
     - 293.9
   * - vote_0
     - 975.0
     - 95.6
     - 293.9
   * - vote_1
     - 973.4
     - 229.7
     - 293.9
   * - vote_2
     - 971.4
     - 368.6
     - 293.9
   * - vote_3
     - 974.4
     - 501.8
     - 293.9
   * - vote_4
     - 764.1
     - 691.3
     - 293.9
   * - vote_5
     - 851.9
     - 677.0
     - 293.9
   * - vote_6
     - 963.6
     - 616.7
     - 293.9
   * - vote_7
     - 962.4
     - 712.4
     - 293.9
   * - vote_8
     - 764.2
     - 813.1
     - 293.9
   * - vote_9
     - 781.0
     - 951.8
     - 293.9
   * - vote_10
     - 854.2
     - 824.8
     - 293.9
   * - vote_11
     - 856.4
     - 991.3
     - 293.9
   * - vote_12
     - 948.8
     - 777.0
     - 293.9
   * - vote_13
     - 954.5
     - 868.3
     - 293.9
   * - vote_14
     - 952.8
     - 954.8
     - 293.9
   * - vote_15
     - 954.2
     - 1047.3
     - 293.9
   * - vote_16
     - 1076.7
     - 58.4
     - 293.9
   * - vote_17
     - 1043.5
     - 196.0
     - 293.9
   * - vote_18
     - 1068.8
     - 320.9
     - 293.9
   * - vote_19
     - 1065.6
     - 424.4
     - 293.9
   * - vote_20
     - 1760.0
     - 403.1
     - 293.9
   * - vote_21
     - 1855.7
     - 407.8
     - 293.9
   * - vote_22
     - 1887.4
     - 402.9
     - 293.9
   * - vote_23
     - 1939.0
     - 414.4
     - 293.9
   * - vote_24
     - 1051.2
     - 596.2
     - 293.9
   * - vote_25
     - 1173.0
     - 630.0
     - 293.9
   * - vote_26
     - 1045.4
     - 713.2
     - 293.9
   * - vote_27
     - 1035.2
     - 923.1
     - 293.9
   * - vote_28
     - 1818.7
     - 561.8
     - 293.9
   * - vote_29
     - 1683.5
     - 613.9
     - 293.9
   * - vote_30
     - 1911.6
     - 558.4
     - 293.9
   * - vote_31
     - 1958.8
     - 661.3
     - 293.9
