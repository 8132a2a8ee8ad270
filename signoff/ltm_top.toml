include = "signoff/ltm_top.limits.toml"
design = "design.json"
# the strip is large: every tool's time-out is multiplied
patience = 4

[vars]
top = "build/top_route/results/asap7/ltm_top/base"
tile = "build/tile/results/asap7/ltm_tile/base"
tile_views = "views"

[files]
synth = "$top/1_2_yosys.v"
odb = "$top/6_final.odb"
gds = "$top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ltm_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ltm_top_shift.sdc"]

[[macro]]
name = "fakeram_256x64"

# the hardened tile, by the views that its own flow writes
[[macro]]
name = "ltm_tile"
lef = "$tile_views/ltm_tile.lef"
gds = "$tile/6_final.gds"
lib = { slow = "$tile_views/ltm_tile_ss.lib", typical = "$tile_views/ltm_tile_tt.lib", fast = "$tile_views/ltm_tile_ff.lib" }

# scan ports on the adapter edge, in the functional mode held to the
# adapter's budget like its status ports
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Flops become scan flops after the floorplan, and the parent's chains are
# stitched after global placement, so the synthesized netlist has neither.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and the parent's chains are inserted during placement"

# resets, each into its own domain's synchronizer
[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the slave takes a transfer when PSEL rises and answers with PREADY no earlier than the access phase, since every answer crosses into the core domain and back; PENABLE adds nothing that PSEL does not give"

[[crossing]]
scheme = "other"
from = ["rst_apb_n"]
to = ["apb_pready", "apb_pslverr"]
reason = "the raw APB reset also withholds the answer, since its synchronized copy arrives two cycles late; while that copy is low both registers are held at 0, so the reset's release is never sampled, and its assertion is sampled only while the APB side is itself in reset (specification, Resets: an APB reset holds apb_pready low while it lasts)"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["scan_in"]
to = ["u_tile_*.scan_in"]
reason = "in mission mode scan_en holds every scan multiplexer on its functional input, inside the tiles too, so a scan input reaches no register there; the tile's view shows only its pin"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_apb_n"]
reason = "asynchronous reset inputs, each taken by a two-stage synchronizer of its own clock"

# APB crossing, four-phase handshake
[[crossing]]
scheme = "synchroniser"
from = ["request", "acknowledge", "core_idle"]
reason = "handshake request into the core domain, acknowledge and idle back into the APB domain"

[[crossing]]
scheme = "synchroniser"
from = ["apb_rst_n"]
reason = "the APB side's synchronized reset, seen by the core end of the crossing"

[[crossing]]
scheme = "qualified"
from = ["request_tag", "request_address", "request_wdata", "request_write"]
reason = "command held from the request's rise until the acknowledge falls, copied once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["answer_tag", "answer_rdata", "answer_error"]
reason = "answer held while the acknowledge or idle is raised, taken once the synchronized acknowledge or idle is seen"

# power over the bench's peak workload alone: every class counting on PRBS31
# while the maps merge, from the sweep's start to its end. The specification
# counts each SRAM at 5 mW in all. Its Liberty view gives 2 x 1.345 pJ a
# cycle on the clock pin, 3.03 mW at 1.125 GHz, and 0.13 mW of leakage, so
# 1.84 mW is added to each.
[power]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
macro_mw.fakeram_256x64 = 1.84

# Supply enters only at the bump row on the strip's center line. Each bump
# feeds its net's M9 straps where they cross its M8 straps under a 20 um pad.
# flow/ir/bumps.tcl writes these points from the floorplan.
[power.sources]
VDD = [
  ["M9", 34.767, 39.270],
  ["M9", 34.767, 33.270],
  ["M9", 34.767, 27.270],
  ["M9", 31.767, 39.270],
  ["M9", 31.767, 33.270],
  ["M9", 31.767, 27.270],
  ["M9", 28.767, 39.270],
  ["M9", 28.767, 33.270],
  ["M9", 28.767, 27.270],
  ["M9", 25.767, 39.270],
  ["M9", 25.767, 33.270],
  ["M9", 25.767, 27.270],
  ["M9", 22.767, 39.270],
  ["M9", 22.767, 33.270],
  ["M9", 22.767, 27.270],
  ["M9", 19.767, 39.270],
  ["M9", 19.767, 33.270],
  ["M9", 19.767, 27.270],
  ["M9", 16.767, 39.270],
  ["M9", 16.767, 33.270],
  ["M9", 16.767, 27.270],
  ["M9", 134.767, 39.270],
  ["M9", 134.767, 33.270],
  ["M9", 134.767, 27.270],
  ["M9", 131.767, 39.270],
  ["M9", 131.767, 33.270],
  ["M9", 131.767, 27.270],
  ["M9", 128.767, 39.270],
  ["M9", 128.767, 33.270],
  ["M9", 128.767, 27.270],
  ["M9", 125.767, 39.270],
  ["M9", 125.767, 33.270],
  ["M9", 125.767, 27.270],
  ["M9", 122.767, 39.270],
  ["M9", 122.767, 33.270],
  ["M9", 122.767, 27.270],
  ["M9", 119.767, 39.270],
  ["M9", 119.767, 33.270],
  ["M9", 119.767, 27.270],
  ["M9", 116.767, 39.270],
  ["M9", 116.767, 33.270],
  ["M9", 116.767, 27.270],
  ["M9", 234.767, 39.270],
  ["M9", 234.767, 33.270],
  ["M9", 234.767, 27.270],
  ["M9", 231.767, 39.270],
  ["M9", 231.767, 33.270],
  ["M9", 231.767, 27.270],
  ["M9", 228.767, 39.270],
  ["M9", 228.767, 33.270],
  ["M9", 228.767, 27.270],
  ["M9", 225.767, 39.270],
  ["M9", 225.767, 33.270],
  ["M9", 225.767, 27.270],
  ["M9", 222.767, 39.270],
  ["M9", 222.767, 33.270],
  ["M9", 222.767, 27.270],
  ["M9", 219.767, 39.270],
  ["M9", 219.767, 33.270],
  ["M9", 219.767, 27.270],
  ["M9", 216.767, 39.270],
  ["M9", 216.767, 33.270],
  ["M9", 216.767, 27.270],
  ["M9", 334.767, 39.270],
  ["M9", 334.767, 33.270],
  ["M9", 334.767, 27.270],
  ["M9", 331.767, 39.270],
  ["M9", 331.767, 33.270],
  ["M9", 331.767, 27.270],
  ["M9", 328.767, 39.270],
  ["M9", 328.767, 33.270],
  ["M9", 328.767, 27.270],
  ["M9", 325.767, 39.270],
  ["M9", 325.767, 33.270],
  ["M9", 325.767, 27.270],
  ["M9", 322.767, 39.270],
  ["M9", 322.767, 33.270],
  ["M9", 322.767, 27.270],
  ["M9", 319.767, 39.270],
  ["M9", 319.767, 33.270],
  ["M9", 319.767, 27.270],
  ["M9", 316.767, 39.270],
  ["M9", 316.767, 33.270],
  ["M9", 316.767, 27.270],
  ["M9", 434.767, 39.270],
  ["M9", 434.767, 33.270],
  ["M9", 434.767, 27.270],
  ["M9", 431.767, 39.270],
  ["M9", 431.767, 33.270],
  ["M9", 431.767, 27.270],
  ["M9", 428.767, 39.270],
  ["M9", 428.767, 33.270],
  ["M9", 428.767, 27.270],
  ["M9", 425.767, 39.270],
  ["M9", 425.767, 33.270],
  ["M9", 425.767, 27.270],
  ["M9", 422.767, 39.270],
  ["M9", 422.767, 33.270],
  ["M9", 422.767, 27.270],
  ["M9", 419.767, 39.270],
  ["M9", 419.767, 33.270],
  ["M9", 419.767, 27.270],
  ["M9", 416.767, 39.270],
  ["M9", 416.767, 33.270],
  ["M9", 416.767, 27.270],
  ["M9", 534.767, 39.270],
  ["M9", 534.767, 33.270],
  ["M9", 534.767, 27.270],
  ["M9", 531.767, 39.270],
  ["M9", 531.767, 33.270],
  ["M9", 531.767, 27.270],
  ["M9", 528.767, 39.270],
  ["M9", 528.767, 33.270],
  ["M9", 528.767, 27.270],
  ["M9", 525.767, 39.270],
  ["M9", 525.767, 33.270],
  ["M9", 525.767, 27.270],
  ["M9", 522.767, 39.270],
  ["M9", 522.767, 33.270],
  ["M9", 522.767, 27.270],
  ["M9", 519.767, 39.270],
  ["M9", 519.767, 33.270],
  ["M9", 519.767, 27.270],
  ["M9", 516.767, 39.270],
  ["M9", 516.767, 33.270],
  ["M9", 516.767, 27.270],
  ["M9", 634.767, 39.270],
  ["M9", 634.767, 33.270],
  ["M9", 634.767, 27.270],
  ["M9", 631.767, 39.270],
  ["M9", 631.767, 33.270],
  ["M9", 631.767, 27.270],
  ["M9", 628.767, 39.270],
  ["M9", 628.767, 33.270],
  ["M9", 628.767, 27.270],
  ["M9", 625.767, 39.270],
  ["M9", 625.767, 33.270],
  ["M9", 625.767, 27.270],
  ["M9", 622.767, 39.270],
  ["M9", 622.767, 33.270],
  ["M9", 622.767, 27.270],
  ["M9", 619.767, 39.270],
  ["M9", 619.767, 33.270],
  ["M9", 619.767, 27.270],
  ["M9", 616.767, 39.270],
  ["M9", 616.767, 33.270],
  ["M9", 616.767, 27.270],
  ["M9", 734.767, 39.270],
  ["M9", 734.767, 33.270],
  ["M9", 734.767, 27.270],
  ["M9", 731.767, 39.270],
  ["M9", 731.767, 33.270],
  ["M9", 731.767, 27.270],
  ["M9", 728.767, 39.270],
  ["M9", 728.767, 33.270],
  ["M9", 728.767, 27.270],
  ["M9", 725.767, 39.270],
  ["M9", 725.767, 33.270],
  ["M9", 725.767, 27.270],
  ["M9", 722.767, 39.270],
  ["M9", 722.767, 33.270],
  ["M9", 722.767, 27.270],
  ["M9", 719.767, 39.270],
  ["M9", 719.767, 33.270],
  ["M9", 719.767, 27.270],
  ["M9", 716.767, 39.270],
  ["M9", 716.767, 33.270],
  ["M9", 716.767, 27.270],
  ["M9", 834.767, 39.270],
  ["M9", 834.767, 33.270],
  ["M9", 834.767, 27.270],
  ["M9", 831.767, 39.270],
  ["M9", 831.767, 33.270],
  ["M9", 831.767, 27.270],
  ["M9", 828.767, 39.270],
  ["M9", 828.767, 33.270],
  ["M9", 828.767, 27.270],
  ["M9", 825.767, 39.270],
  ["M9", 825.767, 33.270],
  ["M9", 825.767, 27.270],
  ["M9", 822.767, 39.270],
  ["M9", 822.767, 33.270],
  ["M9", 822.767, 27.270],
  ["M9", 819.767, 39.270],
  ["M9", 819.767, 33.270],
  ["M9", 819.767, 27.270],
  ["M9", 816.767, 39.270],
  ["M9", 816.767, 33.270],
  ["M9", 816.767, 27.270],
  ["M9", 934.767, 39.270],
  ["M9", 934.767, 33.270],
  ["M9", 934.767, 27.270],
  ["M9", 931.767, 39.270],
  ["M9", 931.767, 33.270],
  ["M9", 931.767, 27.270],
  ["M9", 928.767, 39.270],
  ["M9", 928.767, 33.270],
  ["M9", 928.767, 27.270],
  ["M9", 925.767, 39.270],
  ["M9", 925.767, 33.270],
  ["M9", 925.767, 27.270],
  ["M9", 922.767, 39.270],
  ["M9", 922.767, 33.270],
  ["M9", 922.767, 27.270],
  ["M9", 919.767, 39.270],
  ["M9", 919.767, 33.270],
  ["M9", 919.767, 27.270],
  ["M9", 916.767, 39.270],
  ["M9", 916.767, 33.270],
  ["M9", 916.767, 27.270],
  ["M9", 1034.767, 39.270],
  ["M9", 1034.767, 33.270],
  ["M9", 1034.767, 27.270],
  ["M9", 1031.767, 39.270],
  ["M9", 1031.767, 33.270],
  ["M9", 1031.767, 27.270],
  ["M9", 1028.767, 39.270],
  ["M9", 1028.767, 33.270],
  ["M9", 1028.767, 27.270],
  ["M9", 1025.767, 39.270],
  ["M9", 1025.767, 33.270],
  ["M9", 1025.767, 27.270],
  ["M9", 1022.767, 39.270],
  ["M9", 1022.767, 33.270],
  ["M9", 1022.767, 27.270],
  ["M9", 1019.767, 39.270],
  ["M9", 1019.767, 33.270],
  ["M9", 1019.767, 27.270],
  ["M9", 1016.767, 39.270],
  ["M9", 1016.767, 33.270],
  ["M9", 1016.767, 27.270],
  ["M9", 1134.767, 39.270],
  ["M9", 1134.767, 33.270],
  ["M9", 1134.767, 27.270],
  ["M9", 1131.767, 39.270],
  ["M9", 1131.767, 33.270],
  ["M9", 1131.767, 27.270],
  ["M9", 1128.767, 39.270],
  ["M9", 1128.767, 33.270],
  ["M9", 1128.767, 27.270],
  ["M9", 1125.767, 39.270],
  ["M9", 1125.767, 33.270],
  ["M9", 1125.767, 27.270],
  ["M9", 1122.767, 39.270],
  ["M9", 1122.767, 33.270],
  ["M9", 1122.767, 27.270],
  ["M9", 1119.767, 39.270],
  ["M9", 1119.767, 33.270],
  ["M9", 1119.767, 27.270],
  ["M9", 1116.767, 39.270],
  ["M9", 1116.767, 33.270],
  ["M9", 1116.767, 27.270],
  ["M9", 1234.767, 39.270],
  ["M9", 1234.767, 33.270],
  ["M9", 1234.767, 27.270],
  ["M9", 1231.767, 39.270],
  ["M9", 1231.767, 33.270],
  ["M9", 1231.767, 27.270],
  ["M9", 1228.767, 39.270],
  ["M9", 1228.767, 33.270],
  ["M9", 1228.767, 27.270],
  ["M9", 1225.767, 39.270],
  ["M9", 1225.767, 33.270],
  ["M9", 1225.767, 27.270],
  ["M9", 1222.767, 39.270],
  ["M9", 1222.767, 33.270],
  ["M9", 1222.767, 27.270],
  ["M9", 1219.767, 39.270],
  ["M9", 1219.767, 33.270],
  ["M9", 1219.767, 27.270],
  ["M9", 1216.767, 39.270],
  ["M9", 1216.767, 33.270],
  ["M9", 1216.767, 27.270],
  ["M9", 1334.767, 39.270],
  ["M9", 1334.767, 33.270],
  ["M9", 1334.767, 27.270],
  ["M9", 1331.767, 39.270],
  ["M9", 1331.767, 33.270],
  ["M9", 1331.767, 27.270],
  ["M9", 1328.767, 39.270],
  ["M9", 1328.767, 33.270],
  ["M9", 1328.767, 27.270],
  ["M9", 1325.767, 39.270],
  ["M9", 1325.767, 33.270],
  ["M9", 1325.767, 27.270],
  ["M9", 1322.767, 39.270],
  ["M9", 1322.767, 33.270],
  ["M9", 1322.767, 27.270],
  ["M9", 1319.767, 39.270],
  ["M9", 1319.767, 33.270],
  ["M9", 1319.767, 27.270],
  ["M9", 1316.767, 39.270],
  ["M9", 1316.767, 33.270],
  ["M9", 1316.767, 27.270],
  ["M9", 1434.767, 39.270],
  ["M9", 1434.767, 33.270],
  ["M9", 1434.767, 27.270],
  ["M9", 1431.767, 39.270],
  ["M9", 1431.767, 33.270],
  ["M9", 1431.767, 27.270],
  ["M9", 1428.767, 39.270],
  ["M9", 1428.767, 33.270],
  ["M9", 1428.767, 27.270],
  ["M9", 1425.767, 39.270],
  ["M9", 1425.767, 33.270],
  ["M9", 1425.767, 27.270],
  ["M9", 1422.767, 39.270],
  ["M9", 1422.767, 33.270],
  ["M9", 1422.767, 27.270],
  ["M9", 1419.767, 39.270],
  ["M9", 1419.767, 33.270],
  ["M9", 1419.767, 27.270],
  ["M9", 1416.767, 39.270],
  ["M9", 1416.767, 33.270],
  ["M9", 1416.767, 27.270],
  ["M9", 1534.767, 39.270],
  ["M9", 1534.767, 33.270],
  ["M9", 1534.767, 27.270],
  ["M9", 1531.767, 39.270],
  ["M9", 1531.767, 33.270],
  ["M9", 1531.767, 27.270],
  ["M9", 1528.767, 39.270],
  ["M9", 1528.767, 33.270],
  ["M9", 1528.767, 27.270],
  ["M9", 1525.767, 39.270],
  ["M9", 1525.767, 33.270],
  ["M9", 1525.767, 27.270],
  ["M9", 1522.767, 39.270],
  ["M9", 1522.767, 33.270],
  ["M9", 1522.767, 27.270],
  ["M9", 1519.767, 39.270],
  ["M9", 1519.767, 33.270],
  ["M9", 1519.767, 27.270],
  ["M9", 1516.767, 39.270],
  ["M9", 1516.767, 33.270],
  ["M9", 1516.767, 27.270],
  ["M9", 1634.767, 39.270],
  ["M9", 1634.767, 33.270],
  ["M9", 1634.767, 27.270],
  ["M9", 1631.767, 39.270],
  ["M9", 1631.767, 33.270],
  ["M9", 1631.767, 27.270],
  ["M9", 1628.767, 39.270],
  ["M9", 1628.767, 33.270],
  ["M9", 1628.767, 27.270],
  ["M9", 1625.767, 39.270],
  ["M9", 1625.767, 33.270],
  ["M9", 1625.767, 27.270],
  ["M9", 1622.767, 39.270],
  ["M9", 1622.767, 33.270],
  ["M9", 1622.767, 27.270],
  ["M9", 1619.767, 39.270],
  ["M9", 1619.767, 33.270],
  ["M9", 1619.767, 27.270],
  ["M9", 1616.767, 39.270],
  ["M9", 1616.767, 33.270],
  ["M9", 1616.767, 27.270],
  ["M9", 1734.767, 39.270],
  ["M9", 1734.767, 33.270],
  ["M9", 1734.767, 27.270],
  ["M9", 1731.767, 39.270],
  ["M9", 1731.767, 33.270],
  ["M9", 1731.767, 27.270],
  ["M9", 1728.767, 39.270],
  ["M9", 1728.767, 33.270],
  ["M9", 1728.767, 27.270],
  ["M9", 1725.767, 39.270],
  ["M9", 1725.767, 33.270],
  ["M9", 1725.767, 27.270],
  ["M9", 1722.767, 39.270],
  ["M9", 1722.767, 33.270],
  ["M9", 1722.767, 27.270],
  ["M9", 1719.767, 39.270],
  ["M9", 1719.767, 33.270],
  ["M9", 1719.767, 27.270],
  ["M9", 1716.767, 39.270],
  ["M9", 1716.767, 33.270],
  ["M9", 1716.767, 27.270],
  ["M9", 1834.767, 39.270],
  ["M9", 1834.767, 33.270],
  ["M9", 1834.767, 27.270],
  ["M9", 1831.767, 39.270],
  ["M9", 1831.767, 33.270],
  ["M9", 1831.767, 27.270],
  ["M9", 1828.767, 39.270],
  ["M9", 1828.767, 33.270],
  ["M9", 1828.767, 27.270],
  ["M9", 1825.767, 39.270],
  ["M9", 1825.767, 33.270],
  ["M9", 1825.767, 27.270],
  ["M9", 1822.767, 39.270],
  ["M9", 1822.767, 33.270],
  ["M9", 1822.767, 27.270],
  ["M9", 1819.767, 39.270],
  ["M9", 1819.767, 33.270],
  ["M9", 1819.767, 27.270],
  ["M9", 1816.767, 39.270],
  ["M9", 1816.767, 33.270],
  ["M9", 1816.767, 27.270],
  ["M9", 1934.767, 39.270],
  ["M9", 1934.767, 33.270],
  ["M9", 1934.767, 27.270],
  ["M9", 1931.767, 39.270],
  ["M9", 1931.767, 33.270],
  ["M9", 1931.767, 27.270],
  ["M9", 1928.767, 39.270],
  ["M9", 1928.767, 33.270],
  ["M9", 1928.767, 27.270],
  ["M9", 1925.767, 39.270],
  ["M9", 1925.767, 33.270],
  ["M9", 1925.767, 27.270],
  ["M9", 1922.767, 39.270],
  ["M9", 1922.767, 33.270],
  ["M9", 1922.767, 27.270],
  ["M9", 1919.767, 39.270],
  ["M9", 1919.767, 33.270],
  ["M9", 1919.767, 27.270],
  ["M9", 1916.767, 39.270],
  ["M9", 1916.767, 33.270],
  ["M9", 1916.767, 27.270]
]
VSS = [
  ["M9", 84.767, 42.270],
  ["M9", 84.767, 36.270],
  ["M9", 84.767, 30.270],
  ["M9", 81.767, 42.270],
  ["M9", 81.767, 36.270],
  ["M9", 81.767, 30.270],
  ["M9", 78.767, 42.270],
  ["M9", 78.767, 36.270],
  ["M9", 78.767, 30.270],
  ["M9", 75.767, 42.270],
  ["M9", 75.767, 36.270],
  ["M9", 75.767, 30.270],
  ["M9", 72.767, 42.270],
  ["M9", 72.767, 36.270],
  ["M9", 72.767, 30.270],
  ["M9", 69.767, 42.270],
  ["M9", 69.767, 36.270],
  ["M9", 69.767, 30.270],
  ["M9", 66.767, 42.270],
  ["M9", 66.767, 36.270],
  ["M9", 66.767, 30.270],
  ["M9", 184.767, 42.270],
  ["M9", 184.767, 36.270],
  ["M9", 184.767, 30.270],
  ["M9", 181.767, 42.270],
  ["M9", 181.767, 36.270],
  ["M9", 181.767, 30.270],
  ["M9", 178.767, 42.270],
  ["M9", 178.767, 36.270],
  ["M9", 178.767, 30.270],
  ["M9", 175.767, 42.270],
  ["M9", 175.767, 36.270],
  ["M9", 175.767, 30.270],
  ["M9", 172.767, 42.270],
  ["M9", 172.767, 36.270],
  ["M9", 172.767, 30.270],
  ["M9", 169.767, 42.270],
  ["M9", 169.767, 36.270],
  ["M9", 169.767, 30.270],
  ["M9", 166.767, 42.270],
  ["M9", 166.767, 36.270],
  ["M9", 166.767, 30.270],
  ["M9", 284.767, 42.270],
  ["M9", 284.767, 36.270],
  ["M9", 284.767, 30.270],
  ["M9", 281.767, 42.270],
  ["M9", 281.767, 36.270],
  ["M9", 281.767, 30.270],
  ["M9", 278.767, 42.270],
  ["M9", 278.767, 36.270],
  ["M9", 278.767, 30.270],
  ["M9", 275.767, 42.270],
  ["M9", 275.767, 36.270],
  ["M9", 275.767, 30.270],
  ["M9", 272.767, 42.270],
  ["M9", 272.767, 36.270],
  ["M9", 272.767, 30.270],
  ["M9", 269.767, 42.270],
  ["M9", 269.767, 36.270],
  ["M9", 269.767, 30.270],
  ["M9", 266.767, 42.270],
  ["M9", 266.767, 36.270],
  ["M9", 266.767, 30.270],
  ["M9", 384.767, 42.270],
  ["M9", 384.767, 36.270],
  ["M9", 384.767, 30.270],
  ["M9", 381.767, 42.270],
  ["M9", 381.767, 36.270],
  ["M9", 381.767, 30.270],
  ["M9", 378.767, 42.270],
  ["M9", 378.767, 36.270],
  ["M9", 378.767, 30.270],
  ["M9", 375.767, 42.270],
  ["M9", 375.767, 36.270],
  ["M9", 375.767, 30.270],
  ["M9", 372.767, 42.270],
  ["M9", 372.767, 36.270],
  ["M9", 372.767, 30.270],
  ["M9", 369.767, 42.270],
  ["M9", 369.767, 36.270],
  ["M9", 369.767, 30.270],
  ["M9", 366.767, 42.270],
  ["M9", 366.767, 36.270],
  ["M9", 366.767, 30.270],
  ["M9", 484.767, 42.270],
  ["M9", 484.767, 36.270],
  ["M9", 484.767, 30.270],
  ["M9", 481.767, 42.270],
  ["M9", 481.767, 36.270],
  ["M9", 481.767, 30.270],
  ["M9", 478.767, 42.270],
  ["M9", 478.767, 36.270],
  ["M9", 478.767, 30.270],
  ["M9", 475.767, 42.270],
  ["M9", 475.767, 36.270],
  ["M9", 475.767, 30.270],
  ["M9", 472.767, 42.270],
  ["M9", 472.767, 36.270],
  ["M9", 472.767, 30.270],
  ["M9", 469.767, 42.270],
  ["M9", 469.767, 36.270],
  ["M9", 469.767, 30.270],
  ["M9", 466.767, 42.270],
  ["M9", 466.767, 36.270],
  ["M9", 466.767, 30.270],
  ["M9", 584.767, 42.270],
  ["M9", 584.767, 36.270],
  ["M9", 584.767, 30.270],
  ["M9", 581.767, 42.270],
  ["M9", 581.767, 36.270],
  ["M9", 581.767, 30.270],
  ["M9", 578.767, 42.270],
  ["M9", 578.767, 36.270],
  ["M9", 578.767, 30.270],
  ["M9", 575.767, 42.270],
  ["M9", 575.767, 36.270],
  ["M9", 575.767, 30.270],
  ["M9", 572.767, 42.270],
  ["M9", 572.767, 36.270],
  ["M9", 572.767, 30.270],
  ["M9", 569.767, 42.270],
  ["M9", 569.767, 36.270],
  ["M9", 569.767, 30.270],
  ["M9", 566.767, 42.270],
  ["M9", 566.767, 36.270],
  ["M9", 566.767, 30.270],
  ["M9", 684.767, 42.270],
  ["M9", 684.767, 36.270],
  ["M9", 684.767, 30.270],
  ["M9", 681.767, 42.270],
  ["M9", 681.767, 36.270],
  ["M9", 681.767, 30.270],
  ["M9", 678.767, 42.270],
  ["M9", 678.767, 36.270],
  ["M9", 678.767, 30.270],
  ["M9", 675.767, 42.270],
  ["M9", 675.767, 36.270],
  ["M9", 675.767, 30.270],
  ["M9", 672.767, 42.270],
  ["M9", 672.767, 36.270],
  ["M9", 672.767, 30.270],
  ["M9", 669.767, 42.270],
  ["M9", 669.767, 36.270],
  ["M9", 669.767, 30.270],
  ["M9", 666.767, 42.270],
  ["M9", 666.767, 36.270],
  ["M9", 666.767, 30.270],
  ["M9", 784.767, 42.270],
  ["M9", 784.767, 36.270],
  ["M9", 784.767, 30.270],
  ["M9", 781.767, 42.270],
  ["M9", 781.767, 36.270],
  ["M9", 781.767, 30.270],
  ["M9", 778.767, 42.270],
  ["M9", 778.767, 36.270],
  ["M9", 778.767, 30.270],
  ["M9", 775.767, 42.270],
  ["M9", 775.767, 36.270],
  ["M9", 775.767, 30.270],
  ["M9", 772.767, 42.270],
  ["M9", 772.767, 36.270],
  ["M9", 772.767, 30.270],
  ["M9", 769.767, 42.270],
  ["M9", 769.767, 36.270],
  ["M9", 769.767, 30.270],
  ["M9", 766.767, 42.270],
  ["M9", 766.767, 36.270],
  ["M9", 766.767, 30.270],
  ["M9", 884.767, 42.270],
  ["M9", 884.767, 36.270],
  ["M9", 884.767, 30.270],
  ["M9", 881.767, 42.270],
  ["M9", 881.767, 36.270],
  ["M9", 881.767, 30.270],
  ["M9", 878.767, 42.270],
  ["M9", 878.767, 36.270],
  ["M9", 878.767, 30.270],
  ["M9", 875.767, 42.270],
  ["M9", 875.767, 36.270],
  ["M9", 875.767, 30.270],
  ["M9", 872.767, 42.270],
  ["M9", 872.767, 36.270],
  ["M9", 872.767, 30.270],
  ["M9", 869.767, 42.270],
  ["M9", 869.767, 36.270],
  ["M9", 869.767, 30.270],
  ["M9", 866.767, 42.270],
  ["M9", 866.767, 36.270],
  ["M9", 866.767, 30.270],
  ["M9", 984.767, 42.270],
  ["M9", 984.767, 36.270],
  ["M9", 984.767, 30.270],
  ["M9", 981.767, 42.270],
  ["M9", 981.767, 36.270],
  ["M9", 981.767, 30.270],
  ["M9", 978.767, 42.270],
  ["M9", 978.767, 36.270],
  ["M9", 978.767, 30.270],
  ["M9", 975.767, 42.270],
  ["M9", 975.767, 36.270],
  ["M9", 975.767, 30.270],
  ["M9", 972.767, 42.270],
  ["M9", 972.767, 36.270],
  ["M9", 972.767, 30.270],
  ["M9", 969.767, 42.270],
  ["M9", 969.767, 36.270],
  ["M9", 969.767, 30.270],
  ["M9", 966.767, 42.270],
  ["M9", 966.767, 36.270],
  ["M9", 966.767, 30.270],
  ["M9", 1084.767, 42.270],
  ["M9", 1084.767, 36.270],
  ["M9", 1084.767, 30.270],
  ["M9", 1081.767, 42.270],
  ["M9", 1081.767, 36.270],
  ["M9", 1081.767, 30.270],
  ["M9", 1078.767, 42.270],
  ["M9", 1078.767, 36.270],
  ["M9", 1078.767, 30.270],
  ["M9", 1075.767, 42.270],
  ["M9", 1075.767, 36.270],
  ["M9", 1075.767, 30.270],
  ["M9", 1072.767, 42.270],
  ["M9", 1072.767, 36.270],
  ["M9", 1072.767, 30.270],
  ["M9", 1069.767, 42.270],
  ["M9", 1069.767, 36.270],
  ["M9", 1069.767, 30.270],
  ["M9", 1066.767, 42.270],
  ["M9", 1066.767, 36.270],
  ["M9", 1066.767, 30.270],
  ["M9", 1184.767, 42.270],
  ["M9", 1184.767, 36.270],
  ["M9", 1184.767, 30.270],
  ["M9", 1181.767, 42.270],
  ["M9", 1181.767, 36.270],
  ["M9", 1181.767, 30.270],
  ["M9", 1178.767, 42.270],
  ["M9", 1178.767, 36.270],
  ["M9", 1178.767, 30.270],
  ["M9", 1175.767, 42.270],
  ["M9", 1175.767, 36.270],
  ["M9", 1175.767, 30.270],
  ["M9", 1172.767, 42.270],
  ["M9", 1172.767, 36.270],
  ["M9", 1172.767, 30.270],
  ["M9", 1169.767, 42.270],
  ["M9", 1169.767, 36.270],
  ["M9", 1169.767, 30.270],
  ["M9", 1166.767, 42.270],
  ["M9", 1166.767, 36.270],
  ["M9", 1166.767, 30.270],
  ["M9", 1284.767, 42.270],
  ["M9", 1284.767, 36.270],
  ["M9", 1284.767, 30.270],
  ["M9", 1281.767, 42.270],
  ["M9", 1281.767, 36.270],
  ["M9", 1281.767, 30.270],
  ["M9", 1278.767, 42.270],
  ["M9", 1278.767, 36.270],
  ["M9", 1278.767, 30.270],
  ["M9", 1275.767, 42.270],
  ["M9", 1275.767, 36.270],
  ["M9", 1275.767, 30.270],
  ["M9", 1272.767, 42.270],
  ["M9", 1272.767, 36.270],
  ["M9", 1272.767, 30.270],
  ["M9", 1269.767, 42.270],
  ["M9", 1269.767, 36.270],
  ["M9", 1269.767, 30.270],
  ["M9", 1266.767, 42.270],
  ["M9", 1266.767, 36.270],
  ["M9", 1266.767, 30.270],
  ["M9", 1384.767, 42.270],
  ["M9", 1384.767, 36.270],
  ["M9", 1384.767, 30.270],
  ["M9", 1381.767, 42.270],
  ["M9", 1381.767, 36.270],
  ["M9", 1381.767, 30.270],
  ["M9", 1378.767, 42.270],
  ["M9", 1378.767, 36.270],
  ["M9", 1378.767, 30.270],
  ["M9", 1375.767, 42.270],
  ["M9", 1375.767, 36.270],
  ["M9", 1375.767, 30.270],
  ["M9", 1372.767, 42.270],
  ["M9", 1372.767, 36.270],
  ["M9", 1372.767, 30.270],
  ["M9", 1369.767, 42.270],
  ["M9", 1369.767, 36.270],
  ["M9", 1369.767, 30.270],
  ["M9", 1366.767, 42.270],
  ["M9", 1366.767, 36.270],
  ["M9", 1366.767, 30.270],
  ["M9", 1484.767, 42.270],
  ["M9", 1484.767, 36.270],
  ["M9", 1484.767, 30.270],
  ["M9", 1481.767, 42.270],
  ["M9", 1481.767, 36.270],
  ["M9", 1481.767, 30.270],
  ["M9", 1478.767, 42.270],
  ["M9", 1478.767, 36.270],
  ["M9", 1478.767, 30.270],
  ["M9", 1475.767, 42.270],
  ["M9", 1475.767, 36.270],
  ["M9", 1475.767, 30.270],
  ["M9", 1472.767, 42.270],
  ["M9", 1472.767, 36.270],
  ["M9", 1472.767, 30.270],
  ["M9", 1469.767, 42.270],
  ["M9", 1469.767, 36.270],
  ["M9", 1469.767, 30.270],
  ["M9", 1466.767, 42.270],
  ["M9", 1466.767, 36.270],
  ["M9", 1466.767, 30.270],
  ["M9", 1584.767, 42.270],
  ["M9", 1584.767, 36.270],
  ["M9", 1584.767, 30.270],
  ["M9", 1581.767, 42.270],
  ["M9", 1581.767, 36.270],
  ["M9", 1581.767, 30.270],
  ["M9", 1578.767, 42.270],
  ["M9", 1578.767, 36.270],
  ["M9", 1578.767, 30.270],
  ["M9", 1575.767, 42.270],
  ["M9", 1575.767, 36.270],
  ["M9", 1575.767, 30.270],
  ["M9", 1572.767, 42.270],
  ["M9", 1572.767, 36.270],
  ["M9", 1572.767, 30.270],
  ["M9", 1569.767, 42.270],
  ["M9", 1569.767, 36.270],
  ["M9", 1569.767, 30.270],
  ["M9", 1566.767, 42.270],
  ["M9", 1566.767, 36.270],
  ["M9", 1566.767, 30.270],
  ["M9", 1684.767, 42.270],
  ["M9", 1684.767, 36.270],
  ["M9", 1684.767, 30.270],
  ["M9", 1681.767, 42.270],
  ["M9", 1681.767, 36.270],
  ["M9", 1681.767, 30.270],
  ["M9", 1678.767, 42.270],
  ["M9", 1678.767, 36.270],
  ["M9", 1678.767, 30.270],
  ["M9", 1675.767, 42.270],
  ["M9", 1675.767, 36.270],
  ["M9", 1675.767, 30.270],
  ["M9", 1672.767, 42.270],
  ["M9", 1672.767, 36.270],
  ["M9", 1672.767, 30.270],
  ["M9", 1669.767, 42.270],
  ["M9", 1669.767, 36.270],
  ["M9", 1669.767, 30.270],
  ["M9", 1666.767, 42.270],
  ["M9", 1666.767, 36.270],
  ["M9", 1666.767, 30.270],
  ["M9", 1784.767, 42.270],
  ["M9", 1784.767, 36.270],
  ["M9", 1784.767, 30.270],
  ["M9", 1781.767, 42.270],
  ["M9", 1781.767, 36.270],
  ["M9", 1781.767, 30.270],
  ["M9", 1778.767, 42.270],
  ["M9", 1778.767, 36.270],
  ["M9", 1778.767, 30.270],
  ["M9", 1775.767, 42.270],
  ["M9", 1775.767, 36.270],
  ["M9", 1775.767, 30.270],
  ["M9", 1772.767, 42.270],
  ["M9", 1772.767, 36.270],
  ["M9", 1772.767, 30.270],
  ["M9", 1769.767, 42.270],
  ["M9", 1769.767, 36.270],
  ["M9", 1769.767, 30.270],
  ["M9", 1766.767, 42.270],
  ["M9", 1766.767, 36.270],
  ["M9", 1766.767, 30.270],
  ["M9", 1884.767, 42.270],
  ["M9", 1884.767, 36.270],
  ["M9", 1884.767, 30.270],
  ["M9", 1881.767, 42.270],
  ["M9", 1881.767, 36.270],
  ["M9", 1881.767, 30.270],
  ["M9", 1878.767, 42.270],
  ["M9", 1878.767, 36.270],
  ["M9", 1878.767, 30.270],
  ["M9", 1875.767, 42.270],
  ["M9", 1875.767, 36.270],
  ["M9", 1875.767, 30.270],
  ["M9", 1872.767, 42.270],
  ["M9", 1872.767, 36.270],
  ["M9", 1872.767, 30.270],
  ["M9", 1869.767, 42.270],
  ["M9", 1869.767, 36.270],
  ["M9", 1869.767, 30.270],
  ["M9", 1866.767, 42.270],
  ["M9", 1866.767, 36.270],
  ["M9", 1866.767, 30.270]
]
