# Supply points of mfd_top, written by flow/mfd_top/power_sources.tcl from
# the power stage's database. Each TopMetal2 strap is fed at its west and east ends.

[power]
sources.VDD = [
  ["TopMetal2", 2.00, 2578.90],
  ["TopMetal2", 3967.12, 2578.90],
  ["TopMetal2", 2.00, 2518.90],
  ["TopMetal2", 3967.12, 2518.90],
  ["TopMetal2", 2.00, 2458.90],
  ["TopMetal2", 3967.12, 2458.90],
  ["TopMetal2", 2.00, 2398.90],
  ["TopMetal2", 3967.12, 2398.90],
  ["TopMetal2", 2.00, 2338.90],
  ["TopMetal2", 3967.12, 2338.90],
  ["TopMetal2", 2.00, 2278.90],
  ["TopMetal2", 3967.12, 2278.90],
  ["TopMetal2", 2.00, 2218.90],
  ["TopMetal2", 3967.12, 2218.90],
  ["TopMetal2", 2.00, 2158.90],
  ["TopMetal2", 3967.12, 2158.90],
  ["TopMetal2", 2.00, 2098.90],
  ["TopMetal2", 3967.12, 2098.90],
  ["TopMetal2", 2.00, 2038.90],
  ["TopMetal2", 3967.12, 2038.90],
  ["TopMetal2", 2.00, 1978.90],
  ["TopMetal2", 3967.12, 1978.90],
  ["TopMetal2", 2.00, 1918.90],
  ["TopMetal2", 3967.12, 1918.90],
  ["TopMetal2", 2.00, 1858.90],
  ["TopMetal2", 3967.12, 1858.90],
  ["TopMetal2", 2.00, 1798.90],
  ["TopMetal2", 3967.12, 1798.90],
  ["TopMetal2", 2.00, 1738.90],
  ["TopMetal2", 3967.12, 1738.90],
  ["TopMetal2", 2.00, 1678.90],
  ["TopMetal2", 3967.12, 1678.90],
  ["TopMetal2", 2.00, 1618.90],
  ["TopMetal2", 3967.12, 1618.90],
  ["TopMetal2", 2.00, 1558.90],
  ["TopMetal2", 3967.12, 1558.90],
  ["TopMetal2", 2.00, 1498.90],
  ["TopMetal2", 3967.12, 1498.90],
  ["TopMetal2", 2.00, 1438.90],
  ["TopMetal2", 3967.12, 1438.90],
  ["TopMetal2", 2.00, 1378.90],
  ["TopMetal2", 3967.12, 1378.90],
  ["TopMetal2", 2.00, 1318.90],
  ["TopMetal2", 3967.12, 1318.90],
  ["TopMetal2", 2.00, 1258.90],
  ["TopMetal2", 3967.12, 1258.90],
  ["TopMetal2", 2.00, 1198.90],
  ["TopMetal2", 3967.12, 1198.90],
  ["TopMetal2", 2.00, 1138.90],
  ["TopMetal2", 3967.12, 1138.90],
  ["TopMetal2", 2.00, 1078.90],
  ["TopMetal2", 3967.12, 1078.90],
  ["TopMetal2", 2.00, 1018.90],
  ["TopMetal2", 3967.12, 1018.90],
  ["TopMetal2", 2.00, 958.90],
  ["TopMetal2", 3967.12, 958.90],
  ["TopMetal2", 2.00, 898.90],
  ["TopMetal2", 3967.12, 898.90],
  ["TopMetal2", 2.00, 838.90],
  ["TopMetal2", 3967.12, 838.90],
  ["TopMetal2", 2.00, 778.90],
  ["TopMetal2", 3967.12, 778.90],
  ["TopMetal2", 2.00, 718.90],
  ["TopMetal2", 3967.12, 718.90],
  ["TopMetal2", 2.00, 658.90],
  ["TopMetal2", 3967.12, 658.90],
  ["TopMetal2", 2.00, 598.90],
  ["TopMetal2", 3967.12, 598.90],
  ["TopMetal2", 2.00, 538.90],
  ["TopMetal2", 3967.12, 538.90],
  ["TopMetal2", 2.00, 478.90],
  ["TopMetal2", 3967.12, 478.90],
  ["TopMetal2", 2.00, 418.90],
  ["TopMetal2", 3967.12, 418.90],
  ["TopMetal2", 2.00, 358.90],
  ["TopMetal2", 3967.12, 358.90],
  ["TopMetal2", 2.00, 298.90],
  ["TopMetal2", 3967.12, 298.90],
  ["TopMetal2", 2.00, 238.90],
  ["TopMetal2", 3967.12, 238.90],
  ["TopMetal2", 2.00, 178.90],
  ["TopMetal2", 3967.12, 178.90],
  ["TopMetal2", 2.00, 118.90],
  ["TopMetal2", 3967.12, 118.90],
  ["TopMetal2", 2.00, 58.90],
  ["TopMetal2", 3967.12, 58.90]
]
sources.VSS = [
  ["TopMetal2", 2.00, 2608.90],
  ["TopMetal2", 3967.12, 2608.90],
  ["TopMetal2", 2.00, 2548.90],
  ["TopMetal2", 3967.12, 2548.90],
  ["TopMetal2", 2.00, 2488.90],
  ["TopMetal2", 3967.12, 2488.90],
  ["TopMetal2", 2.00, 2428.90],
  ["TopMetal2", 3967.12, 2428.90],
  ["TopMetal2", 2.00, 2368.90],
  ["TopMetal2", 3967.12, 2368.90],
  ["TopMetal2", 2.00, 2308.90],
  ["TopMetal2", 3967.12, 2308.90],
  ["TopMetal2", 2.00, 2248.90],
  ["TopMetal2", 3967.12, 2248.90],
  ["TopMetal2", 2.00, 2188.90],
  ["TopMetal2", 3967.12, 2188.90],
  ["TopMetal2", 2.00, 2128.90],
  ["TopMetal2", 3967.12, 2128.90],
  ["TopMetal2", 2.00, 2068.90],
  ["TopMetal2", 3967.12, 2068.90],
  ["TopMetal2", 2.00, 2008.90],
  ["TopMetal2", 3967.12, 2008.90],
  ["TopMetal2", 2.00, 1948.90],
  ["TopMetal2", 3967.12, 1948.90],
  ["TopMetal2", 2.00, 1888.90],
  ["TopMetal2", 3967.12, 1888.90],
  ["TopMetal2", 2.00, 1828.90],
  ["TopMetal2", 3967.12, 1828.90],
  ["TopMetal2", 2.00, 1768.90],
  ["TopMetal2", 3967.12, 1768.90],
  ["TopMetal2", 2.00, 1708.90],
  ["TopMetal2", 3967.12, 1708.90],
  ["TopMetal2", 2.00, 1648.90],
  ["TopMetal2", 3967.12, 1648.90],
  ["TopMetal2", 2.00, 1588.90],
  ["TopMetal2", 3967.12, 1588.90],
  ["TopMetal2", 2.00, 1528.90],
  ["TopMetal2", 3967.12, 1528.90],
  ["TopMetal2", 2.00, 1468.90],
  ["TopMetal2", 3967.12, 1468.90],
  ["TopMetal2", 2.00, 1408.90],
  ["TopMetal2", 3967.12, 1408.90],
  ["TopMetal2", 2.00, 1348.90],
  ["TopMetal2", 3967.12, 1348.90],
  ["TopMetal2", 2.00, 1288.90],
  ["TopMetal2", 3967.12, 1288.90],
  ["TopMetal2", 2.00, 1228.90],
  ["TopMetal2", 3967.12, 1228.90],
  ["TopMetal2", 2.00, 1168.90],
  ["TopMetal2", 3967.12, 1168.90],
  ["TopMetal2", 2.00, 1108.90],
  ["TopMetal2", 3967.12, 1108.90],
  ["TopMetal2", 2.00, 1048.90],
  ["TopMetal2", 3967.12, 1048.90],
  ["TopMetal2", 2.00, 988.90],
  ["TopMetal2", 3967.12, 988.90],
  ["TopMetal2", 2.00, 928.90],
  ["TopMetal2", 3967.12, 928.90],
  ["TopMetal2", 2.00, 868.90],
  ["TopMetal2", 3967.12, 868.90],
  ["TopMetal2", 2.00, 808.90],
  ["TopMetal2", 3967.12, 808.90],
  ["TopMetal2", 2.00, 748.90],
  ["TopMetal2", 3967.12, 748.90],
  ["TopMetal2", 2.00, 688.90],
  ["TopMetal2", 3967.12, 688.90],
  ["TopMetal2", 2.00, 628.90],
  ["TopMetal2", 3967.12, 628.90],
  ["TopMetal2", 2.00, 568.90],
  ["TopMetal2", 3967.12, 568.90],
  ["TopMetal2", 2.00, 508.90],
  ["TopMetal2", 3967.12, 508.90],
  ["TopMetal2", 2.00, 448.90],
  ["TopMetal2", 3967.12, 448.90],
  ["TopMetal2", 2.00, 388.90],
  ["TopMetal2", 3967.12, 388.90],
  ["TopMetal2", 2.00, 328.90],
  ["TopMetal2", 3967.12, 328.90],
  ["TopMetal2", 2.00, 268.90],
  ["TopMetal2", 3967.12, 268.90],
  ["TopMetal2", 2.00, 208.90],
  ["TopMetal2", 3967.12, 208.90],
  ["TopMetal2", 2.00, 148.90],
  ["TopMetal2", 3967.12, 148.90],
  ["TopMetal2", 2.00, 88.90],
  ["TopMetal2", 3967.12, 88.90],
  ["TopMetal2", 2.00, 28.90],
  ["TopMetal2", 3967.12, 28.90]
]
