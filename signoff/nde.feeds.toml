# Feed points of the static drop: each net's TopMetal1 stripes where the chip's
# TopMetal2 straps of that net cross them, at a 100.0 um pitch.
# Written by flow/common/feed_points.tcl from the floorplan.

[power]
sources.VDD = [
    ["TopMetal1", 59.080, 25.000], ["TopMetal1", 134.680, 25.000], ["TopMetal1", 210.280, 25.000], ["TopMetal1", 285.880, 25.000],
    ["TopMetal1", 361.480, 25.000], ["TopMetal1", 437.080, 25.000], ["TopMetal1", 512.680, 25.000], ["TopMetal1", 588.280, 25.000],
    ["TopMetal1", 663.880, 25.000], ["TopMetal1", 739.480, 25.000], ["TopMetal1", 815.080, 25.000], ["TopMetal1", 890.680, 25.000],
    ["TopMetal1", 966.280, 25.000], ["TopMetal1", 1041.880, 25.000], ["TopMetal1", 1117.480, 25.000], ["TopMetal1", 1193.080, 25.000],
    ["TopMetal1", 1268.680, 25.000], ["TopMetal1", 1344.280, 25.000], ["TopMetal1", 1419.880, 25.000], ["TopMetal1", 1495.480, 25.000],
    ["TopMetal1", 1571.080, 25.000], ["TopMetal1", 1646.680, 25.000], ["TopMetal1", 1722.280, 25.000], ["TopMetal1", 1797.880, 25.000],
    ["TopMetal1", 1873.480, 25.000], ["TopMetal1", 1949.080, 25.000], ["TopMetal1", 2024.680, 25.000], ["TopMetal1", 2100.280, 25.000],
    ["TopMetal1", 2175.880, 25.000], ["TopMetal1", 2251.480, 25.000], ["TopMetal1", 2327.080, 25.000], ["TopMetal1", 2402.680, 25.000],
    ["TopMetal1", 2478.280, 25.000], ["TopMetal1", 2553.880, 25.000], ["TopMetal1", 2629.480, 25.000], ["TopMetal1", 2705.080, 25.000],
    ["TopMetal1", 2780.680, 25.000], ["TopMetal1", 2856.280, 25.000], ["TopMetal1", 59.080, 125.000], ["TopMetal1", 134.680, 125.000],
    ["TopMetal1", 210.280, 125.000], ["TopMetal1", 285.880, 125.000], ["TopMetal1", 361.480, 125.000], ["TopMetal1", 437.080, 125.000],
    ["TopMetal1", 512.680, 125.000], ["TopMetal1", 588.280, 125.000], ["TopMetal1", 663.880, 125.000], ["TopMetal1", 739.480, 125.000],
    ["TopMetal1", 815.080, 125.000], ["TopMetal1", 890.680, 125.000], ["TopMetal1", 966.280, 125.000], ["TopMetal1", 1041.880, 125.000],
    ["TopMetal1", 1117.480, 125.000], ["TopMetal1", 1193.080, 125.000], ["TopMetal1", 1268.680, 125.000], ["TopMetal1", 1344.280, 125.000],
    ["TopMetal1", 1419.880, 125.000], ["TopMetal1", 1495.480, 125.000], ["TopMetal1", 1571.080, 125.000], ["TopMetal1", 1646.680, 125.000],
    ["TopMetal1", 1722.280, 125.000], ["TopMetal1", 1797.880, 125.000], ["TopMetal1", 1873.480, 125.000], ["TopMetal1", 1949.080, 125.000],
    ["TopMetal1", 2024.680, 125.000], ["TopMetal1", 2100.280, 125.000], ["TopMetal1", 2175.880, 125.000], ["TopMetal1", 2251.480, 125.000],
    ["TopMetal1", 2327.080, 125.000], ["TopMetal1", 2402.680, 125.000], ["TopMetal1", 2478.280, 125.000], ["TopMetal1", 2553.880, 125.000],
    ["TopMetal1", 2629.480, 125.000], ["TopMetal1", 2705.080, 125.000], ["TopMetal1", 2780.680, 125.000], ["TopMetal1", 2856.280, 125.000],
    ["TopMetal1", 59.080, 225.000], ["TopMetal1", 134.680, 225.000], ["TopMetal1", 210.280, 225.000], ["TopMetal1", 285.880, 225.000],
    ["TopMetal1", 361.480, 225.000], ["TopMetal1", 437.080, 225.000], ["TopMetal1", 512.680, 225.000], ["TopMetal1", 588.280, 225.000],
    ["TopMetal1", 663.880, 225.000], ["TopMetal1", 739.480, 225.000], ["TopMetal1", 815.080, 225.000], ["TopMetal1", 890.680, 225.000],
    ["TopMetal1", 966.280, 225.000], ["TopMetal1", 1041.880, 225.000], ["TopMetal1", 1117.480, 225.000], ["TopMetal1", 1193.080, 225.000],
    ["TopMetal1", 1268.680, 225.000], ["TopMetal1", 1344.280, 225.000], ["TopMetal1", 1419.880, 225.000], ["TopMetal1", 1495.480, 225.000],
    ["TopMetal1", 1571.080, 225.000], ["TopMetal1", 1646.680, 225.000], ["TopMetal1", 1722.280, 225.000], ["TopMetal1", 1797.880, 225.000],
    ["TopMetal1", 1873.480, 225.000], ["TopMetal1", 1949.080, 225.000], ["TopMetal1", 2024.680, 225.000], ["TopMetal1", 2100.280, 225.000],
    ["TopMetal1", 2175.880, 225.000], ["TopMetal1", 2251.480, 225.000], ["TopMetal1", 2327.080, 225.000], ["TopMetal1", 2402.680, 225.000],
    ["TopMetal1", 2478.280, 225.000], ["TopMetal1", 2553.880, 225.000], ["TopMetal1", 2629.480, 225.000], ["TopMetal1", 2705.080, 225.000],
    ["TopMetal1", 2780.680, 225.000], ["TopMetal1", 2856.280, 225.000], ["TopMetal1", 59.080, 325.000], ["TopMetal1", 134.680, 325.000],
    ["TopMetal1", 210.280, 325.000], ["TopMetal1", 285.880, 325.000], ["TopMetal1", 361.480, 325.000], ["TopMetal1", 437.080, 325.000],
    ["TopMetal1", 512.680, 325.000], ["TopMetal1", 588.280, 325.000], ["TopMetal1", 663.880, 325.000], ["TopMetal1", 739.480, 325.000],
    ["TopMetal1", 815.080, 325.000], ["TopMetal1", 890.680, 325.000], ["TopMetal1", 966.280, 325.000], ["TopMetal1", 1041.880, 325.000],
    ["TopMetal1", 1117.480, 325.000], ["TopMetal1", 1193.080, 325.000], ["TopMetal1", 1268.680, 325.000], ["TopMetal1", 1344.280, 325.000],
    ["TopMetal1", 1419.880, 325.000], ["TopMetal1", 1495.480, 325.000], ["TopMetal1", 1571.080, 325.000], ["TopMetal1", 1646.680, 325.000],
    ["TopMetal1", 1722.280, 325.000], ["TopMetal1", 1797.880, 325.000], ["TopMetal1", 1873.480, 325.000], ["TopMetal1", 1949.080, 325.000],
    ["TopMetal1", 2024.680, 325.000], ["TopMetal1", 2100.280, 325.000], ["TopMetal1", 2175.880, 325.000], ["TopMetal1", 2251.480, 325.000],
    ["TopMetal1", 2327.080, 325.000], ["TopMetal1", 2402.680, 325.000], ["TopMetal1", 2478.280, 325.000], ["TopMetal1", 2553.880, 325.000],
    ["TopMetal1", 2629.480, 325.000], ["TopMetal1", 2705.080, 325.000], ["TopMetal1", 2780.680, 325.000], ["TopMetal1", 2856.280, 325.000],
    ["TopMetal1", 59.080, 425.000], ["TopMetal1", 134.680, 425.000], ["TopMetal1", 210.280, 425.000], ["TopMetal1", 285.880, 425.000],
    ["TopMetal1", 361.480, 425.000], ["TopMetal1", 437.080, 425.000], ["TopMetal1", 512.680, 425.000], ["TopMetal1", 588.280, 425.000],
    ["TopMetal1", 663.880, 425.000], ["TopMetal1", 739.480, 425.000], ["TopMetal1", 815.080, 425.000], ["TopMetal1", 890.680, 425.000],
    ["TopMetal1", 966.280, 425.000], ["TopMetal1", 1041.880, 425.000], ["TopMetal1", 1117.480, 425.000], ["TopMetal1", 1193.080, 425.000],
    ["TopMetal1", 1268.680, 425.000], ["TopMetal1", 1344.280, 425.000], ["TopMetal1", 1419.880, 425.000], ["TopMetal1", 1495.480, 425.000],
    ["TopMetal1", 1571.080, 425.000], ["TopMetal1", 1646.680, 425.000], ["TopMetal1", 1722.280, 425.000], ["TopMetal1", 1797.880, 425.000],
    ["TopMetal1", 1873.480, 425.000], ["TopMetal1", 1949.080, 425.000], ["TopMetal1", 2024.680, 425.000], ["TopMetal1", 2100.280, 425.000],
    ["TopMetal1", 2175.880, 425.000], ["TopMetal1", 2251.480, 425.000], ["TopMetal1", 2327.080, 425.000], ["TopMetal1", 2402.680, 425.000],
    ["TopMetal1", 2478.280, 425.000], ["TopMetal1", 2553.880, 425.000], ["TopMetal1", 2629.480, 425.000], ["TopMetal1", 2705.080, 425.000],
    ["TopMetal1", 2780.680, 425.000], ["TopMetal1", 2856.280, 425.000], ["TopMetal1", 59.080, 525.000], ["TopMetal1", 134.680, 525.000],
    ["TopMetal1", 210.280, 525.000], ["TopMetal1", 285.880, 525.000], ["TopMetal1", 361.480, 525.000], ["TopMetal1", 437.080, 525.000],
    ["TopMetal1", 512.680, 525.000], ["TopMetal1", 588.280, 525.000], ["TopMetal1", 663.880, 525.000], ["TopMetal1", 739.480, 525.000],
    ["TopMetal1", 815.080, 525.000], ["TopMetal1", 890.680, 525.000], ["TopMetal1", 966.280, 525.000], ["TopMetal1", 1041.880, 525.000],
    ["TopMetal1", 1117.480, 525.000], ["TopMetal1", 1193.080, 525.000], ["TopMetal1", 1268.680, 525.000], ["TopMetal1", 1344.280, 525.000],
    ["TopMetal1", 1419.880, 525.000], ["TopMetal1", 1495.480, 525.000], ["TopMetal1", 1571.080, 525.000], ["TopMetal1", 1646.680, 525.000],
    ["TopMetal1", 1722.280, 525.000], ["TopMetal1", 1797.880, 525.000], ["TopMetal1", 1873.480, 525.000], ["TopMetal1", 1949.080, 525.000],
    ["TopMetal1", 2024.680, 525.000], ["TopMetal1", 2100.280, 525.000], ["TopMetal1", 2175.880, 525.000], ["TopMetal1", 2251.480, 525.000],
    ["TopMetal1", 2327.080, 525.000], ["TopMetal1", 2402.680, 525.000], ["TopMetal1", 2478.280, 525.000], ["TopMetal1", 2553.880, 525.000],
    ["TopMetal1", 2629.480, 525.000], ["TopMetal1", 2705.080, 525.000], ["TopMetal1", 2780.680, 525.000], ["TopMetal1", 2856.280, 525.000],
    ["TopMetal1", 59.080, 625.000], ["TopMetal1", 134.680, 625.000], ["TopMetal1", 210.280, 625.000], ["TopMetal1", 285.880, 625.000],
    ["TopMetal1", 361.480, 625.000], ["TopMetal1", 437.080, 625.000], ["TopMetal1", 512.680, 625.000], ["TopMetal1", 588.280, 625.000],
    ["TopMetal1", 663.880, 625.000], ["TopMetal1", 739.480, 625.000], ["TopMetal1", 815.080, 625.000], ["TopMetal1", 890.680, 625.000],
    ["TopMetal1", 966.280, 625.000], ["TopMetal1", 1041.880, 625.000], ["TopMetal1", 1117.480, 625.000], ["TopMetal1", 1193.080, 625.000],
    ["TopMetal1", 1268.680, 625.000], ["TopMetal1", 1344.280, 625.000], ["TopMetal1", 1419.880, 625.000], ["TopMetal1", 1495.480, 625.000],
    ["TopMetal1", 1571.080, 625.000], ["TopMetal1", 1646.680, 625.000], ["TopMetal1", 1722.280, 625.000], ["TopMetal1", 1797.880, 625.000],
    ["TopMetal1", 1873.480, 625.000], ["TopMetal1", 1949.080, 625.000], ["TopMetal1", 2024.680, 625.000], ["TopMetal1", 2100.280, 625.000],
    ["TopMetal1", 2175.880, 625.000], ["TopMetal1", 2251.480, 625.000], ["TopMetal1", 2327.080, 625.000], ["TopMetal1", 2402.680, 625.000],
    ["TopMetal1", 2478.280, 625.000], ["TopMetal1", 2553.880, 625.000], ["TopMetal1", 2629.480, 625.000], ["TopMetal1", 2705.080, 625.000],
    ["TopMetal1", 2780.680, 625.000], ["TopMetal1", 2856.280, 625.000], ["TopMetal1", 59.080, 725.000], ["TopMetal1", 134.680, 725.000],
    ["TopMetal1", 210.280, 725.000], ["TopMetal1", 285.880, 725.000], ["TopMetal1", 361.480, 725.000], ["TopMetal1", 437.080, 725.000],
    ["TopMetal1", 512.680, 725.000], ["TopMetal1", 588.280, 725.000], ["TopMetal1", 663.880, 725.000], ["TopMetal1", 739.480, 725.000],
    ["TopMetal1", 815.080, 725.000], ["TopMetal1", 890.680, 725.000], ["TopMetal1", 966.280, 725.000], ["TopMetal1", 1041.880, 725.000],
    ["TopMetal1", 1117.480, 725.000], ["TopMetal1", 1193.080, 725.000], ["TopMetal1", 1268.680, 725.000], ["TopMetal1", 1344.280, 725.000],
    ["TopMetal1", 1419.880, 725.000], ["TopMetal1", 1495.480, 725.000], ["TopMetal1", 1571.080, 725.000], ["TopMetal1", 1646.680, 725.000],
    ["TopMetal1", 1722.280, 725.000], ["TopMetal1", 1797.880, 725.000], ["TopMetal1", 1873.480, 725.000], ["TopMetal1", 1949.080, 725.000],
    ["TopMetal1", 2024.680, 725.000], ["TopMetal1", 2100.280, 725.000], ["TopMetal1", 2175.880, 725.000], ["TopMetal1", 2251.480, 725.000],
    ["TopMetal1", 2327.080, 725.000], ["TopMetal1", 2402.680, 725.000], ["TopMetal1", 2478.280, 725.000], ["TopMetal1", 2553.880, 725.000],
    ["TopMetal1", 2629.480, 725.000], ["TopMetal1", 2705.080, 725.000], ["TopMetal1", 2780.680, 725.000], ["TopMetal1", 2856.280, 725.000],
    ["TopMetal1", 59.080, 825.000], ["TopMetal1", 134.680, 825.000], ["TopMetal1", 210.280, 825.000], ["TopMetal1", 285.880, 825.000],
    ["TopMetal1", 361.480, 825.000], ["TopMetal1", 437.080, 825.000], ["TopMetal1", 512.680, 825.000], ["TopMetal1", 588.280, 825.000],
    ["TopMetal1", 663.880, 825.000], ["TopMetal1", 739.480, 825.000], ["TopMetal1", 815.080, 825.000], ["TopMetal1", 890.680, 825.000],
    ["TopMetal1", 966.280, 825.000], ["TopMetal1", 1041.880, 825.000], ["TopMetal1", 1117.480, 825.000], ["TopMetal1", 1193.080, 825.000],
    ["TopMetal1", 1268.680, 825.000], ["TopMetal1", 1344.280, 825.000], ["TopMetal1", 1419.880, 825.000], ["TopMetal1", 1495.480, 825.000],
    ["TopMetal1", 1571.080, 825.000], ["TopMetal1", 1646.680, 825.000], ["TopMetal1", 1722.280, 825.000], ["TopMetal1", 1797.880, 825.000],
    ["TopMetal1", 1873.480, 825.000], ["TopMetal1", 1949.080, 825.000], ["TopMetal1", 2024.680, 825.000], ["TopMetal1", 2100.280, 825.000],
    ["TopMetal1", 2175.880, 825.000], ["TopMetal1", 2251.480, 825.000], ["TopMetal1", 2327.080, 825.000], ["TopMetal1", 2402.680, 825.000],
    ["TopMetal1", 2478.280, 825.000], ["TopMetal1", 2553.880, 825.000], ["TopMetal1", 2629.480, 825.000], ["TopMetal1", 2705.080, 825.000],
    ["TopMetal1", 2780.680, 825.000], ["TopMetal1", 2856.280, 825.000], ["TopMetal1", 59.080, 925.000], ["TopMetal1", 134.680, 925.000],
    ["TopMetal1", 210.280, 925.000], ["TopMetal1", 285.880, 925.000], ["TopMetal1", 361.480, 925.000], ["TopMetal1", 437.080, 925.000],
    ["TopMetal1", 512.680, 925.000], ["TopMetal1", 588.280, 925.000], ["TopMetal1", 663.880, 925.000], ["TopMetal1", 739.480, 925.000],
    ["TopMetal1", 815.080, 925.000], ["TopMetal1", 890.680, 925.000], ["TopMetal1", 966.280, 925.000], ["TopMetal1", 1041.880, 925.000],
    ["TopMetal1", 1117.480, 925.000], ["TopMetal1", 1193.080, 925.000], ["TopMetal1", 1268.680, 925.000], ["TopMetal1", 1344.280, 925.000],
    ["TopMetal1", 1419.880, 925.000], ["TopMetal1", 1495.480, 925.000], ["TopMetal1", 1571.080, 925.000], ["TopMetal1", 1646.680, 925.000],
    ["TopMetal1", 1722.280, 925.000], ["TopMetal1", 1797.880, 925.000], ["TopMetal1", 1873.480, 925.000], ["TopMetal1", 1949.080, 925.000],
    ["TopMetal1", 2024.680, 925.000], ["TopMetal1", 2100.280, 925.000], ["TopMetal1", 2175.880, 925.000], ["TopMetal1", 2251.480, 925.000],
    ["TopMetal1", 2327.080, 925.000], ["TopMetal1", 2402.680, 925.000], ["TopMetal1", 2478.280, 925.000], ["TopMetal1", 2553.880, 925.000],
    ["TopMetal1", 2629.480, 925.000], ["TopMetal1", 2705.080, 925.000], ["TopMetal1", 2780.680, 925.000], ["TopMetal1", 2856.280, 925.000],
    ["TopMetal1", 59.080, 1025.000], ["TopMetal1", 134.680, 1025.000], ["TopMetal1", 210.280, 1025.000], ["TopMetal1", 285.880, 1025.000],
    ["TopMetal1", 361.480, 1025.000], ["TopMetal1", 437.080, 1025.000], ["TopMetal1", 512.680, 1025.000], ["TopMetal1", 588.280, 1025.000],
    ["TopMetal1", 663.880, 1025.000], ["TopMetal1", 739.480, 1025.000], ["TopMetal1", 815.080, 1025.000], ["TopMetal1", 890.680, 1025.000],
    ["TopMetal1", 966.280, 1025.000], ["TopMetal1", 1041.880, 1025.000], ["TopMetal1", 1117.480, 1025.000], ["TopMetal1", 1193.080, 1025.000],
    ["TopMetal1", 1268.680, 1025.000], ["TopMetal1", 1344.280, 1025.000], ["TopMetal1", 1419.880, 1025.000], ["TopMetal1", 1495.480, 1025.000],
    ["TopMetal1", 1571.080, 1025.000], ["TopMetal1", 1646.680, 1025.000], ["TopMetal1", 1722.280, 1025.000], ["TopMetal1", 1797.880, 1025.000],
    ["TopMetal1", 1873.480, 1025.000], ["TopMetal1", 1949.080, 1025.000], ["TopMetal1", 2024.680, 1025.000], ["TopMetal1", 2100.280, 1025.000],
    ["TopMetal1", 2175.880, 1025.000], ["TopMetal1", 2251.480, 1025.000], ["TopMetal1", 2327.080, 1025.000], ["TopMetal1", 2402.680, 1025.000],
    ["TopMetal1", 2478.280, 1025.000], ["TopMetal1", 2553.880, 1025.000], ["TopMetal1", 2629.480, 1025.000], ["TopMetal1", 2705.080, 1025.000],
    ["TopMetal1", 2780.680, 1025.000], ["TopMetal1", 2856.280, 1025.000], ["TopMetal1", 59.080, 1125.000], ["TopMetal1", 134.680, 1125.000],
    ["TopMetal1", 210.280, 1125.000], ["TopMetal1", 285.880, 1125.000], ["TopMetal1", 361.480, 1125.000], ["TopMetal1", 437.080, 1125.000],
    ["TopMetal1", 512.680, 1125.000], ["TopMetal1", 588.280, 1125.000], ["TopMetal1", 663.880, 1125.000], ["TopMetal1", 739.480, 1125.000],
    ["TopMetal1", 815.080, 1125.000], ["TopMetal1", 890.680, 1125.000], ["TopMetal1", 966.280, 1125.000], ["TopMetal1", 1041.880, 1125.000],
    ["TopMetal1", 1117.480, 1125.000], ["TopMetal1", 1193.080, 1125.000], ["TopMetal1", 1268.680, 1125.000], ["TopMetal1", 1344.280, 1125.000],
    ["TopMetal1", 1419.880, 1125.000], ["TopMetal1", 1495.480, 1125.000], ["TopMetal1", 1571.080, 1125.000], ["TopMetal1", 1646.680, 1125.000],
    ["TopMetal1", 1722.280, 1125.000], ["TopMetal1", 1797.880, 1125.000], ["TopMetal1", 1873.480, 1125.000], ["TopMetal1", 1949.080, 1125.000],
    ["TopMetal1", 2024.680, 1125.000], ["TopMetal1", 2100.280, 1125.000], ["TopMetal1", 2175.880, 1125.000], ["TopMetal1", 2251.480, 1125.000],
    ["TopMetal1", 2327.080, 1125.000], ["TopMetal1", 2402.680, 1125.000], ["TopMetal1", 2478.280, 1125.000], ["TopMetal1", 2553.880, 1125.000],
    ["TopMetal1", 2629.480, 1125.000], ["TopMetal1", 2705.080, 1125.000], ["TopMetal1", 2780.680, 1125.000], ["TopMetal1", 2856.280, 1125.000],
    ["TopMetal1", 59.080, 1225.000], ["TopMetal1", 134.680, 1225.000], ["TopMetal1", 210.280, 1225.000], ["TopMetal1", 285.880, 1225.000],
    ["TopMetal1", 361.480, 1225.000], ["TopMetal1", 437.080, 1225.000], ["TopMetal1", 512.680, 1225.000], ["TopMetal1", 588.280, 1225.000],
    ["TopMetal1", 663.880, 1225.000], ["TopMetal1", 739.480, 1225.000], ["TopMetal1", 815.080, 1225.000], ["TopMetal1", 890.680, 1225.000],
    ["TopMetal1", 966.280, 1225.000], ["TopMetal1", 1041.880, 1225.000], ["TopMetal1", 1117.480, 1225.000], ["TopMetal1", 1193.080, 1225.000],
    ["TopMetal1", 1268.680, 1225.000], ["TopMetal1", 1344.280, 1225.000], ["TopMetal1", 1419.880, 1225.000], ["TopMetal1", 1495.480, 1225.000],
    ["TopMetal1", 1571.080, 1225.000], ["TopMetal1", 1646.680, 1225.000], ["TopMetal1", 1722.280, 1225.000], ["TopMetal1", 1797.880, 1225.000],
    ["TopMetal1", 1873.480, 1225.000], ["TopMetal1", 1949.080, 1225.000], ["TopMetal1", 2024.680, 1225.000], ["TopMetal1", 2100.280, 1225.000],
    ["TopMetal1", 2175.880, 1225.000], ["TopMetal1", 2251.480, 1225.000], ["TopMetal1", 2327.080, 1225.000], ["TopMetal1", 2402.680, 1225.000],
    ["TopMetal1", 2478.280, 1225.000], ["TopMetal1", 2553.880, 1225.000], ["TopMetal1", 2629.480, 1225.000], ["TopMetal1", 2705.080, 1225.000],
    ["TopMetal1", 2780.680, 1225.000], ["TopMetal1", 2856.280, 1225.000], ["TopMetal1", 59.080, 1325.000], ["TopMetal1", 134.680, 1325.000],
    ["TopMetal1", 210.280, 1325.000], ["TopMetal1", 285.880, 1325.000], ["TopMetal1", 361.480, 1325.000], ["TopMetal1", 437.080, 1325.000],
    ["TopMetal1", 512.680, 1325.000], ["TopMetal1", 588.280, 1325.000], ["TopMetal1", 663.880, 1325.000], ["TopMetal1", 739.480, 1325.000],
    ["TopMetal1", 815.080, 1325.000], ["TopMetal1", 890.680, 1325.000], ["TopMetal1", 966.280, 1325.000], ["TopMetal1", 1041.880, 1325.000],
    ["TopMetal1", 1117.480, 1325.000], ["TopMetal1", 1193.080, 1325.000], ["TopMetal1", 1268.680, 1325.000], ["TopMetal1", 1344.280, 1325.000],
    ["TopMetal1", 1419.880, 1325.000], ["TopMetal1", 1495.480, 1325.000], ["TopMetal1", 1571.080, 1325.000], ["TopMetal1", 1646.680, 1325.000],
    ["TopMetal1", 1722.280, 1325.000], ["TopMetal1", 1797.880, 1325.000], ["TopMetal1", 1873.480, 1325.000], ["TopMetal1", 1949.080, 1325.000],
    ["TopMetal1", 2024.680, 1325.000], ["TopMetal1", 2100.280, 1325.000], ["TopMetal1", 2175.880, 1325.000], ["TopMetal1", 2251.480, 1325.000],
    ["TopMetal1", 2327.080, 1325.000], ["TopMetal1", 2402.680, 1325.000], ["TopMetal1", 2478.280, 1325.000], ["TopMetal1", 2553.880, 1325.000],
    ["TopMetal1", 2629.480, 1325.000], ["TopMetal1", 2705.080, 1325.000], ["TopMetal1", 2780.680, 1325.000], ["TopMetal1", 2856.280, 1325.000],
    ["TopMetal1", 59.080, 1425.000], ["TopMetal1", 134.680, 1425.000], ["TopMetal1", 210.280, 1425.000], ["TopMetal1", 285.880, 1425.000],
    ["TopMetal1", 361.480, 1425.000], ["TopMetal1", 437.080, 1425.000], ["TopMetal1", 512.680, 1425.000], ["TopMetal1", 588.280, 1425.000],
    ["TopMetal1", 663.880, 1425.000], ["TopMetal1", 739.480, 1425.000], ["TopMetal1", 815.080, 1425.000], ["TopMetal1", 890.680, 1425.000],
    ["TopMetal1", 966.280, 1425.000], ["TopMetal1", 1041.880, 1425.000], ["TopMetal1", 1117.480, 1425.000], ["TopMetal1", 1193.080, 1425.000],
    ["TopMetal1", 1268.680, 1425.000], ["TopMetal1", 1344.280, 1425.000], ["TopMetal1", 1419.880, 1425.000], ["TopMetal1", 1495.480, 1425.000],
    ["TopMetal1", 1571.080, 1425.000], ["TopMetal1", 1646.680, 1425.000], ["TopMetal1", 1722.280, 1425.000], ["TopMetal1", 1797.880, 1425.000],
    ["TopMetal1", 1873.480, 1425.000], ["TopMetal1", 1949.080, 1425.000], ["TopMetal1", 2024.680, 1425.000], ["TopMetal1", 2100.280, 1425.000],
    ["TopMetal1", 2175.880, 1425.000], ["TopMetal1", 2251.480, 1425.000], ["TopMetal1", 2327.080, 1425.000], ["TopMetal1", 2402.680, 1425.000],
    ["TopMetal1", 2478.280, 1425.000], ["TopMetal1", 2553.880, 1425.000], ["TopMetal1", 2629.480, 1425.000], ["TopMetal1", 2705.080, 1425.000],
    ["TopMetal1", 2780.680, 1425.000], ["TopMetal1", 2856.280, 1425.000], ["TopMetal1", 59.080, 1525.000], ["TopMetal1", 134.680, 1525.000],
    ["TopMetal1", 210.280, 1525.000], ["TopMetal1", 285.880, 1525.000], ["TopMetal1", 361.480, 1525.000], ["TopMetal1", 437.080, 1525.000],
    ["TopMetal1", 512.680, 1525.000], ["TopMetal1", 588.280, 1525.000], ["TopMetal1", 663.880, 1525.000], ["TopMetal1", 739.480, 1525.000],
    ["TopMetal1", 815.080, 1525.000], ["TopMetal1", 890.680, 1525.000], ["TopMetal1", 966.280, 1525.000], ["TopMetal1", 1041.880, 1525.000],
    ["TopMetal1", 1117.480, 1525.000], ["TopMetal1", 1193.080, 1525.000], ["TopMetal1", 1268.680, 1525.000], ["TopMetal1", 1344.280, 1525.000],
    ["TopMetal1", 1419.880, 1525.000], ["TopMetal1", 1495.480, 1525.000], ["TopMetal1", 1571.080, 1525.000], ["TopMetal1", 1646.680, 1525.000],
    ["TopMetal1", 1722.280, 1525.000], ["TopMetal1", 1797.880, 1525.000], ["TopMetal1", 1873.480, 1525.000], ["TopMetal1", 1949.080, 1525.000],
    ["TopMetal1", 2024.680, 1525.000], ["TopMetal1", 2100.280, 1525.000], ["TopMetal1", 2175.880, 1525.000], ["TopMetal1", 2251.480, 1525.000],
    ["TopMetal1", 2327.080, 1525.000], ["TopMetal1", 2402.680, 1525.000], ["TopMetal1", 2478.280, 1525.000], ["TopMetal1", 2553.880, 1525.000],
    ["TopMetal1", 2629.480, 1525.000], ["TopMetal1", 2705.080, 1525.000], ["TopMetal1", 2780.680, 1525.000], ["TopMetal1", 2856.280, 1525.000],
    ["TopMetal1", 59.080, 1625.000], ["TopMetal1", 134.680, 1625.000], ["TopMetal1", 210.280, 1625.000], ["TopMetal1", 285.880, 1625.000],
    ["TopMetal1", 361.480, 1625.000], ["TopMetal1", 437.080, 1625.000], ["TopMetal1", 512.680, 1625.000], ["TopMetal1", 588.280, 1625.000],
    ["TopMetal1", 663.880, 1625.000], ["TopMetal1", 739.480, 1625.000], ["TopMetal1", 815.080, 1625.000], ["TopMetal1", 890.680, 1625.000],
    ["TopMetal1", 966.280, 1625.000], ["TopMetal1", 1041.880, 1625.000], ["TopMetal1", 1117.480, 1625.000], ["TopMetal1", 1193.080, 1625.000],
    ["TopMetal1", 1268.680, 1625.000], ["TopMetal1", 1344.280, 1625.000], ["TopMetal1", 1419.880, 1625.000], ["TopMetal1", 1495.480, 1625.000],
    ["TopMetal1", 1571.080, 1625.000], ["TopMetal1", 1646.680, 1625.000], ["TopMetal1", 1722.280, 1625.000], ["TopMetal1", 1797.880, 1625.000],
    ["TopMetal1", 1873.480, 1625.000], ["TopMetal1", 1949.080, 1625.000], ["TopMetal1", 2024.680, 1625.000], ["TopMetal1", 2100.280, 1625.000],
    ["TopMetal1", 2175.880, 1625.000], ["TopMetal1", 2251.480, 1625.000], ["TopMetal1", 2327.080, 1625.000], ["TopMetal1", 2402.680, 1625.000],
    ["TopMetal1", 2478.280, 1625.000], ["TopMetal1", 2553.880, 1625.000], ["TopMetal1", 2629.480, 1625.000], ["TopMetal1", 2705.080, 1625.000],
    ["TopMetal1", 2780.680, 1625.000], ["TopMetal1", 2856.280, 1625.000], ["TopMetal1", 59.080, 1725.000], ["TopMetal1", 134.680, 1725.000],
    ["TopMetal1", 210.280, 1725.000], ["TopMetal1", 285.880, 1725.000], ["TopMetal1", 361.480, 1725.000], ["TopMetal1", 437.080, 1725.000],
    ["TopMetal1", 512.680, 1725.000], ["TopMetal1", 588.280, 1725.000], ["TopMetal1", 663.880, 1725.000], ["TopMetal1", 739.480, 1725.000],
    ["TopMetal1", 815.080, 1725.000], ["TopMetal1", 890.680, 1725.000], ["TopMetal1", 966.280, 1725.000], ["TopMetal1", 1041.880, 1725.000],
    ["TopMetal1", 1117.480, 1725.000], ["TopMetal1", 1193.080, 1725.000], ["TopMetal1", 1268.680, 1725.000], ["TopMetal1", 1344.280, 1725.000],
    ["TopMetal1", 1419.880, 1725.000], ["TopMetal1", 1495.480, 1725.000], ["TopMetal1", 1571.080, 1725.000], ["TopMetal1", 1646.680, 1725.000],
    ["TopMetal1", 1722.280, 1725.000], ["TopMetal1", 1797.880, 1725.000], ["TopMetal1", 1873.480, 1725.000], ["TopMetal1", 1949.080, 1725.000],
    ["TopMetal1", 2024.680, 1725.000], ["TopMetal1", 2100.280, 1725.000], ["TopMetal1", 2175.880, 1725.000], ["TopMetal1", 2251.480, 1725.000],
    ["TopMetal1", 2327.080, 1725.000], ["TopMetal1", 2402.680, 1725.000], ["TopMetal1", 2478.280, 1725.000], ["TopMetal1", 2553.880, 1725.000],
    ["TopMetal1", 2629.480, 1725.000], ["TopMetal1", 2705.080, 1725.000], ["TopMetal1", 2780.680, 1725.000], ["TopMetal1", 2856.280, 1725.000],
]
sources.VSS = [
    ["TopMetal1", 21.280, 75.000], ["TopMetal1", 96.880, 75.000], ["TopMetal1", 172.480, 75.000], ["TopMetal1", 248.080, 75.000],
    ["TopMetal1", 323.680, 75.000], ["TopMetal1", 399.280, 75.000], ["TopMetal1", 474.880, 75.000], ["TopMetal1", 550.480, 75.000],
    ["TopMetal1", 626.080, 75.000], ["TopMetal1", 701.680, 75.000], ["TopMetal1", 777.280, 75.000], ["TopMetal1", 852.880, 75.000],
    ["TopMetal1", 928.480, 75.000], ["TopMetal1", 1004.080, 75.000], ["TopMetal1", 1079.680, 75.000], ["TopMetal1", 1155.280, 75.000],
    ["TopMetal1", 1230.880, 75.000], ["TopMetal1", 1306.480, 75.000], ["TopMetal1", 1382.080, 75.000], ["TopMetal1", 1457.680, 75.000],
    ["TopMetal1", 1533.280, 75.000], ["TopMetal1", 1608.880, 75.000], ["TopMetal1", 1684.480, 75.000], ["TopMetal1", 1760.080, 75.000],
    ["TopMetal1", 1835.680, 75.000], ["TopMetal1", 1911.280, 75.000], ["TopMetal1", 1986.880, 75.000], ["TopMetal1", 2062.480, 75.000],
    ["TopMetal1", 2138.080, 75.000], ["TopMetal1", 2213.680, 75.000], ["TopMetal1", 2289.280, 75.000], ["TopMetal1", 2364.880, 75.000],
    ["TopMetal1", 2440.480, 75.000], ["TopMetal1", 2516.080, 75.000], ["TopMetal1", 2591.680, 75.000], ["TopMetal1", 2667.280, 75.000],
    ["TopMetal1", 2742.880, 75.000], ["TopMetal1", 2818.480, 75.000], ["TopMetal1", 2894.080, 75.000], ["TopMetal1", 21.280, 175.000],
    ["TopMetal1", 96.880, 175.000], ["TopMetal1", 172.480, 175.000], ["TopMetal1", 248.080, 175.000], ["TopMetal1", 323.680, 175.000],
    ["TopMetal1", 399.280, 175.000], ["TopMetal1", 474.880, 175.000], ["TopMetal1", 550.480, 175.000], ["TopMetal1", 626.080, 175.000],
    ["TopMetal1", 701.680, 175.000], ["TopMetal1", 777.280, 175.000], ["TopMetal1", 852.880, 175.000], ["TopMetal1", 928.480, 175.000],
    ["TopMetal1", 1004.080, 175.000], ["TopMetal1", 1079.680, 175.000], ["TopMetal1", 1155.280, 175.000], ["TopMetal1", 1230.880, 175.000],
    ["TopMetal1", 1306.480, 175.000], ["TopMetal1", 1382.080, 175.000], ["TopMetal1", 1457.680, 175.000], ["TopMetal1", 1533.280, 175.000],
    ["TopMetal1", 1608.880, 175.000], ["TopMetal1", 1684.480, 175.000], ["TopMetal1", 1760.080, 175.000], ["TopMetal1", 1835.680, 175.000],
    ["TopMetal1", 1911.280, 175.000], ["TopMetal1", 1986.880, 175.000], ["TopMetal1", 2062.480, 175.000], ["TopMetal1", 2138.080, 175.000],
    ["TopMetal1", 2213.680, 175.000], ["TopMetal1", 2289.280, 175.000], ["TopMetal1", 2364.880, 175.000], ["TopMetal1", 2440.480, 175.000],
    ["TopMetal1", 2516.080, 175.000], ["TopMetal1", 2591.680, 175.000], ["TopMetal1", 2667.280, 175.000], ["TopMetal1", 2742.880, 175.000],
    ["TopMetal1", 2818.480, 175.000], ["TopMetal1", 2894.080, 175.000], ["TopMetal1", 21.280, 275.000], ["TopMetal1", 96.880, 275.000],
    ["TopMetal1", 172.480, 275.000], ["TopMetal1", 248.080, 275.000], ["TopMetal1", 323.680, 275.000], ["TopMetal1", 399.280, 275.000],
    ["TopMetal1", 474.880, 275.000], ["TopMetal1", 550.480, 275.000], ["TopMetal1", 626.080, 275.000], ["TopMetal1", 701.680, 275.000],
    ["TopMetal1", 777.280, 275.000], ["TopMetal1", 852.880, 275.000], ["TopMetal1", 928.480, 275.000], ["TopMetal1", 1004.080, 275.000],
    ["TopMetal1", 1079.680, 275.000], ["TopMetal1", 1155.280, 275.000], ["TopMetal1", 1230.880, 275.000], ["TopMetal1", 1306.480, 275.000],
    ["TopMetal1", 1382.080, 275.000], ["TopMetal1", 1457.680, 275.000], ["TopMetal1", 1533.280, 275.000], ["TopMetal1", 1608.880, 275.000],
    ["TopMetal1", 1684.480, 275.000], ["TopMetal1", 1760.080, 275.000], ["TopMetal1", 1835.680, 275.000], ["TopMetal1", 1911.280, 275.000],
    ["TopMetal1", 1986.880, 275.000], ["TopMetal1", 2062.480, 275.000], ["TopMetal1", 2138.080, 275.000], ["TopMetal1", 2213.680, 275.000],
    ["TopMetal1", 2289.280, 275.000], ["TopMetal1", 2364.880, 275.000], ["TopMetal1", 2440.480, 275.000], ["TopMetal1", 2516.080, 275.000],
    ["TopMetal1", 2591.680, 275.000], ["TopMetal1", 2667.280, 275.000], ["TopMetal1", 2742.880, 275.000], ["TopMetal1", 2818.480, 275.000],
    ["TopMetal1", 2894.080, 275.000], ["TopMetal1", 21.280, 375.000], ["TopMetal1", 96.880, 375.000], ["TopMetal1", 172.480, 375.000],
    ["TopMetal1", 248.080, 375.000], ["TopMetal1", 323.680, 375.000], ["TopMetal1", 399.280, 375.000], ["TopMetal1", 474.880, 375.000],
    ["TopMetal1", 550.480, 375.000], ["TopMetal1", 626.080, 375.000], ["TopMetal1", 701.680, 375.000], ["TopMetal1", 777.280, 375.000],
    ["TopMetal1", 852.880, 375.000], ["TopMetal1", 928.480, 375.000], ["TopMetal1", 1004.080, 375.000], ["TopMetal1", 1079.680, 375.000],
    ["TopMetal1", 1155.280, 375.000], ["TopMetal1", 1230.880, 375.000], ["TopMetal1", 1306.480, 375.000], ["TopMetal1", 1382.080, 375.000],
    ["TopMetal1", 1457.680, 375.000], ["TopMetal1", 1533.280, 375.000], ["TopMetal1", 1608.880, 375.000], ["TopMetal1", 1684.480, 375.000],
    ["TopMetal1", 1760.080, 375.000], ["TopMetal1", 1835.680, 375.000], ["TopMetal1", 1911.280, 375.000], ["TopMetal1", 1986.880, 375.000],
    ["TopMetal1", 2062.480, 375.000], ["TopMetal1", 2138.080, 375.000], ["TopMetal1", 2213.680, 375.000], ["TopMetal1", 2289.280, 375.000],
    ["TopMetal1", 2364.880, 375.000], ["TopMetal1", 2440.480, 375.000], ["TopMetal1", 2516.080, 375.000], ["TopMetal1", 2591.680, 375.000],
    ["TopMetal1", 2667.280, 375.000], ["TopMetal1", 2742.880, 375.000], ["TopMetal1", 2818.480, 375.000], ["TopMetal1", 2894.080, 375.000],
    ["TopMetal1", 21.280, 475.000], ["TopMetal1", 96.880, 475.000], ["TopMetal1", 172.480, 475.000], ["TopMetal1", 248.080, 475.000],
    ["TopMetal1", 323.680, 475.000], ["TopMetal1", 399.280, 475.000], ["TopMetal1", 474.880, 475.000], ["TopMetal1", 550.480, 475.000],
    ["TopMetal1", 626.080, 475.000], ["TopMetal1", 701.680, 475.000], ["TopMetal1", 777.280, 475.000], ["TopMetal1", 852.880, 475.000],
    ["TopMetal1", 928.480, 475.000], ["TopMetal1", 1004.080, 475.000], ["TopMetal1", 1079.680, 475.000], ["TopMetal1", 1155.280, 475.000],
    ["TopMetal1", 1230.880, 475.000], ["TopMetal1", 1306.480, 475.000], ["TopMetal1", 1382.080, 475.000], ["TopMetal1", 1457.680, 475.000],
    ["TopMetal1", 1533.280, 475.000], ["TopMetal1", 1608.880, 475.000], ["TopMetal1", 1684.480, 475.000], ["TopMetal1", 1760.080, 475.000],
    ["TopMetal1", 1835.680, 475.000], ["TopMetal1", 1911.280, 475.000], ["TopMetal1", 1986.880, 475.000], ["TopMetal1", 2062.480, 475.000],
    ["TopMetal1", 2138.080, 475.000], ["TopMetal1", 2213.680, 475.000], ["TopMetal1", 2289.280, 475.000], ["TopMetal1", 2364.880, 475.000],
    ["TopMetal1", 2440.480, 475.000], ["TopMetal1", 2516.080, 475.000], ["TopMetal1", 2591.680, 475.000], ["TopMetal1", 2667.280, 475.000],
    ["TopMetal1", 2742.880, 475.000], ["TopMetal1", 2818.480, 475.000], ["TopMetal1", 2894.080, 475.000], ["TopMetal1", 21.280, 575.000],
    ["TopMetal1", 96.880, 575.000], ["TopMetal1", 172.480, 575.000], ["TopMetal1", 248.080, 575.000], ["TopMetal1", 323.680, 575.000],
    ["TopMetal1", 399.280, 575.000], ["TopMetal1", 474.880, 575.000], ["TopMetal1", 550.480, 575.000], ["TopMetal1", 626.080, 575.000],
    ["TopMetal1", 701.680, 575.000], ["TopMetal1", 777.280, 575.000], ["TopMetal1", 852.880, 575.000], ["TopMetal1", 928.480, 575.000],
    ["TopMetal1", 1004.080, 575.000], ["TopMetal1", 1079.680, 575.000], ["TopMetal1", 1155.280, 575.000], ["TopMetal1", 1230.880, 575.000],
    ["TopMetal1", 1306.480, 575.000], ["TopMetal1", 1382.080, 575.000], ["TopMetal1", 1457.680, 575.000], ["TopMetal1", 1533.280, 575.000],
    ["TopMetal1", 1608.880, 575.000], ["TopMetal1", 1684.480, 575.000], ["TopMetal1", 1760.080, 575.000], ["TopMetal1", 1835.680, 575.000],
    ["TopMetal1", 1911.280, 575.000], ["TopMetal1", 1986.880, 575.000], ["TopMetal1", 2062.480, 575.000], ["TopMetal1", 2138.080, 575.000],
    ["TopMetal1", 2213.680, 575.000], ["TopMetal1", 2289.280, 575.000], ["TopMetal1", 2364.880, 575.000], ["TopMetal1", 2440.480, 575.000],
    ["TopMetal1", 2516.080, 575.000], ["TopMetal1", 2591.680, 575.000], ["TopMetal1", 2667.280, 575.000], ["TopMetal1", 2742.880, 575.000],
    ["TopMetal1", 2818.480, 575.000], ["TopMetal1", 2894.080, 575.000], ["TopMetal1", 21.280, 675.000], ["TopMetal1", 96.880, 675.000],
    ["TopMetal1", 172.480, 675.000], ["TopMetal1", 248.080, 675.000], ["TopMetal1", 323.680, 675.000], ["TopMetal1", 399.280, 675.000],
    ["TopMetal1", 474.880, 675.000], ["TopMetal1", 550.480, 675.000], ["TopMetal1", 626.080, 675.000], ["TopMetal1", 701.680, 675.000],
    ["TopMetal1", 777.280, 675.000], ["TopMetal1", 852.880, 675.000], ["TopMetal1", 928.480, 675.000], ["TopMetal1", 1004.080, 675.000],
    ["TopMetal1", 1079.680, 675.000], ["TopMetal1", 1155.280, 675.000], ["TopMetal1", 1230.880, 675.000], ["TopMetal1", 1306.480, 675.000],
    ["TopMetal1", 1382.080, 675.000], ["TopMetal1", 1457.680, 675.000], ["TopMetal1", 1533.280, 675.000], ["TopMetal1", 1608.880, 675.000],
    ["TopMetal1", 1684.480, 675.000], ["TopMetal1", 1760.080, 675.000], ["TopMetal1", 1835.680, 675.000], ["TopMetal1", 1911.280, 675.000],
    ["TopMetal1", 1986.880, 675.000], ["TopMetal1", 2062.480, 675.000], ["TopMetal1", 2138.080, 675.000], ["TopMetal1", 2213.680, 675.000],
    ["TopMetal1", 2289.280, 675.000], ["TopMetal1", 2364.880, 675.000], ["TopMetal1", 2440.480, 675.000], ["TopMetal1", 2516.080, 675.000],
    ["TopMetal1", 2591.680, 675.000], ["TopMetal1", 2667.280, 675.000], ["TopMetal1", 2742.880, 675.000], ["TopMetal1", 2818.480, 675.000],
    ["TopMetal1", 2894.080, 675.000], ["TopMetal1", 21.280, 775.000], ["TopMetal1", 96.880, 775.000], ["TopMetal1", 172.480, 775.000],
    ["TopMetal1", 248.080, 775.000], ["TopMetal1", 323.680, 775.000], ["TopMetal1", 399.280, 775.000], ["TopMetal1", 474.880, 775.000],
    ["TopMetal1", 550.480, 775.000], ["TopMetal1", 626.080, 775.000], ["TopMetal1", 701.680, 775.000], ["TopMetal1", 777.280, 775.000],
    ["TopMetal1", 852.880, 775.000], ["TopMetal1", 928.480, 775.000], ["TopMetal1", 1004.080, 775.000], ["TopMetal1", 1079.680, 775.000],
    ["TopMetal1", 1155.280, 775.000], ["TopMetal1", 1230.880, 775.000], ["TopMetal1", 1306.480, 775.000], ["TopMetal1", 1382.080, 775.000],
    ["TopMetal1", 1457.680, 775.000], ["TopMetal1", 1533.280, 775.000], ["TopMetal1", 1608.880, 775.000], ["TopMetal1", 1684.480, 775.000],
    ["TopMetal1", 1760.080, 775.000], ["TopMetal1", 1835.680, 775.000], ["TopMetal1", 1911.280, 775.000], ["TopMetal1", 1986.880, 775.000],
    ["TopMetal1", 2062.480, 775.000], ["TopMetal1", 2138.080, 775.000], ["TopMetal1", 2213.680, 775.000], ["TopMetal1", 2289.280, 775.000],
    ["TopMetal1", 2364.880, 775.000], ["TopMetal1", 2440.480, 775.000], ["TopMetal1", 2516.080, 775.000], ["TopMetal1", 2591.680, 775.000],
    ["TopMetal1", 2667.280, 775.000], ["TopMetal1", 2742.880, 775.000], ["TopMetal1", 2818.480, 775.000], ["TopMetal1", 2894.080, 775.000],
    ["TopMetal1", 21.280, 875.000], ["TopMetal1", 96.880, 875.000], ["TopMetal1", 172.480, 875.000], ["TopMetal1", 248.080, 875.000],
    ["TopMetal1", 323.680, 875.000], ["TopMetal1", 399.280, 875.000], ["TopMetal1", 474.880, 875.000], ["TopMetal1", 550.480, 875.000],
    ["TopMetal1", 626.080, 875.000], ["TopMetal1", 701.680, 875.000], ["TopMetal1", 777.280, 875.000], ["TopMetal1", 852.880, 875.000],
    ["TopMetal1", 928.480, 875.000], ["TopMetal1", 1004.080, 875.000], ["TopMetal1", 1079.680, 875.000], ["TopMetal1", 1155.280, 875.000],
    ["TopMetal1", 1230.880, 875.000], ["TopMetal1", 1306.480, 875.000], ["TopMetal1", 1382.080, 875.000], ["TopMetal1", 1457.680, 875.000],
    ["TopMetal1", 1533.280, 875.000], ["TopMetal1", 1608.880, 875.000], ["TopMetal1", 1684.480, 875.000], ["TopMetal1", 1760.080, 875.000],
    ["TopMetal1", 1835.680, 875.000], ["TopMetal1", 1911.280, 875.000], ["TopMetal1", 1986.880, 875.000], ["TopMetal1", 2062.480, 875.000],
    ["TopMetal1", 2138.080, 875.000], ["TopMetal1", 2213.680, 875.000], ["TopMetal1", 2289.280, 875.000], ["TopMetal1", 2364.880, 875.000],
    ["TopMetal1", 2440.480, 875.000], ["TopMetal1", 2516.080, 875.000], ["TopMetal1", 2591.680, 875.000], ["TopMetal1", 2667.280, 875.000],
    ["TopMetal1", 2742.880, 875.000], ["TopMetal1", 2818.480, 875.000], ["TopMetal1", 2894.080, 875.000], ["TopMetal1", 21.280, 975.000],
    ["TopMetal1", 96.880, 975.000], ["TopMetal1", 172.480, 975.000], ["TopMetal1", 248.080, 975.000], ["TopMetal1", 323.680, 975.000],
    ["TopMetal1", 399.280, 975.000], ["TopMetal1", 474.880, 975.000], ["TopMetal1", 550.480, 975.000], ["TopMetal1", 626.080, 975.000],
    ["TopMetal1", 701.680, 975.000], ["TopMetal1", 777.280, 975.000], ["TopMetal1", 852.880, 975.000], ["TopMetal1", 928.480, 975.000],
    ["TopMetal1", 1004.080, 975.000], ["TopMetal1", 1079.680, 975.000], ["TopMetal1", 1155.280, 975.000], ["TopMetal1", 1230.880, 975.000],
    ["TopMetal1", 1306.480, 975.000], ["TopMetal1", 1382.080, 975.000], ["TopMetal1", 1457.680, 975.000], ["TopMetal1", 1533.280, 975.000],
    ["TopMetal1", 1608.880, 975.000], ["TopMetal1", 1684.480, 975.000], ["TopMetal1", 1760.080, 975.000], ["TopMetal1", 1835.680, 975.000],
    ["TopMetal1", 1911.280, 975.000], ["TopMetal1", 1986.880, 975.000], ["TopMetal1", 2062.480, 975.000], ["TopMetal1", 2138.080, 975.000],
    ["TopMetal1", 2213.680, 975.000], ["TopMetal1", 2289.280, 975.000], ["TopMetal1", 2364.880, 975.000], ["TopMetal1", 2440.480, 975.000],
    ["TopMetal1", 2516.080, 975.000], ["TopMetal1", 2591.680, 975.000], ["TopMetal1", 2667.280, 975.000], ["TopMetal1", 2742.880, 975.000],
    ["TopMetal1", 2818.480, 975.000], ["TopMetal1", 2894.080, 975.000], ["TopMetal1", 21.280, 1075.000], ["TopMetal1", 96.880, 1075.000],
    ["TopMetal1", 172.480, 1075.000], ["TopMetal1", 248.080, 1075.000], ["TopMetal1", 323.680, 1075.000], ["TopMetal1", 399.280, 1075.000],
    ["TopMetal1", 474.880, 1075.000], ["TopMetal1", 550.480, 1075.000], ["TopMetal1", 626.080, 1075.000], ["TopMetal1", 701.680, 1075.000],
    ["TopMetal1", 777.280, 1075.000], ["TopMetal1", 852.880, 1075.000], ["TopMetal1", 928.480, 1075.000], ["TopMetal1", 1004.080, 1075.000],
    ["TopMetal1", 1079.680, 1075.000], ["TopMetal1", 1155.280, 1075.000], ["TopMetal1", 1230.880, 1075.000], ["TopMetal1", 1306.480, 1075.000],
    ["TopMetal1", 1382.080, 1075.000], ["TopMetal1", 1457.680, 1075.000], ["TopMetal1", 1533.280, 1075.000], ["TopMetal1", 1608.880, 1075.000],
    ["TopMetal1", 1684.480, 1075.000], ["TopMetal1", 1760.080, 1075.000], ["TopMetal1", 1835.680, 1075.000], ["TopMetal1", 1911.280, 1075.000],
    ["TopMetal1", 1986.880, 1075.000], ["TopMetal1", 2062.480, 1075.000], ["TopMetal1", 2138.080, 1075.000], ["TopMetal1", 2213.680, 1075.000],
    ["TopMetal1", 2289.280, 1075.000], ["TopMetal1", 2364.880, 1075.000], ["TopMetal1", 2440.480, 1075.000], ["TopMetal1", 2516.080, 1075.000],
    ["TopMetal1", 2591.680, 1075.000], ["TopMetal1", 2667.280, 1075.000], ["TopMetal1", 2742.880, 1075.000], ["TopMetal1", 2818.480, 1075.000],
    ["TopMetal1", 2894.080, 1075.000], ["TopMetal1", 21.280, 1175.000], ["TopMetal1", 96.880, 1175.000], ["TopMetal1", 172.480, 1175.000],
    ["TopMetal1", 248.080, 1175.000], ["TopMetal1", 323.680, 1175.000], ["TopMetal1", 399.280, 1175.000], ["TopMetal1", 474.880, 1175.000],
    ["TopMetal1", 550.480, 1175.000], ["TopMetal1", 626.080, 1175.000], ["TopMetal1", 701.680, 1175.000], ["TopMetal1", 777.280, 1175.000],
    ["TopMetal1", 852.880, 1175.000], ["TopMetal1", 928.480, 1175.000], ["TopMetal1", 1004.080, 1175.000], ["TopMetal1", 1079.680, 1175.000],
    ["TopMetal1", 1155.280, 1175.000], ["TopMetal1", 1230.880, 1175.000], ["TopMetal1", 1306.480, 1175.000], ["TopMetal1", 1382.080, 1175.000],
    ["TopMetal1", 1457.680, 1175.000], ["TopMetal1", 1533.280, 1175.000], ["TopMetal1", 1608.880, 1175.000], ["TopMetal1", 1684.480, 1175.000],
    ["TopMetal1", 1760.080, 1175.000], ["TopMetal1", 1835.680, 1175.000], ["TopMetal1", 1911.280, 1175.000], ["TopMetal1", 1986.880, 1175.000],
    ["TopMetal1", 2062.480, 1175.000], ["TopMetal1", 2138.080, 1175.000], ["TopMetal1", 2213.680, 1175.000], ["TopMetal1", 2289.280, 1175.000],
    ["TopMetal1", 2364.880, 1175.000], ["TopMetal1", 2440.480, 1175.000], ["TopMetal1", 2516.080, 1175.000], ["TopMetal1", 2591.680, 1175.000],
    ["TopMetal1", 2667.280, 1175.000], ["TopMetal1", 2742.880, 1175.000], ["TopMetal1", 2818.480, 1175.000], ["TopMetal1", 2894.080, 1175.000],
    ["TopMetal1", 21.280, 1275.000], ["TopMetal1", 96.880, 1275.000], ["TopMetal1", 172.480, 1275.000], ["TopMetal1", 248.080, 1275.000],
    ["TopMetal1", 323.680, 1275.000], ["TopMetal1", 399.280, 1275.000], ["TopMetal1", 474.880, 1275.000], ["TopMetal1", 550.480, 1275.000],
    ["TopMetal1", 626.080, 1275.000], ["TopMetal1", 701.680, 1275.000], ["TopMetal1", 777.280, 1275.000], ["TopMetal1", 852.880, 1275.000],
    ["TopMetal1", 928.480, 1275.000], ["TopMetal1", 1004.080, 1275.000], ["TopMetal1", 1079.680, 1275.000], ["TopMetal1", 1155.280, 1275.000],
    ["TopMetal1", 1230.880, 1275.000], ["TopMetal1", 1306.480, 1275.000], ["TopMetal1", 1382.080, 1275.000], ["TopMetal1", 1457.680, 1275.000],
    ["TopMetal1", 1533.280, 1275.000], ["TopMetal1", 1608.880, 1275.000], ["TopMetal1", 1684.480, 1275.000], ["TopMetal1", 1760.080, 1275.000],
    ["TopMetal1", 1835.680, 1275.000], ["TopMetal1", 1911.280, 1275.000], ["TopMetal1", 1986.880, 1275.000], ["TopMetal1", 2062.480, 1275.000],
    ["TopMetal1", 2138.080, 1275.000], ["TopMetal1", 2213.680, 1275.000], ["TopMetal1", 2289.280, 1275.000], ["TopMetal1", 2364.880, 1275.000],
    ["TopMetal1", 2440.480, 1275.000], ["TopMetal1", 2516.080, 1275.000], ["TopMetal1", 2591.680, 1275.000], ["TopMetal1", 2667.280, 1275.000],
    ["TopMetal1", 2742.880, 1275.000], ["TopMetal1", 2818.480, 1275.000], ["TopMetal1", 2894.080, 1275.000], ["TopMetal1", 21.280, 1375.000],
    ["TopMetal1", 96.880, 1375.000], ["TopMetal1", 172.480, 1375.000], ["TopMetal1", 248.080, 1375.000], ["TopMetal1", 323.680, 1375.000],
    ["TopMetal1", 399.280, 1375.000], ["TopMetal1", 474.880, 1375.000], ["TopMetal1", 550.480, 1375.000], ["TopMetal1", 626.080, 1375.000],
    ["TopMetal1", 701.680, 1375.000], ["TopMetal1", 777.280, 1375.000], ["TopMetal1", 852.880, 1375.000], ["TopMetal1", 928.480, 1375.000],
    ["TopMetal1", 1004.080, 1375.000], ["TopMetal1", 1079.680, 1375.000], ["TopMetal1", 1155.280, 1375.000], ["TopMetal1", 1230.880, 1375.000],
    ["TopMetal1", 1306.480, 1375.000], ["TopMetal1", 1382.080, 1375.000], ["TopMetal1", 1457.680, 1375.000], ["TopMetal1", 1533.280, 1375.000],
    ["TopMetal1", 1608.880, 1375.000], ["TopMetal1", 1684.480, 1375.000], ["TopMetal1", 1760.080, 1375.000], ["TopMetal1", 1835.680, 1375.000],
    ["TopMetal1", 1911.280, 1375.000], ["TopMetal1", 1986.880, 1375.000], ["TopMetal1", 2062.480, 1375.000], ["TopMetal1", 2138.080, 1375.000],
    ["TopMetal1", 2213.680, 1375.000], ["TopMetal1", 2289.280, 1375.000], ["TopMetal1", 2364.880, 1375.000], ["TopMetal1", 2440.480, 1375.000],
    ["TopMetal1", 2516.080, 1375.000], ["TopMetal1", 2591.680, 1375.000], ["TopMetal1", 2667.280, 1375.000], ["TopMetal1", 2742.880, 1375.000],
    ["TopMetal1", 2818.480, 1375.000], ["TopMetal1", 2894.080, 1375.000], ["TopMetal1", 21.280, 1475.000], ["TopMetal1", 96.880, 1475.000],
    ["TopMetal1", 172.480, 1475.000], ["TopMetal1", 248.080, 1475.000], ["TopMetal1", 323.680, 1475.000], ["TopMetal1", 399.280, 1475.000],
    ["TopMetal1", 474.880, 1475.000], ["TopMetal1", 550.480, 1475.000], ["TopMetal1", 626.080, 1475.000], ["TopMetal1", 701.680, 1475.000],
    ["TopMetal1", 777.280, 1475.000], ["TopMetal1", 852.880, 1475.000], ["TopMetal1", 928.480, 1475.000], ["TopMetal1", 1004.080, 1475.000],
    ["TopMetal1", 1079.680, 1475.000], ["TopMetal1", 1155.280, 1475.000], ["TopMetal1", 1230.880, 1475.000], ["TopMetal1", 1306.480, 1475.000],
    ["TopMetal1", 1382.080, 1475.000], ["TopMetal1", 1457.680, 1475.000], ["TopMetal1", 1533.280, 1475.000], ["TopMetal1", 1608.880, 1475.000],
    ["TopMetal1", 1684.480, 1475.000], ["TopMetal1", 1760.080, 1475.000], ["TopMetal1", 1835.680, 1475.000], ["TopMetal1", 1911.280, 1475.000],
    ["TopMetal1", 1986.880, 1475.000], ["TopMetal1", 2062.480, 1475.000], ["TopMetal1", 2138.080, 1475.000], ["TopMetal1", 2213.680, 1475.000],
    ["TopMetal1", 2289.280, 1475.000], ["TopMetal1", 2364.880, 1475.000], ["TopMetal1", 2440.480, 1475.000], ["TopMetal1", 2516.080, 1475.000],
    ["TopMetal1", 2591.680, 1475.000], ["TopMetal1", 2667.280, 1475.000], ["TopMetal1", 2742.880, 1475.000], ["TopMetal1", 2818.480, 1475.000],
    ["TopMetal1", 2894.080, 1475.000], ["TopMetal1", 21.280, 1575.000], ["TopMetal1", 96.880, 1575.000], ["TopMetal1", 172.480, 1575.000],
    ["TopMetal1", 248.080, 1575.000], ["TopMetal1", 323.680, 1575.000], ["TopMetal1", 399.280, 1575.000], ["TopMetal1", 474.880, 1575.000],
    ["TopMetal1", 550.480, 1575.000], ["TopMetal1", 626.080, 1575.000], ["TopMetal1", 701.680, 1575.000], ["TopMetal1", 777.280, 1575.000],
    ["TopMetal1", 852.880, 1575.000], ["TopMetal1", 928.480, 1575.000], ["TopMetal1", 1004.080, 1575.000], ["TopMetal1", 1079.680, 1575.000],
    ["TopMetal1", 1155.280, 1575.000], ["TopMetal1", 1230.880, 1575.000], ["TopMetal1", 1306.480, 1575.000], ["TopMetal1", 1382.080, 1575.000],
    ["TopMetal1", 1457.680, 1575.000], ["TopMetal1", 1533.280, 1575.000], ["TopMetal1", 1608.880, 1575.000], ["TopMetal1", 1684.480, 1575.000],
    ["TopMetal1", 1760.080, 1575.000], ["TopMetal1", 1835.680, 1575.000], ["TopMetal1", 1911.280, 1575.000], ["TopMetal1", 1986.880, 1575.000],
    ["TopMetal1", 2062.480, 1575.000], ["TopMetal1", 2138.080, 1575.000], ["TopMetal1", 2213.680, 1575.000], ["TopMetal1", 2289.280, 1575.000],
    ["TopMetal1", 2364.880, 1575.000], ["TopMetal1", 2440.480, 1575.000], ["TopMetal1", 2516.080, 1575.000], ["TopMetal1", 2591.680, 1575.000],
    ["TopMetal1", 2667.280, 1575.000], ["TopMetal1", 2742.880, 1575.000], ["TopMetal1", 2818.480, 1575.000], ["TopMetal1", 2894.080, 1575.000],
    ["TopMetal1", 21.280, 1675.000], ["TopMetal1", 96.880, 1675.000], ["TopMetal1", 172.480, 1675.000], ["TopMetal1", 248.080, 1675.000],
    ["TopMetal1", 323.680, 1675.000], ["TopMetal1", 399.280, 1675.000], ["TopMetal1", 474.880, 1675.000], ["TopMetal1", 550.480, 1675.000],
    ["TopMetal1", 626.080, 1675.000], ["TopMetal1", 701.680, 1675.000], ["TopMetal1", 777.280, 1675.000], ["TopMetal1", 852.880, 1675.000],
    ["TopMetal1", 928.480, 1675.000], ["TopMetal1", 1004.080, 1675.000], ["TopMetal1", 1079.680, 1675.000], ["TopMetal1", 1155.280, 1675.000],
    ["TopMetal1", 1230.880, 1675.000], ["TopMetal1", 1306.480, 1675.000], ["TopMetal1", 1382.080, 1675.000], ["TopMetal1", 1457.680, 1675.000],
    ["TopMetal1", 1533.280, 1675.000], ["TopMetal1", 1608.880, 1675.000], ["TopMetal1", 1684.480, 1675.000], ["TopMetal1", 1760.080, 1675.000],
    ["TopMetal1", 1835.680, 1675.000], ["TopMetal1", 1911.280, 1675.000], ["TopMetal1", 1986.880, 1675.000], ["TopMetal1", 2062.480, 1675.000],
    ["TopMetal1", 2138.080, 1675.000], ["TopMetal1", 2213.680, 1675.000], ["TopMetal1", 2289.280, 1675.000], ["TopMetal1", 2364.880, 1675.000],
    ["TopMetal1", 2440.480, 1675.000], ["TopMetal1", 2516.080, 1675.000], ["TopMetal1", 2591.680, 1675.000], ["TopMetal1", 2667.280, 1675.000],
    ["TopMetal1", 2742.880, 1675.000], ["TopMetal1", 2818.480, 1675.000], ["TopMetal1", 2894.080, 1675.000], ["TopMetal1", 21.280, 1775.000],
    ["TopMetal1", 96.880, 1775.000], ["TopMetal1", 172.480, 1775.000], ["TopMetal1", 248.080, 1775.000], ["TopMetal1", 323.680, 1775.000],
    ["TopMetal1", 399.280, 1775.000], ["TopMetal1", 474.880, 1775.000], ["TopMetal1", 550.480, 1775.000], ["TopMetal1", 626.080, 1775.000],
    ["TopMetal1", 701.680, 1775.000], ["TopMetal1", 777.280, 1775.000], ["TopMetal1", 852.880, 1775.000], ["TopMetal1", 928.480, 1775.000],
    ["TopMetal1", 1004.080, 1775.000], ["TopMetal1", 1079.680, 1775.000], ["TopMetal1", 1155.280, 1775.000], ["TopMetal1", 1230.880, 1775.000],
    ["TopMetal1", 1306.480, 1775.000], ["TopMetal1", 1382.080, 1775.000], ["TopMetal1", 1457.680, 1775.000], ["TopMetal1", 1533.280, 1775.000],
    ["TopMetal1", 1608.880, 1775.000], ["TopMetal1", 1684.480, 1775.000], ["TopMetal1", 1760.080, 1775.000], ["TopMetal1", 1835.680, 1775.000],
    ["TopMetal1", 1911.280, 1775.000], ["TopMetal1", 1986.880, 1775.000], ["TopMetal1", 2062.480, 1775.000], ["TopMetal1", 2138.080, 1775.000],
    ["TopMetal1", 2213.680, 1775.000], ["TopMetal1", 2289.280, 1775.000], ["TopMetal1", 2364.880, 1775.000], ["TopMetal1", 2440.480, 1775.000],
    ["TopMetal1", 2516.080, 1775.000], ["TopMetal1", 2591.680, 1775.000], ["TopMetal1", 2667.280, 1775.000], ["TopMetal1", 2742.880, 1775.000],
    ["TopMetal1", 2818.480, 1775.000], ["TopMetal1", 2894.080, 1775.000],
]
