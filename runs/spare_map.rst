Spare cells
===========

The 114 spare groups take 2.98% of the standard-cell area. The nearest
group lies at most 38.2 um from the centre of each bank's pipeline cells.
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
     - 1518.2
     - 303.8
     - bank0_0
     - 2.4
   * - bank1
     - 1475.2
     - 396.5
     - bank1_0
     - 2.1
   * - bank2
     - 1444.2
     - 866.5
     - bank2_0
     - 4.5
   * - bank3
     - 1477.5
     - 965.6
     - bank3_0
     - 6.1
   * - bank4
     - 1526.4
     - 1375.5
     - bank4_0
     - 38.2
   * - bank5
     - 1613.0
     - 1537.2
     - bank5_0
     - 3.9
   * - bank6
     - 2339.1
     - 303.2
     - bank6_0
     - 4.4
   * - bank7
     - 2358.4
     - 406.2
     - bank7_0
     - 4.7
   * - bank8
     - 2362.0
     - 864.6
     - bank8_0
     - 3.5
   * - bank9
     - 2411.4
     - 956.1
     - bank9_0
     - 3.1
   * - bank10
     - 2356.4
     - 1432.7
     - bank10_0
     - 4.5
   * - bank11
     - 2334.1
     - 1529.1
     - bank11_0
     - 4.1

.. list-table:: Spare groups
   :header-rows: 1

   * - group
     - x (um)
     - y (um)
     - area (um2)
   * - bank0_0
     - 1520.6
     - 304.3
     - 293.9
   * - bank0_1
     - 1383.3
     - 302.8
     - 293.9
   * - bank0_2
     - 1650.9
     - 306.6
     - 293.9
   * - bank10_0
     - 2354.0
     - 1428.9
     - 293.9
   * - bank10_1
     - 2233.5
     - 1434.5
     - 293.9
   * - bank10_2
     - 2481.8
     - 1432.4
     - 293.9
   * - bank11_0
     - 2338.1
     - 1528.4
     - 293.9
   * - bank11_1
     - 2204.8
     - 1527.0
     - 293.9
   * - bank11_2
     - 2462.1
     - 1529.5
     - 293.9
   * - bank1_0
     - 1476.5
     - 394.8
     - 293.9
   * - bank1_1
     - 1349.8
     - 402.4
     - 293.9
   * - bank1_2
     - 1602.7
     - 395.3
     - 293.9
   * - bank2_0
     - 1439.9
     - 867.7
     - 293.9
   * - bank2_1
     - 1320.1
     - 863.6
     - 293.9
   * - bank2_2
     - 1566.8
     - 868.0
     - 293.9
   * - bank3_0
     - 1477.4
     - 971.7
     - 293.9
   * - bank3_1
     - 1328.6
     - 968.4
     - 293.9
   * - bank3_2
     - 1633.1
     - 971.0
     - 293.9
   * - bank4_0
     - 1524.6
     - 1413.6
     - 293.9
   * - bank4_1
     - 1402.6
     - 1410.4
     - 293.9
   * - bank4_2
     - 1638.3
     - 1415.6
     - 293.9
   * - bank5_0
     - 1609.7
     - 1539.2
     - 293.9
   * - bank5_1
     - 1474.8
     - 1531.6
     - 293.9
   * - bank5_2
     - 1755.3
     - 1538.9
     - 293.9
   * - bank6_0
     - 2342.8
     - 300.8
     - 293.9
   * - bank6_1
     - 2209.5
     - 302.5
     - 293.9
   * - bank6_2
     - 2464.9
     - 306.1
     - 293.9
   * - bank7_0
     - 2363.0
     - 406.5
     - 293.9
   * - bank7_1
     - 2224.6
     - 406.8
     - 293.9
   * - bank7_2
     - 2497.0
     - 403.4
     - 293.9
   * - bank8_0
     - 2358.4
     - 864.2
     - 293.9
   * - bank8_1
     - 2229.5
     - 870.0
     - 293.9
   * - bank8_2
     - 2497.0
     - 865.5
     - 293.9
   * - bank9_0
     - 2410.3
     - 959.1
     - 293.9
   * - bank9_1
     - 2295.6
     - 956.3
     - 293.9
   * - bank9_2
     - 2524.8
     - 955.3
     - 293.9
   * - peak_0
     - 1558.4
     - 631.0
     - 293.9
   * - peak_1
     - 1722.1
     - 637.9
     - 293.9
   * - peak_2
     - 1614.2
     - 951.8
     - 293.9
   * - peak_3
     - 1757.4
     - 859.5
     - 293.9
   * - peak_4
     - 1817.7
     - 1036.1
     - 293.9
   * - peak_5
     - 957.7
     - 1364.2
     - 293.9
   * - peak_6
     - 1015.9
     - 1347.9
     - 293.9
   * - peak_7
     - 1065.6
     - 1368.4
     - 293.9
   * - peak_8
     - 1411.5
     - 1428.8
     - 293.9
   * - peak_9
     - 1727.0
     - 1189.5
     - 293.9
   * - peak_10
     - 1817.8
     - 1284.8
     - 293.9
   * - peak_11
     - 867.7
     - 1517.2
     - 293.9
   * - peak_12
     - 974.1
     - 1518.2
     - 293.9
   * - peak_13
     - 1041.1
     - 1519.8
     - 293.9
   * - peak_14
     - 1001.2
     - 1632.1
     - 293.9
   * - peak_15
     - 983.9
     - 1724.7
     - 293.9
   * - peak_16
     - 1057.3
     - 1744.5
     - 293.9
   * - peak_17
     - 1206.1
     - 1471.7
     - 293.9
   * - peak_18
     - 1210.3
     - 1547.4
     - 293.9
   * - peak_19
     - 1202.5
     - 1777.7
     - 293.9
   * - peak_20
     - 1293.6
     - 1543.5
     - 293.9
   * - peak_21
     - 1334.1
     - 1545.3
     - 293.9
   * - peak_22
     - 1428.2
     - 1521.4
     - 293.9
   * - peak_23
     - 2004.5
     - 377.6
     - 293.9
   * - peak_24
     - 1895.0
     - 728.1
     - 293.9
   * - peak_25
     - 2075.0
     - 340.9
     - 293.9
   * - peak_26
     - 2258.4
     - 616.6
     - 293.9
   * - peak_27
     - 2419.4
     - 636.1
     - 293.9
   * - peak_28
     - 1898.2
     - 865.7
     - 293.9
   * - peak_29
     - 1886.5
     - 999.3
     - 293.9
   * - peak_30
     - 1895.6
     - 1104.5
     - 293.9
   * - peak_31
     - 2052.4
     - 949.0
     - 293.9
   * - peak_32
     - 2145.1
     - 918.0
     - 293.9
   * - peak_33
     - 2633.5
     - 951.0
     - 293.9
   * - peak_34
     - 1907.9
     - 1199.7
     - 293.9
   * - peak_35
     - 1905.1
     - 1283.6
     - 293.9
   * - peak_36
     - 1901.8
     - 1372.7
     - 293.9
   * - peak_37
     - 1904.0
     - 1461.3
     - 293.9
   * - peak_38
     - 1907.9
     - 1577.0
     - 293.9
   * - peak_39
     - 1895.0
     - 1684.0
     - 293.9
   * - peak_40
     - 2145.5
     - 1195.1
     - 293.9
   * - peak_41
     - 2089.0
     - 1423.2
     - 293.9
   * - peak_42
     - 2073.4
     - 1503.5
     - 293.9
   * - peak_43
     - 2302.6
     - 1196.0
     - 293.9
   * - peak_44
     - 2456.5
     - 1200.0
     - 293.9
   * - peak_45
     - 2594.2
     - 1194.6
     - 293.9
   * - vote_0
     - 974.8
     - 98.4
     - 293.9
   * - vote_1
     - 973.7
     - 230.5
     - 293.9
   * - vote_2
     - 970.6
     - 377.9
     - 293.9
   * - vote_3
     - 972.4
     - 500.7
     - 293.9
   * - vote_4
     - 763.3
     - 689.8
     - 293.9
   * - vote_5
     - 856.8
     - 677.4
     - 293.9
   * - vote_6
     - 968.1
     - 630.4
     - 293.9
   * - vote_7
     - 965.4
     - 709.2
     - 293.9
   * - vote_8
     - 768.3
     - 813.9
     - 293.9
   * - vote_9
     - 778.9
     - 968.7
     - 293.9
   * - vote_10
     - 856.2
     - 833.7
     - 293.9
   * - vote_11
     - 854.2
     - 991.9
     - 293.9
   * - vote_12
     - 949.6
     - 781.1
     - 293.9
   * - vote_13
     - 951.2
     - 866.9
     - 293.9
   * - vote_14
     - 953.8
     - 956.1
     - 293.9
   * - vote_15
     - 956.8
     - 1045.3
     - 293.9
   * - vote_16
     - 1082.6
     - 63.4
     - 293.9
   * - vote_17
     - 1054.2
     - 181.9
     - 293.9
   * - vote_18
     - 1073.4
     - 322.4
     - 293.9
   * - vote_19
     - 1066.2
     - 423.3
     - 293.9
   * - vote_20
     - 1738.9
     - 395.7
     - 293.9
   * - vote_21
     - 1850.9
     - 397.5
     - 293.9
   * - vote_22
     - 1884.4
     - 400.6
     - 293.9
   * - vote_23
     - 1936.1
     - 411.6
     - 293.9
   * - vote_24
     - 1054.9
     - 588.4
     - 293.9
   * - vote_25
     - 1187.9
     - 627.1
     - 293.9
   * - vote_26
     - 1045.6
     - 708.3
     - 293.9
   * - vote_27
     - 1038.3
     - 912.5
     - 293.9
   * - vote_28
     - 1818.8
     - 554.9
     - 293.9
   * - vote_29
     - 1687.7
     - 603.1
     - 293.9
   * - vote_30
     - 1912.4
     - 549.7
     - 293.9
   * - vote_31
     - 1958.6
     - 664.2
     - 293.9
