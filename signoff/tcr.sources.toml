# written by scripts/ir_sources.py from the routed DEF (make ir-sources); not edited by hand
# each TopMetal1 strap is fed at both ends, as a TopMetal2 ring round the block would feed it
[power]
sources.VDD = [
  ["TopMetal1", 20.960, 12.120],
  ["TopMetal1", 20.960, 1802.280],
  ["TopMetal1", 80.960, 12.120],
  ["TopMetal1", 80.960, 1802.280],
  ["TopMetal1", 140.960, 12.120],
  ["TopMetal1", 140.960, 1802.280],
  ["TopMetal1", 200.960, 12.120],
  ["TopMetal1", 200.960, 1802.280],
  ["TopMetal1", 260.960, 12.120],
  ["TopMetal1", 260.960, 1802.280],
  ["TopMetal1", 320.960, 12.120],
  ["TopMetal1", 320.960, 1802.280],
  ["TopMetal1", 380.960, 12.120],
  ["TopMetal1", 380.960, 1802.280],
  ["TopMetal1", 440.960, 12.120],
  ["TopMetal1", 440.960, 1802.280],
  ["TopMetal1", 500.960, 12.120],
  ["TopMetal1", 500.960, 1802.280],
  ["TopMetal1", 560.960, 12.120],
  ["TopMetal1", 560.960, 1802.280],
  ["TopMetal1", 620.960, 12.120],
  ["TopMetal1", 620.960, 1802.280],
  ["TopMetal1", 680.960, 12.120],
  ["TopMetal1", 680.960, 1802.280],
  ["TopMetal1", 740.960, 12.120],
  ["TopMetal1", 740.960, 1802.280],
  ["TopMetal1", 800.960, 12.120],
  ["TopMetal1", 800.960, 1802.280],
  ["TopMetal1", 860.960, 12.120],
  ["TopMetal1", 860.960, 1802.280],
  ["TopMetal1", 920.960, 12.120],
  ["TopMetal1", 920.960, 1802.280],
  ["TopMetal1", 980.960, 12.120],
  ["TopMetal1", 980.960, 1802.280],
  ["TopMetal1", 1040.960, 12.120],
  ["TopMetal1", 1040.960, 1802.280],
  ["TopMetal1", 1100.960, 12.120],
  ["TopMetal1", 1100.960, 1802.280],
  ["TopMetal1", 1160.960, 12.120],
  ["TopMetal1", 1160.960, 1802.280],
  ["TopMetal1", 1220.960, 12.120],
  ["TopMetal1", 1220.960, 1802.280],
  ["TopMetal1", 1280.960, 12.120],
  ["TopMetal1", 1280.960, 1802.280],
  ["TopMetal1", 1340.960, 12.120],
  ["TopMetal1", 1340.960, 1802.280],
  ["TopMetal1", 1400.960, 12.120],
  ["TopMetal1", 1400.960, 1802.280],
  ["TopMetal1", 1460.960, 12.120],
  ["TopMetal1", 1460.960, 1802.280],
  ["TopMetal1", 1520.960, 12.120],
  ["TopMetal1", 1520.960, 1802.280],
  ["TopMetal1", 1580.960, 12.120],
  ["TopMetal1", 1580.960, 1802.280],
  ["TopMetal1", 1640.960, 12.120],
  ["TopMetal1", 1640.960, 1802.280],
  ["TopMetal1", 1700.960, 12.120],
  ["TopMetal1", 1700.960, 1802.280],
  ["TopMetal1", 1760.960, 12.120],
  ["TopMetal1", 1760.960, 1802.280],
  ["TopMetal1", 1820.960, 12.120],
  ["TopMetal1", 1820.960, 1802.280],
  ["TopMetal1", 1880.960, 12.120],
  ["TopMetal1", 1880.960, 1802.280],
  ["TopMetal1", 1940.960, 12.120],
  ["TopMetal1", 1940.960, 1802.280],
  ["TopMetal1", 2000.960, 12.120],
  ["TopMetal1", 2000.960, 1802.280],
  ["TopMetal1", 2060.960, 12.120],
  ["TopMetal1", 2060.960, 1802.280],
  ["TopMetal1", 2120.960, 12.120],
  ["TopMetal1", 2120.960, 1802.280],
  ["TopMetal1", 2180.960, 12.120],
  ["TopMetal1", 2180.960, 1802.280],
  ["TopMetal1", 2240.960, 12.120],
  ["TopMetal1", 2240.960, 1802.280],
  ["TopMetal1", 2300.960, 12.120],
  ["TopMetal1", 2300.960, 1802.280],
  ["TopMetal1", 2360.960, 12.120],
  ["TopMetal1", 2360.960, 1802.280],
  ["TopMetal1", 2420.960, 12.120],
  ["TopMetal1", 2420.960, 1802.280],
  ["TopMetal1", 2480.960, 12.120],
  ["TopMetal1", 2480.960, 1802.280],
]
sources.VSS = [
  ["TopMetal1", 30.960, 11.710],
  ["TopMetal1", 30.960, 1802.280],
  ["TopMetal1", 90.960, 11.710],
  ["TopMetal1", 90.960, 1802.280],
  ["TopMetal1", 150.960, 11.710],
  ["TopMetal1", 150.960, 1802.280],
  ["TopMetal1", 210.960, 11.710],
  ["TopMetal1", 210.960, 1802.280],
  ["TopMetal1", 270.960, 11.710],
  ["TopMetal1", 270.960, 1802.280],
  ["TopMetal1", 330.960, 11.710],
  ["TopMetal1", 330.960, 1802.280],
  ["TopMetal1", 390.960, 11.710],
  ["TopMetal1", 390.960, 1802.280],
  ["TopMetal1", 450.960, 11.710],
  ["TopMetal1", 450.960, 1802.280],
  ["TopMetal1", 510.960, 11.710],
  ["TopMetal1", 510.960, 1802.280],
  ["TopMetal1", 570.960, 11.710],
  ["TopMetal1", 570.960, 1802.280],
  ["TopMetal1", 630.960, 11.710],
  ["TopMetal1", 630.960, 1802.280],
  ["TopMetal1", 690.960, 11.710],
  ["TopMetal1", 690.960, 1802.280],
  ["TopMetal1", 750.960, 11.710],
  ["TopMetal1", 750.960, 1802.280],
  ["TopMetal1", 810.960, 11.710],
  ["TopMetal1", 810.960, 1802.690],
  ["TopMetal1", 870.960, 11.710],
  ["TopMetal1", 870.960, 1802.690],
  ["TopMetal1", 930.960, 11.710],
  ["TopMetal1", 930.960, 1802.690],
  ["TopMetal1", 990.960, 11.710],
  ["TopMetal1", 990.960, 1802.690],
  ["TopMetal1", 1050.960, 11.710],
  ["TopMetal1", 1050.960, 1802.690],
  ["TopMetal1", 1110.960, 11.710],
  ["TopMetal1", 1110.960, 1802.690],
  ["TopMetal1", 1170.960, 11.710],
  ["TopMetal1", 1170.960, 1802.690],
  ["TopMetal1", 1230.960, 11.710],
  ["TopMetal1", 1230.960, 1802.690],
  ["TopMetal1", 1290.960, 11.710],
  ["TopMetal1", 1290.960, 1802.690],
  ["TopMetal1", 1350.960, 11.710],
  ["TopMetal1", 1350.960, 1802.690],
  ["TopMetal1", 1410.960, 11.710],
  ["TopMetal1", 1410.960, 1802.690],
  ["TopMetal1", 1470.960, 11.710],
  ["TopMetal1", 1470.960, 1802.690],
  ["TopMetal1", 1530.960, 11.710],
  ["TopMetal1", 1530.960, 1802.690],
  ["TopMetal1", 1590.960, 11.710],
  ["TopMetal1", 1590.960, 1802.690],
  ["TopMetal1", 1650.960, 11.710],
  ["TopMetal1", 1650.960, 1802.690],
  ["TopMetal1", 1710.960, 11.710],
  ["TopMetal1", 1710.960, 1802.690],
  ["TopMetal1", 1770.960, 11.710],
  ["TopMetal1", 1770.960, 1802.280],
  ["TopMetal1", 1830.960, 11.710],
  ["TopMetal1", 1830.960, 1802.280],
  ["TopMetal1", 1890.960, 11.710],
  ["TopMetal1", 1890.960, 1802.280],
  ["TopMetal1", 1950.960, 11.710],
  ["TopMetal1", 1950.960, 1802.280],
  ["TopMetal1", 2010.960, 11.710],
  ["TopMetal1", 2010.960, 1802.280],
  ["TopMetal1", 2070.960, 11.710],
  ["TopMetal1", 2070.960, 1802.280],
  ["TopMetal1", 2130.960, 11.710],
  ["TopMetal1", 2130.960, 1802.280],
  ["TopMetal1", 2190.960, 11.710],
  ["TopMetal1", 2190.960, 1802.280],
  ["TopMetal1", 2250.960, 11.710],
  ["TopMetal1", 2250.960, 1802.280],
  ["TopMetal1", 2310.960, 11.710],
  ["TopMetal1", 2310.960, 1802.280],
  ["TopMetal1", 2370.960, 11.710],
  ["TopMetal1", 2370.960, 1802.280],
  ["TopMetal1", 2430.960, 11.710],
  ["TopMetal1", 2430.960, 1802.280],
  ["TopMetal1", 2490.960, 11.710],
  ["TopMetal1", 2490.960, 1802.280],
]
