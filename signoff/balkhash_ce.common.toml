# Modes, macros, crossings, scan, supply feeds and allowances that every
# configuration of the block shares
[[mode]]
name = "func"
sdc = ["constraints/balkhash_ce.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/balkhash_ce.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "axi_rst_n"]
modes = ["func"]
reason = "outside reset pins, each into the two-flop synchronizer of its own domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "test_mode routes each reset pin straight to its domain's registers; the tester holds it steady while shifting"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched by location after global placement"

# BEGIN generated supply feeds
# Written by scripts/power_sources.py from the outline, the TopMetal1
# straps of flow/pdn.tcl and TopMetal2 straps assumed 150 um apart
# for each net, inside the core's height. Run `make power-sources` after
# a change to any of them.
[power]
sources.VDD = [
    ["TopMetal1", 59.08, 37.5], ["TopMetal1", 134.68, 37.5], ["TopMetal1", 210.28, 37.5], ["TopMetal1", 285.88, 37.5], ["TopMetal1", 361.48, 37.5],
    ["TopMetal1", 437.08, 37.5], ["TopMetal1", 512.68, 37.5], ["TopMetal1", 588.28, 37.5], ["TopMetal1", 663.88, 37.5], ["TopMetal1", 739.48, 37.5],
    ["TopMetal1", 815.08, 37.5], ["TopMetal1", 890.68, 37.5], ["TopMetal1", 966.28, 37.5], ["TopMetal1", 1041.88, 37.5], ["TopMetal1", 1117.48, 37.5],
    ["TopMetal1", 1193.08, 37.5], ["TopMetal1", 1268.68, 37.5], ["TopMetal1", 1344.28, 37.5], ["TopMetal1", 1419.88, 37.5], ["TopMetal1", 1495.48, 37.5],
    ["TopMetal1", 1571.08, 37.5], ["TopMetal1", 1646.68, 37.5], ["TopMetal1", 1722.28, 37.5], ["TopMetal1", 1797.88, 37.5], ["TopMetal1", 1873.48, 37.5],
    ["TopMetal1", 1949.08, 37.5], ["TopMetal1", 2024.68, 37.5], ["TopMetal1", 2100.28, 37.5], ["TopMetal1", 2175.88, 37.5], ["TopMetal1", 2251.48, 37.5],
    ["TopMetal1", 2327.08, 37.5], ["TopMetal1", 2402.68, 37.5], ["TopMetal1", 2478.28, 37.5], ["TopMetal1", 2553.88, 37.5], ["TopMetal1", 2629.48, 37.5],
    ["TopMetal1", 2705.08, 37.5], ["TopMetal1", 2780.68, 37.5], ["TopMetal1", 2856.28, 37.5], ["TopMetal1", 2931.88, 37.5], ["TopMetal1", 3007.48, 37.5],
    ["TopMetal1", 3083.08, 37.5], ["TopMetal1", 3158.68, 37.5], ["TopMetal1", 3234.28, 37.5], ["TopMetal1", 3309.88, 37.5], ["TopMetal1", 3385.48, 37.5],
    ["TopMetal1", 3461.08, 37.5], ["TopMetal1", 3536.68, 37.5], ["TopMetal1", 3612.28, 37.5], ["TopMetal1", 3687.88, 37.5], ["TopMetal1", 3763.48, 37.5],
    ["TopMetal1", 3839.08, 37.5], ["TopMetal1", 3914.68, 37.5], ["TopMetal1", 3990.28, 37.5], ["TopMetal1", 4065.88, 37.5], ["TopMetal1", 4141.48, 37.5],
    ["TopMetal1", 4217.08, 37.5], ["TopMetal1", 4292.68, 37.5], ["TopMetal1", 4368.28, 37.5], ["TopMetal1", 4443.88, 37.5], ["TopMetal1", 4519.48, 37.5],
    ["TopMetal1", 4595.08, 37.5], ["TopMetal1", 59.08, 187.5], ["TopMetal1", 134.68, 187.5], ["TopMetal1", 210.28, 187.5], ["TopMetal1", 285.88, 187.5],
    ["TopMetal1", 361.48, 187.5], ["TopMetal1", 437.08, 187.5], ["TopMetal1", 512.68, 187.5], ["TopMetal1", 588.28, 187.5], ["TopMetal1", 663.88, 187.5],
    ["TopMetal1", 739.48, 187.5], ["TopMetal1", 815.08, 187.5], ["TopMetal1", 890.68, 187.5], ["TopMetal1", 966.28, 187.5], ["TopMetal1", 1041.88, 187.5],
    ["TopMetal1", 1117.48, 187.5], ["TopMetal1", 1193.08, 187.5], ["TopMetal1", 1268.68, 187.5], ["TopMetal1", 1344.28, 187.5], ["TopMetal1", 1419.88, 187.5],
    ["TopMetal1", 1495.48, 187.5], ["TopMetal1", 1571.08, 187.5], ["TopMetal1", 1646.68, 187.5], ["TopMetal1", 1722.28, 187.5], ["TopMetal1", 1797.88, 187.5],
    ["TopMetal1", 1873.48, 187.5], ["TopMetal1", 1949.08, 187.5], ["TopMetal1", 2024.68, 187.5], ["TopMetal1", 2100.28, 187.5], ["TopMetal1", 2175.88, 187.5],
    ["TopMetal1", 2251.48, 187.5], ["TopMetal1", 2327.08, 187.5], ["TopMetal1", 2402.68, 187.5], ["TopMetal1", 2478.28, 187.5], ["TopMetal1", 2553.88, 187.5],
    ["TopMetal1", 2629.48, 187.5], ["TopMetal1", 2705.08, 187.5], ["TopMetal1", 2780.68, 187.5], ["TopMetal1", 2856.28, 187.5], ["TopMetal1", 2931.88, 187.5],
    ["TopMetal1", 3007.48, 187.5], ["TopMetal1", 3083.08, 187.5], ["TopMetal1", 3158.68, 187.5], ["TopMetal1", 3234.28, 187.5], ["TopMetal1", 3309.88, 187.5],
    ["TopMetal1", 3385.48, 187.5], ["TopMetal1", 3461.08, 187.5], ["TopMetal1", 3536.68, 187.5], ["TopMetal1", 3612.28, 187.5], ["TopMetal1", 3687.88, 187.5],
    ["TopMetal1", 3763.48, 187.5], ["TopMetal1", 3839.08, 187.5], ["TopMetal1", 3914.68, 187.5], ["TopMetal1", 3990.28, 187.5], ["TopMetal1", 4065.88, 187.5],
    ["TopMetal1", 4141.48, 187.5], ["TopMetal1", 4217.08, 187.5], ["TopMetal1", 4292.68, 187.5], ["TopMetal1", 4368.28, 187.5], ["TopMetal1", 4443.88, 187.5],
    ["TopMetal1", 4519.48, 187.5], ["TopMetal1", 4595.08, 187.5], ["TopMetal1", 59.08, 337.5], ["TopMetal1", 134.68, 337.5], ["TopMetal1", 210.28, 337.5],
    ["TopMetal1", 285.88, 337.5], ["TopMetal1", 361.48, 337.5], ["TopMetal1", 437.08, 337.5], ["TopMetal1", 512.68, 337.5], ["TopMetal1", 588.28, 337.5],
    ["TopMetal1", 663.88, 337.5], ["TopMetal1", 739.48, 337.5], ["TopMetal1", 815.08, 337.5], ["TopMetal1", 890.68, 337.5], ["TopMetal1", 966.28, 337.5],
    ["TopMetal1", 1041.88, 337.5], ["TopMetal1", 1117.48, 337.5], ["TopMetal1", 1193.08, 337.5], ["TopMetal1", 1268.68, 337.5], ["TopMetal1", 1344.28, 337.5],
    ["TopMetal1", 1419.88, 337.5], ["TopMetal1", 1495.48, 337.5], ["TopMetal1", 1571.08, 337.5], ["TopMetal1", 1646.68, 337.5], ["TopMetal1", 1722.28, 337.5],
    ["TopMetal1", 1797.88, 337.5], ["TopMetal1", 1873.48, 337.5], ["TopMetal1", 1949.08, 337.5], ["TopMetal1", 2024.68, 337.5], ["TopMetal1", 2100.28, 337.5],
    ["TopMetal1", 2175.88, 337.5], ["TopMetal1", 2251.48, 337.5], ["TopMetal1", 2327.08, 337.5], ["TopMetal1", 2402.68, 337.5], ["TopMetal1", 2478.28, 337.5],
    ["TopMetal1", 2553.88, 337.5], ["TopMetal1", 2629.48, 337.5], ["TopMetal1", 2705.08, 337.5], ["TopMetal1", 2780.68, 337.5], ["TopMetal1", 2856.28, 337.5],
    ["TopMetal1", 2931.88, 337.5], ["TopMetal1", 3007.48, 337.5], ["TopMetal1", 3083.08, 337.5], ["TopMetal1", 3158.68, 337.5], ["TopMetal1", 3234.28, 337.5],
    ["TopMetal1", 3309.88, 337.5], ["TopMetal1", 3385.48, 337.5], ["TopMetal1", 3461.08, 337.5], ["TopMetal1", 3536.68, 337.5], ["TopMetal1", 3612.28, 337.5],
    ["TopMetal1", 3687.88, 337.5], ["TopMetal1", 3763.48, 337.5], ["TopMetal1", 3839.08, 337.5], ["TopMetal1", 3914.68, 337.5], ["TopMetal1", 3990.28, 337.5],
    ["TopMetal1", 4065.88, 337.5], ["TopMetal1", 4141.48, 337.5], ["TopMetal1", 4217.08, 337.5], ["TopMetal1", 4292.68, 337.5], ["TopMetal1", 4368.28, 337.5],
    ["TopMetal1", 4443.88, 337.5], ["TopMetal1", 4519.48, 337.5], ["TopMetal1", 4595.08, 337.5], ["TopMetal1", 59.08, 487.5], ["TopMetal1", 134.68, 487.5],
    ["TopMetal1", 210.28, 487.5], ["TopMetal1", 285.88, 487.5], ["TopMetal1", 361.48, 487.5], ["TopMetal1", 437.08, 487.5], ["TopMetal1", 512.68, 487.5],
    ["TopMetal1", 588.28, 487.5], ["TopMetal1", 663.88, 487.5], ["TopMetal1", 739.48, 487.5], ["TopMetal1", 815.08, 487.5], ["TopMetal1", 890.68, 487.5],
    ["TopMetal1", 966.28, 487.5], ["TopMetal1", 1041.88, 487.5], ["TopMetal1", 1117.48, 487.5], ["TopMetal1", 1193.08, 487.5], ["TopMetal1", 1268.68, 487.5],
    ["TopMetal1", 1344.28, 487.5], ["TopMetal1", 1419.88, 487.5], ["TopMetal1", 1495.48, 487.5], ["TopMetal1", 1571.08, 487.5], ["TopMetal1", 1646.68, 487.5],
    ["TopMetal1", 1722.28, 487.5], ["TopMetal1", 1797.88, 487.5], ["TopMetal1", 1873.48, 487.5], ["TopMetal1", 1949.08, 487.5], ["TopMetal1", 2024.68, 487.5],
    ["TopMetal1", 2100.28, 487.5], ["TopMetal1", 2175.88, 487.5], ["TopMetal1", 2251.48, 487.5], ["TopMetal1", 2327.08, 487.5], ["TopMetal1", 2402.68, 487.5],
    ["TopMetal1", 2478.28, 487.5], ["TopMetal1", 2553.88, 487.5], ["TopMetal1", 2629.48, 487.5], ["TopMetal1", 2705.08, 487.5], ["TopMetal1", 2780.68, 487.5],
    ["TopMetal1", 2856.28, 487.5], ["TopMetal1", 2931.88, 487.5], ["TopMetal1", 3007.48, 487.5], ["TopMetal1", 3083.08, 487.5], ["TopMetal1", 3158.68, 487.5],
    ["TopMetal1", 3234.28, 487.5], ["TopMetal1", 3309.88, 487.5], ["TopMetal1", 3385.48, 487.5], ["TopMetal1", 3461.08, 487.5], ["TopMetal1", 3536.68, 487.5],
    ["TopMetal1", 3612.28, 487.5], ["TopMetal1", 3687.88, 487.5], ["TopMetal1", 3763.48, 487.5], ["TopMetal1", 3839.08, 487.5], ["TopMetal1", 3914.68, 487.5],
    ["TopMetal1", 3990.28, 487.5], ["TopMetal1", 4065.88, 487.5], ["TopMetal1", 4141.48, 487.5], ["TopMetal1", 4217.08, 487.5], ["TopMetal1", 4292.68, 487.5],
    ["TopMetal1", 4368.28, 487.5], ["TopMetal1", 4443.88, 487.5], ["TopMetal1", 4519.48, 487.5], ["TopMetal1", 4595.08, 487.5], ["TopMetal1", 59.08, 637.5],
    ["TopMetal1", 134.68, 637.5], ["TopMetal1", 210.28, 637.5], ["TopMetal1", 285.88, 637.5], ["TopMetal1", 361.48, 637.5], ["TopMetal1", 437.08, 637.5],
    ["TopMetal1", 512.68, 637.5], ["TopMetal1", 588.28, 637.5], ["TopMetal1", 663.88, 637.5], ["TopMetal1", 739.48, 637.5], ["TopMetal1", 815.08, 637.5],
    ["TopMetal1", 890.68, 637.5], ["TopMetal1", 966.28, 637.5], ["TopMetal1", 1041.88, 637.5], ["TopMetal1", 1117.48, 637.5], ["TopMetal1", 1193.08, 637.5],
    ["TopMetal1", 1268.68, 637.5], ["TopMetal1", 1344.28, 637.5], ["TopMetal1", 1419.88, 637.5], ["TopMetal1", 1495.48, 637.5], ["TopMetal1", 1571.08, 637.5],
    ["TopMetal1", 1646.68, 637.5], ["TopMetal1", 1722.28, 637.5], ["TopMetal1", 1797.88, 637.5], ["TopMetal1", 1873.48, 637.5], ["TopMetal1", 1949.08, 637.5],
    ["TopMetal1", 2024.68, 637.5], ["TopMetal1", 2100.28, 637.5], ["TopMetal1", 2175.88, 637.5], ["TopMetal1", 2251.48, 637.5], ["TopMetal1", 2327.08, 637.5],
    ["TopMetal1", 2402.68, 637.5], ["TopMetal1", 2478.28, 637.5], ["TopMetal1", 2553.88, 637.5], ["TopMetal1", 2629.48, 637.5], ["TopMetal1", 2705.08, 637.5],
    ["TopMetal1", 2780.68, 637.5], ["TopMetal1", 2856.28, 637.5], ["TopMetal1", 2931.88, 637.5], ["TopMetal1", 3007.48, 637.5], ["TopMetal1", 3083.08, 637.5],
    ["TopMetal1", 3158.68, 637.5], ["TopMetal1", 3234.28, 637.5], ["TopMetal1", 3309.88, 637.5], ["TopMetal1", 3385.48, 637.5], ["TopMetal1", 3461.08, 637.5],
    ["TopMetal1", 3536.68, 637.5], ["TopMetal1", 3612.28, 637.5], ["TopMetal1", 3687.88, 637.5], ["TopMetal1", 3763.48, 637.5], ["TopMetal1", 3839.08, 637.5],
    ["TopMetal1", 3914.68, 637.5], ["TopMetal1", 3990.28, 637.5], ["TopMetal1", 4065.88, 637.5], ["TopMetal1", 4141.48, 637.5], ["TopMetal1", 4217.08, 637.5],
    ["TopMetal1", 4292.68, 637.5], ["TopMetal1", 4368.28, 637.5], ["TopMetal1", 4443.88, 637.5], ["TopMetal1", 4519.48, 637.5], ["TopMetal1", 4595.08, 637.5],
    ["TopMetal1", 59.08, 787.5], ["TopMetal1", 134.68, 787.5], ["TopMetal1", 210.28, 787.5], ["TopMetal1", 285.88, 787.5], ["TopMetal1", 361.48, 787.5],
    ["TopMetal1", 437.08, 787.5], ["TopMetal1", 512.68, 787.5], ["TopMetal1", 588.28, 787.5], ["TopMetal1", 663.88, 787.5], ["TopMetal1", 739.48, 787.5],
    ["TopMetal1", 815.08, 787.5], ["TopMetal1", 890.68, 787.5], ["TopMetal1", 966.28, 787.5], ["TopMetal1", 1041.88, 787.5], ["TopMetal1", 1117.48, 787.5],
    ["TopMetal1", 1193.08, 787.5], ["TopMetal1", 1268.68, 787.5], ["TopMetal1", 1344.28, 787.5], ["TopMetal1", 1419.88, 787.5], ["TopMetal1", 1495.48, 787.5],
    ["TopMetal1", 1571.08, 787.5], ["TopMetal1", 1646.68, 787.5], ["TopMetal1", 1722.28, 787.5], ["TopMetal1", 1797.88, 787.5], ["TopMetal1", 1873.48, 787.5],
    ["TopMetal1", 1949.08, 787.5], ["TopMetal1", 2024.68, 787.5], ["TopMetal1", 2100.28, 787.5], ["TopMetal1", 2175.88, 787.5], ["TopMetal1", 2251.48, 787.5],
    ["TopMetal1", 2327.08, 787.5], ["TopMetal1", 2402.68, 787.5], ["TopMetal1", 2478.28, 787.5], ["TopMetal1", 2553.88, 787.5], ["TopMetal1", 2629.48, 787.5],
    ["TopMetal1", 2705.08, 787.5], ["TopMetal1", 2780.68, 787.5], ["TopMetal1", 2856.28, 787.5], ["TopMetal1", 2931.88, 787.5], ["TopMetal1", 3007.48, 787.5],
    ["TopMetal1", 3083.08, 787.5], ["TopMetal1", 3158.68, 787.5], ["TopMetal1", 3234.28, 787.5], ["TopMetal1", 3309.88, 787.5], ["TopMetal1", 3385.48, 787.5],
    ["TopMetal1", 3461.08, 787.5], ["TopMetal1", 3536.68, 787.5], ["TopMetal1", 3612.28, 787.5], ["TopMetal1", 3687.88, 787.5], ["TopMetal1", 3763.48, 787.5],
    ["TopMetal1", 3839.08, 787.5], ["TopMetal1", 3914.68, 787.5], ["TopMetal1", 3990.28, 787.5], ["TopMetal1", 4065.88, 787.5], ["TopMetal1", 4141.48, 787.5],
    ["TopMetal1", 4217.08, 787.5], ["TopMetal1", 4292.68, 787.5], ["TopMetal1", 4368.28, 787.5], ["TopMetal1", 4443.88, 787.5], ["TopMetal1", 4519.48, 787.5],
    ["TopMetal1", 4595.08, 787.5], ["TopMetal1", 59.08, 937.5], ["TopMetal1", 134.68, 937.5], ["TopMetal1", 210.28, 937.5], ["TopMetal1", 285.88, 937.5],
    ["TopMetal1", 361.48, 937.5], ["TopMetal1", 437.08, 937.5], ["TopMetal1", 512.68, 937.5], ["TopMetal1", 588.28, 937.5], ["TopMetal1", 663.88, 937.5],
    ["TopMetal1", 739.48, 937.5], ["TopMetal1", 815.08, 937.5], ["TopMetal1", 890.68, 937.5], ["TopMetal1", 966.28, 937.5], ["TopMetal1", 1041.88, 937.5],
    ["TopMetal1", 1117.48, 937.5], ["TopMetal1", 1193.08, 937.5], ["TopMetal1", 1268.68, 937.5], ["TopMetal1", 1344.28, 937.5], ["TopMetal1", 1419.88, 937.5],
    ["TopMetal1", 1495.48, 937.5], ["TopMetal1", 1571.08, 937.5], ["TopMetal1", 1646.68, 937.5], ["TopMetal1", 1722.28, 937.5], ["TopMetal1", 1797.88, 937.5],
    ["TopMetal1", 1873.48, 937.5], ["TopMetal1", 1949.08, 937.5], ["TopMetal1", 2024.68, 937.5], ["TopMetal1", 2100.28, 937.5], ["TopMetal1", 2175.88, 937.5],
    ["TopMetal1", 2251.48, 937.5], ["TopMetal1", 2327.08, 937.5], ["TopMetal1", 2402.68, 937.5], ["TopMetal1", 2478.28, 937.5], ["TopMetal1", 2553.88, 937.5],
    ["TopMetal1", 2629.48, 937.5], ["TopMetal1", 2705.08, 937.5], ["TopMetal1", 2780.68, 937.5], ["TopMetal1", 2856.28, 937.5], ["TopMetal1", 2931.88, 937.5],
    ["TopMetal1", 3007.48, 937.5], ["TopMetal1", 3083.08, 937.5], ["TopMetal1", 3158.68, 937.5], ["TopMetal1", 3234.28, 937.5], ["TopMetal1", 3309.88, 937.5],
    ["TopMetal1", 3385.48, 937.5], ["TopMetal1", 3461.08, 937.5], ["TopMetal1", 3536.68, 937.5], ["TopMetal1", 3612.28, 937.5], ["TopMetal1", 3687.88, 937.5],
    ["TopMetal1", 3763.48, 937.5], ["TopMetal1", 3839.08, 937.5], ["TopMetal1", 3914.68, 937.5], ["TopMetal1", 3990.28, 937.5], ["TopMetal1", 4065.88, 937.5],
    ["TopMetal1", 4141.48, 937.5], ["TopMetal1", 4217.08, 937.5], ["TopMetal1", 4292.68, 937.5], ["TopMetal1", 4368.28, 937.5], ["TopMetal1", 4443.88, 937.5],
    ["TopMetal1", 4519.48, 937.5], ["TopMetal1", 4595.08, 937.5], ["TopMetal1", 59.08, 1087.5], ["TopMetal1", 134.68, 1087.5], ["TopMetal1", 210.28, 1087.5],
    ["TopMetal1", 285.88, 1087.5], ["TopMetal1", 361.48, 1087.5], ["TopMetal1", 437.08, 1087.5], ["TopMetal1", 512.68, 1087.5], ["TopMetal1", 588.28, 1087.5],
    ["TopMetal1", 663.88, 1087.5], ["TopMetal1", 739.48, 1087.5], ["TopMetal1", 815.08, 1087.5], ["TopMetal1", 890.68, 1087.5], ["TopMetal1", 966.28, 1087.5],
    ["TopMetal1", 1041.88, 1087.5], ["TopMetal1", 1117.48, 1087.5], ["TopMetal1", 1193.08, 1087.5], ["TopMetal1", 1268.68, 1087.5], ["TopMetal1", 1344.28, 1087.5],
    ["TopMetal1", 1419.88, 1087.5], ["TopMetal1", 1495.48, 1087.5], ["TopMetal1", 1571.08, 1087.5], ["TopMetal1", 1646.68, 1087.5], ["TopMetal1", 1722.28, 1087.5],
    ["TopMetal1", 1797.88, 1087.5], ["TopMetal1", 1873.48, 1087.5], ["TopMetal1", 1949.08, 1087.5], ["TopMetal1", 2024.68, 1087.5], ["TopMetal1", 2100.28, 1087.5],
    ["TopMetal1", 2175.88, 1087.5], ["TopMetal1", 2251.48, 1087.5], ["TopMetal1", 2327.08, 1087.5], ["TopMetal1", 2402.68, 1087.5], ["TopMetal1", 2478.28, 1087.5],
    ["TopMetal1", 2553.88, 1087.5], ["TopMetal1", 2629.48, 1087.5], ["TopMetal1", 2705.08, 1087.5], ["TopMetal1", 2780.68, 1087.5], ["TopMetal1", 2856.28, 1087.5],
    ["TopMetal1", 2931.88, 1087.5], ["TopMetal1", 3007.48, 1087.5], ["TopMetal1", 3083.08, 1087.5], ["TopMetal1", 3158.68, 1087.5], ["TopMetal1", 3234.28, 1087.5],
    ["TopMetal1", 3309.88, 1087.5], ["TopMetal1", 3385.48, 1087.5], ["TopMetal1", 3461.08, 1087.5], ["TopMetal1", 3536.68, 1087.5], ["TopMetal1", 3612.28, 1087.5],
    ["TopMetal1", 3687.88, 1087.5], ["TopMetal1", 3763.48, 1087.5], ["TopMetal1", 3839.08, 1087.5], ["TopMetal1", 3914.68, 1087.5], ["TopMetal1", 3990.28, 1087.5],
    ["TopMetal1", 4065.88, 1087.5], ["TopMetal1", 4141.48, 1087.5], ["TopMetal1", 4217.08, 1087.5], ["TopMetal1", 4292.68, 1087.5], ["TopMetal1", 4368.28, 1087.5],
    ["TopMetal1", 4443.88, 1087.5], ["TopMetal1", 4519.48, 1087.5], ["TopMetal1", 4595.08, 1087.5],
]
sources.VSS = [
    ["TopMetal1", 21.28, 112.5], ["TopMetal1", 96.88, 112.5], ["TopMetal1", 172.48, 112.5], ["TopMetal1", 248.08, 112.5], ["TopMetal1", 323.68, 112.5],
    ["TopMetal1", 399.28, 112.5], ["TopMetal1", 474.88, 112.5], ["TopMetal1", 550.48, 112.5], ["TopMetal1", 626.08, 112.5], ["TopMetal1", 701.68, 112.5],
    ["TopMetal1", 777.28, 112.5], ["TopMetal1", 852.88, 112.5], ["TopMetal1", 928.48, 112.5], ["TopMetal1", 1004.08, 112.5], ["TopMetal1", 1079.68, 112.5],
    ["TopMetal1", 1155.28, 112.5], ["TopMetal1", 1230.88, 112.5], ["TopMetal1", 1306.48, 112.5], ["TopMetal1", 1382.08, 112.5], ["TopMetal1", 1457.68, 112.5],
    ["TopMetal1", 1533.28, 112.5], ["TopMetal1", 1608.88, 112.5], ["TopMetal1", 1684.48, 112.5], ["TopMetal1", 1760.08, 112.5], ["TopMetal1", 1835.68, 112.5],
    ["TopMetal1", 1911.28, 112.5], ["TopMetal1", 1986.88, 112.5], ["TopMetal1", 2062.48, 112.5], ["TopMetal1", 2138.08, 112.5], ["TopMetal1", 2213.68, 112.5],
    ["TopMetal1", 2289.28, 112.5], ["TopMetal1", 2364.88, 112.5], ["TopMetal1", 2440.48, 112.5], ["TopMetal1", 2516.08, 112.5], ["TopMetal1", 2591.68, 112.5],
    ["TopMetal1", 2667.28, 112.5], ["TopMetal1", 2742.88, 112.5], ["TopMetal1", 2818.48, 112.5], ["TopMetal1", 2894.08, 112.5], ["TopMetal1", 2969.68, 112.5],
    ["TopMetal1", 3045.28, 112.5], ["TopMetal1", 3120.88, 112.5], ["TopMetal1", 3196.48, 112.5], ["TopMetal1", 3272.08, 112.5], ["TopMetal1", 3347.68, 112.5],
    ["TopMetal1", 3423.28, 112.5], ["TopMetal1", 3498.88, 112.5], ["TopMetal1", 3574.48, 112.5], ["TopMetal1", 3650.08, 112.5], ["TopMetal1", 3725.68, 112.5],
    ["TopMetal1", 3801.28, 112.5], ["TopMetal1", 3876.88, 112.5], ["TopMetal1", 3952.48, 112.5], ["TopMetal1", 4028.08, 112.5], ["TopMetal1", 4103.68, 112.5],
    ["TopMetal1", 4179.28, 112.5], ["TopMetal1", 4254.88, 112.5], ["TopMetal1", 4330.48, 112.5], ["TopMetal1", 4406.08, 112.5], ["TopMetal1", 4481.68, 112.5],
    ["TopMetal1", 4557.28, 112.5], ["TopMetal1", 4632.88, 112.5], ["TopMetal1", 21.28, 262.5], ["TopMetal1", 96.88, 262.5], ["TopMetal1", 172.48, 262.5],
    ["TopMetal1", 248.08, 262.5], ["TopMetal1", 323.68, 262.5], ["TopMetal1", 399.28, 262.5], ["TopMetal1", 474.88, 262.5], ["TopMetal1", 550.48, 262.5],
    ["TopMetal1", 626.08, 262.5], ["TopMetal1", 701.68, 262.5], ["TopMetal1", 777.28, 262.5], ["TopMetal1", 852.88, 262.5], ["TopMetal1", 928.48, 262.5],
    ["TopMetal1", 1004.08, 262.5], ["TopMetal1", 1079.68, 262.5], ["TopMetal1", 1155.28, 262.5], ["TopMetal1", 1230.88, 262.5], ["TopMetal1", 1306.48, 262.5],
    ["TopMetal1", 1382.08, 262.5], ["TopMetal1", 1457.68, 262.5], ["TopMetal1", 1533.28, 262.5], ["TopMetal1", 1608.88, 262.5], ["TopMetal1", 1684.48, 262.5],
    ["TopMetal1", 1760.08, 262.5], ["TopMetal1", 1835.68, 262.5], ["TopMetal1", 1911.28, 262.5], ["TopMetal1", 1986.88, 262.5], ["TopMetal1", 2062.48, 262.5],
    ["TopMetal1", 2138.08, 262.5], ["TopMetal1", 2213.68, 262.5], ["TopMetal1", 2289.28, 262.5], ["TopMetal1", 2364.88, 262.5], ["TopMetal1", 2440.48, 262.5],
    ["TopMetal1", 2516.08, 262.5], ["TopMetal1", 2591.68, 262.5], ["TopMetal1", 2667.28, 262.5], ["TopMetal1", 2742.88, 262.5], ["TopMetal1", 2818.48, 262.5],
    ["TopMetal1", 2894.08, 262.5], ["TopMetal1", 2969.68, 262.5], ["TopMetal1", 3045.28, 262.5], ["TopMetal1", 3120.88, 262.5], ["TopMetal1", 3196.48, 262.5],
    ["TopMetal1", 3272.08, 262.5], ["TopMetal1", 3347.68, 262.5], ["TopMetal1", 3423.28, 262.5], ["TopMetal1", 3498.88, 262.5], ["TopMetal1", 3574.48, 262.5],
    ["TopMetal1", 3650.08, 262.5], ["TopMetal1", 3725.68, 262.5], ["TopMetal1", 3801.28, 262.5], ["TopMetal1", 3876.88, 262.5], ["TopMetal1", 3952.48, 262.5],
    ["TopMetal1", 4028.08, 262.5], ["TopMetal1", 4103.68, 262.5], ["TopMetal1", 4179.28, 262.5], ["TopMetal1", 4254.88, 262.5], ["TopMetal1", 4330.48, 262.5],
    ["TopMetal1", 4406.08, 262.5], ["TopMetal1", 4481.68, 262.5], ["TopMetal1", 4557.28, 262.5], ["TopMetal1", 4632.88, 262.5], ["TopMetal1", 21.28, 412.5],
    ["TopMetal1", 96.88, 412.5], ["TopMetal1", 172.48, 412.5], ["TopMetal1", 248.08, 412.5], ["TopMetal1", 323.68, 412.5], ["TopMetal1", 399.28, 412.5],
    ["TopMetal1", 474.88, 412.5], ["TopMetal1", 550.48, 412.5], ["TopMetal1", 626.08, 412.5], ["TopMetal1", 701.68, 412.5], ["TopMetal1", 777.28, 412.5],
    ["TopMetal1", 852.88, 412.5], ["TopMetal1", 928.48, 412.5], ["TopMetal1", 1004.08, 412.5], ["TopMetal1", 1079.68, 412.5], ["TopMetal1", 1155.28, 412.5],
    ["TopMetal1", 1230.88, 412.5], ["TopMetal1", 1306.48, 412.5], ["TopMetal1", 1382.08, 412.5], ["TopMetal1", 1457.68, 412.5], ["TopMetal1", 1533.28, 412.5],
    ["TopMetal1", 1608.88, 412.5], ["TopMetal1", 1684.48, 412.5], ["TopMetal1", 1760.08, 412.5], ["TopMetal1", 1835.68, 412.5], ["TopMetal1", 1911.28, 412.5],
    ["TopMetal1", 1986.88, 412.5], ["TopMetal1", 2062.48, 412.5], ["TopMetal1", 2138.08, 412.5], ["TopMetal1", 2213.68, 412.5], ["TopMetal1", 2289.28, 412.5],
    ["TopMetal1", 2364.88, 412.5], ["TopMetal1", 2440.48, 412.5], ["TopMetal1", 2516.08, 412.5], ["TopMetal1", 2591.68, 412.5], ["TopMetal1", 2667.28, 412.5],
    ["TopMetal1", 2742.88, 412.5], ["TopMetal1", 2818.48, 412.5], ["TopMetal1", 2894.08, 412.5], ["TopMetal1", 2969.68, 412.5], ["TopMetal1", 3045.28, 412.5],
    ["TopMetal1", 3120.88, 412.5], ["TopMetal1", 3196.48, 412.5], ["TopMetal1", 3272.08, 412.5], ["TopMetal1", 3347.68, 412.5], ["TopMetal1", 3423.28, 412.5],
    ["TopMetal1", 3498.88, 412.5], ["TopMetal1", 3574.48, 412.5], ["TopMetal1", 3650.08, 412.5], ["TopMetal1", 3725.68, 412.5], ["TopMetal1", 3801.28, 412.5],
    ["TopMetal1", 3876.88, 412.5], ["TopMetal1", 3952.48, 412.5], ["TopMetal1", 4028.08, 412.5], ["TopMetal1", 4103.68, 412.5], ["TopMetal1", 4179.28, 412.5],
    ["TopMetal1", 4254.88, 412.5], ["TopMetal1", 4330.48, 412.5], ["TopMetal1", 4406.08, 412.5], ["TopMetal1", 4481.68, 412.5], ["TopMetal1", 4557.28, 412.5],
    ["TopMetal1", 4632.88, 412.5], ["TopMetal1", 21.28, 562.5], ["TopMetal1", 96.88, 562.5], ["TopMetal1", 172.48, 562.5], ["TopMetal1", 248.08, 562.5],
    ["TopMetal1", 323.68, 562.5], ["TopMetal1", 399.28, 562.5], ["TopMetal1", 474.88, 562.5], ["TopMetal1", 550.48, 562.5], ["TopMetal1", 626.08, 562.5],
    ["TopMetal1", 701.68, 562.5], ["TopMetal1", 777.28, 562.5], ["TopMetal1", 852.88, 562.5], ["TopMetal1", 928.48, 562.5], ["TopMetal1", 1004.08, 562.5],
    ["TopMetal1", 1079.68, 562.5], ["TopMetal1", 1155.28, 562.5], ["TopMetal1", 1230.88, 562.5], ["TopMetal1", 1306.48, 562.5], ["TopMetal1", 1382.08, 562.5],
    ["TopMetal1", 1457.68, 562.5], ["TopMetal1", 1533.28, 562.5], ["TopMetal1", 1608.88, 562.5], ["TopMetal1", 1684.48, 562.5], ["TopMetal1", 1760.08, 562.5],
    ["TopMetal1", 1835.68, 562.5], ["TopMetal1", 1911.28, 562.5], ["TopMetal1", 1986.88, 562.5], ["TopMetal1", 2062.48, 562.5], ["TopMetal1", 2138.08, 562.5],
    ["TopMetal1", 2213.68, 562.5], ["TopMetal1", 2289.28, 562.5], ["TopMetal1", 2364.88, 562.5], ["TopMetal1", 2440.48, 562.5], ["TopMetal1", 2516.08, 562.5],
    ["TopMetal1", 2591.68, 562.5], ["TopMetal1", 2667.28, 562.5], ["TopMetal1", 2742.88, 562.5], ["TopMetal1", 2818.48, 562.5], ["TopMetal1", 2894.08, 562.5],
    ["TopMetal1", 2969.68, 562.5], ["TopMetal1", 3045.28, 562.5], ["TopMetal1", 3120.88, 562.5], ["TopMetal1", 3196.48, 562.5], ["TopMetal1", 3272.08, 562.5],
    ["TopMetal1", 3347.68, 562.5], ["TopMetal1", 3423.28, 562.5], ["TopMetal1", 3498.88, 562.5], ["TopMetal1", 3574.48, 562.5], ["TopMetal1", 3650.08, 562.5],
    ["TopMetal1", 3725.68, 562.5], ["TopMetal1", 3801.28, 562.5], ["TopMetal1", 3876.88, 562.5], ["TopMetal1", 3952.48, 562.5], ["TopMetal1", 4028.08, 562.5],
    ["TopMetal1", 4103.68, 562.5], ["TopMetal1", 4179.28, 562.5], ["TopMetal1", 4254.88, 562.5], ["TopMetal1", 4330.48, 562.5], ["TopMetal1", 4406.08, 562.5],
    ["TopMetal1", 4481.68, 562.5], ["TopMetal1", 4557.28, 562.5], ["TopMetal1", 4632.88, 562.5], ["TopMetal1", 21.28, 712.5], ["TopMetal1", 96.88, 712.5],
    ["TopMetal1", 172.48, 712.5], ["TopMetal1", 248.08, 712.5], ["TopMetal1", 323.68, 712.5], ["TopMetal1", 399.28, 712.5], ["TopMetal1", 474.88, 712.5],
    ["TopMetal1", 550.48, 712.5], ["TopMetal1", 626.08, 712.5], ["TopMetal1", 701.68, 712.5], ["TopMetal1", 777.28, 712.5], ["TopMetal1", 852.88, 712.5],
    ["TopMetal1", 928.48, 712.5], ["TopMetal1", 1004.08, 712.5], ["TopMetal1", 1079.68, 712.5], ["TopMetal1", 1155.28, 712.5], ["TopMetal1", 1230.88, 712.5],
    ["TopMetal1", 1306.48, 712.5], ["TopMetal1", 1382.08, 712.5], ["TopMetal1", 1457.68, 712.5], ["TopMetal1", 1533.28, 712.5], ["TopMetal1", 1608.88, 712.5],
    ["TopMetal1", 1684.48, 712.5], ["TopMetal1", 1760.08, 712.5], ["TopMetal1", 1835.68, 712.5], ["TopMetal1", 1911.28, 712.5], ["TopMetal1", 1986.88, 712.5],
    ["TopMetal1", 2062.48, 712.5], ["TopMetal1", 2138.08, 712.5], ["TopMetal1", 2213.68, 712.5], ["TopMetal1", 2289.28, 712.5], ["TopMetal1", 2364.88, 712.5],
    ["TopMetal1", 2440.48, 712.5], ["TopMetal1", 2516.08, 712.5], ["TopMetal1", 2591.68, 712.5], ["TopMetal1", 2667.28, 712.5], ["TopMetal1", 2742.88, 712.5],
    ["TopMetal1", 2818.48, 712.5], ["TopMetal1", 2894.08, 712.5], ["TopMetal1", 2969.68, 712.5], ["TopMetal1", 3045.28, 712.5], ["TopMetal1", 3120.88, 712.5],
    ["TopMetal1", 3196.48, 712.5], ["TopMetal1", 3272.08, 712.5], ["TopMetal1", 3347.68, 712.5], ["TopMetal1", 3423.28, 712.5], ["TopMetal1", 3498.88, 712.5],
    ["TopMetal1", 3574.48, 712.5], ["TopMetal1", 3650.08, 712.5], ["TopMetal1", 3725.68, 712.5], ["TopMetal1", 3801.28, 712.5], ["TopMetal1", 3876.88, 712.5],
    ["TopMetal1", 3952.48, 712.5], ["TopMetal1", 4028.08, 712.5], ["TopMetal1", 4103.68, 712.5], ["TopMetal1", 4179.28, 712.5], ["TopMetal1", 4254.88, 712.5],
    ["TopMetal1", 4330.48, 712.5], ["TopMetal1", 4406.08, 712.5], ["TopMetal1", 4481.68, 712.5], ["TopMetal1", 4557.28, 712.5], ["TopMetal1", 4632.88, 712.5],
    ["TopMetal1", 21.28, 862.5], ["TopMetal1", 96.88, 862.5], ["TopMetal1", 172.48, 862.5], ["TopMetal1", 248.08, 862.5], ["TopMetal1", 323.68, 862.5],
    ["TopMetal1", 399.28, 862.5], ["TopMetal1", 474.88, 862.5], ["TopMetal1", 550.48, 862.5], ["TopMetal1", 626.08, 862.5], ["TopMetal1", 701.68, 862.5],
    ["TopMetal1", 777.28, 862.5], ["TopMetal1", 852.88, 862.5], ["TopMetal1", 928.48, 862.5], ["TopMetal1", 1004.08, 862.5], ["TopMetal1", 1079.68, 862.5],
    ["TopMetal1", 1155.28, 862.5], ["TopMetal1", 1230.88, 862.5], ["TopMetal1", 1306.48, 862.5], ["TopMetal1", 1382.08, 862.5], ["TopMetal1", 1457.68, 862.5],
    ["TopMetal1", 1533.28, 862.5], ["TopMetal1", 1608.88, 862.5], ["TopMetal1", 1684.48, 862.5], ["TopMetal1", 1760.08, 862.5], ["TopMetal1", 1835.68, 862.5],
    ["TopMetal1", 1911.28, 862.5], ["TopMetal1", 1986.88, 862.5], ["TopMetal1", 2062.48, 862.5], ["TopMetal1", 2138.08, 862.5], ["TopMetal1", 2213.68, 862.5],
    ["TopMetal1", 2289.28, 862.5], ["TopMetal1", 2364.88, 862.5], ["TopMetal1", 2440.48, 862.5], ["TopMetal1", 2516.08, 862.5], ["TopMetal1", 2591.68, 862.5],
    ["TopMetal1", 2667.28, 862.5], ["TopMetal1", 2742.88, 862.5], ["TopMetal1", 2818.48, 862.5], ["TopMetal1", 2894.08, 862.5], ["TopMetal1", 2969.68, 862.5],
    ["TopMetal1", 3045.28, 862.5], ["TopMetal1", 3120.88, 862.5], ["TopMetal1", 3196.48, 862.5], ["TopMetal1", 3272.08, 862.5], ["TopMetal1", 3347.68, 862.5],
    ["TopMetal1", 3423.28, 862.5], ["TopMetal1", 3498.88, 862.5], ["TopMetal1", 3574.48, 862.5], ["TopMetal1", 3650.08, 862.5], ["TopMetal1", 3725.68, 862.5],
    ["TopMetal1", 3801.28, 862.5], ["TopMetal1", 3876.88, 862.5], ["TopMetal1", 3952.48, 862.5], ["TopMetal1", 4028.08, 862.5], ["TopMetal1", 4103.68, 862.5],
    ["TopMetal1", 4179.28, 862.5], ["TopMetal1", 4254.88, 862.5], ["TopMetal1", 4330.48, 862.5], ["TopMetal1", 4406.08, 862.5], ["TopMetal1", 4481.68, 862.5],
    ["TopMetal1", 4557.28, 862.5], ["TopMetal1", 4632.88, 862.5], ["TopMetal1", 21.28, 1012.5], ["TopMetal1", 96.88, 1012.5], ["TopMetal1", 172.48, 1012.5],
    ["TopMetal1", 248.08, 1012.5], ["TopMetal1", 323.68, 1012.5], ["TopMetal1", 399.28, 1012.5], ["TopMetal1", 474.88, 1012.5], ["TopMetal1", 550.48, 1012.5],
    ["TopMetal1", 626.08, 1012.5], ["TopMetal1", 701.68, 1012.5], ["TopMetal1", 777.28, 1012.5], ["TopMetal1", 852.88, 1012.5], ["TopMetal1", 928.48, 1012.5],
    ["TopMetal1", 1004.08, 1012.5], ["TopMetal1", 1079.68, 1012.5], ["TopMetal1", 1155.28, 1012.5], ["TopMetal1", 1230.88, 1012.5], ["TopMetal1", 1306.48, 1012.5],
    ["TopMetal1", 1382.08, 1012.5], ["TopMetal1", 1457.68, 1012.5], ["TopMetal1", 1533.28, 1012.5], ["TopMetal1", 1608.88, 1012.5], ["TopMetal1", 1684.48, 1012.5],
    ["TopMetal1", 1760.08, 1012.5], ["TopMetal1", 1835.68, 1012.5], ["TopMetal1", 1911.28, 1012.5], ["TopMetal1", 1986.88, 1012.5], ["TopMetal1", 2062.48, 1012.5],
    ["TopMetal1", 2138.08, 1012.5], ["TopMetal1", 2213.68, 1012.5], ["TopMetal1", 2289.28, 1012.5], ["TopMetal1", 2364.88, 1012.5], ["TopMetal1", 2440.48, 1012.5],
    ["TopMetal1", 2516.08, 1012.5], ["TopMetal1", 2591.68, 1012.5], ["TopMetal1", 2667.28, 1012.5], ["TopMetal1", 2742.88, 1012.5], ["TopMetal1", 2818.48, 1012.5],
    ["TopMetal1", 2894.08, 1012.5], ["TopMetal1", 2969.68, 1012.5], ["TopMetal1", 3045.28, 1012.5], ["TopMetal1", 3120.88, 1012.5], ["TopMetal1", 3196.48, 1012.5],
    ["TopMetal1", 3272.08, 1012.5], ["TopMetal1", 3347.68, 1012.5], ["TopMetal1", 3423.28, 1012.5], ["TopMetal1", 3498.88, 1012.5], ["TopMetal1", 3574.48, 1012.5],
    ["TopMetal1", 3650.08, 1012.5], ["TopMetal1", 3725.68, 1012.5], ["TopMetal1", 3801.28, 1012.5], ["TopMetal1", 3876.88, 1012.5], ["TopMetal1", 3952.48, 1012.5],
    ["TopMetal1", 4028.08, 1012.5], ["TopMetal1", 4103.68, 1012.5], ["TopMetal1", 4179.28, 1012.5], ["TopMetal1", 4254.88, 1012.5], ["TopMetal1", 4330.48, 1012.5],
    ["TopMetal1", 4406.08, 1012.5], ["TopMetal1", 4481.68, 1012.5], ["TopMetal1", 4557.28, 1012.5], ["TopMetal1", 4632.88, 1012.5],
]
# END generated supply feeds

# Ports that the interface document fixes or ignores
[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "every AXI4-Lite response is OKAY, as the interface document states"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awprot", "s_axi_arprot"]
reason = "registers are 32-bit words, so address bits 1:0 are ignored, and so are the protection bits, as the interface document states"

# The kit's extra rules run one core each for hours at this size, and a
# release of over 10,000 cells leaves them out too.
[decks]
extra_rules = false
