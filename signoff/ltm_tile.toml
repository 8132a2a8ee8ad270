include = "signoff/ltm_tile.limits.toml"
design = "designs/ltm_tile.json"

[files]
synth = "build/tile/results/asap7/ltm_tile/base/1_2_yosys.v"
odb = "build/tile/results/asap7/ltm_tile/base/6_final.odb"
gds = "build/tile/results/asap7/ltm_tile/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ltm_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ltm_tile_shift.sdc"]

# front end, abutting
[[timing.port]]
name = "fe_*"
modes = ["func"]
input_ns = [0.0, 0.310]
output_ns = [0.0, 0.310]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 3

# parent, inner edge: the tile keeps 230 ps of the period, the parent 570 ps
[[timing.port]]
name = "res_*"
modes = ["func"]
output_ns = [0.0, 0.631]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.631]
output_ns = [0.0, 0.631]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "dwl_*"
modes = ["func"]
input_ns = [0.0, 0.631]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "rst_core_n"
modes = ["func"]
input_ns = [0.0, 0.631]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.631]
output_ns = [0.0, 0.631]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# scan shift at 200 MHz, as at the top
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# the clock in the functional mode
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Flops become scan flops after the floorplan, and the chains are stitched
# after global placement, so the synthesized netlist has neither.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted during placement"

# the parent's map SRAM, which the bench simulates around the tile
[[macro]]
name = "fakeram_256x64"

# power over the bench's peak workload alone: every class counting on PRBS31
# while the maps merge, from the sweep's start to its end
[power]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
