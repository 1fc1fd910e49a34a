include = "signoff/sorter_tile.limits.toml"
design = "designs/sorter_tile.json"

[files]
synth = "build/sorter_tile/synth/sorter_tile.v"
def = "build/sorter_tile/final/sorter_tile.def"
gds = "build/sorter_tile/final/sorter_tile.gds"

[routing]
top_supply_layer = "M6"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/sorter_tile.sdc"]

[[mode]]
name = "railoff"
sdc = ["constraints/sorter_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sorter_tile.sdc"]

# PORT BUDGETS
[[timing.port]]
name = "cand_strobe"
input_ns = [0.0, 0.660]            # 245 ps of spine tree to the eight tiles

[[timing.port]]
name = "cand_valid*"
input_ns = [0.0, 0.460]            # 45 ps of top wire over the link budget

[[timing.port]]
name = "cand_data*"
input_ns = [0.0, 0.460]

[[timing.port]]
name = "edge_in_*"
input_ns = [0.010, 0.500]

[[timing.port]]
name = "edge_kill_in*"
input_ns = [0.010, 0.500]

[[timing.port]]
name = "par_*"
input_ns = [0.010, 0.500]

[[timing.port]]
name = "ctl_disp_*"
input_ns = [0.010, 0.500]

[[timing.port]]
name = "rst"
input_ns = [0.010, 0.500]

[[timing.port]]
name = "edge_out_*"
output_ns = [-0.040, 0.600]

[[timing.port]]
name = "edge_kill_out*"
output_ns = [-0.040, 0.600]

[[timing.port]]
name = "list_*"
output_ns = [-0.040, 0.600]

[[timing.port]]
name = "scan_in*"
input_ns = [0.010, 0.500]

[[timing.port]]
name = "scan_out*"
output_ns = [-0.040, 0.600]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["edge_in_data[19]", "edge_in_data[20]", "edge_in_data[21]", "edge_in_data[22]", "edge_in_data[23]", "edge_in_data[24]", "edge_in_data[25]", "edge_in_data[26]", "edge_in_data[27]", "edge_in_data[28]", "edge_in_data[29]", "edge_in_data[30]", "edge_in_data[31]", "edge_in_data[32]", "edge_in_data[33]", "edge_in_data[34]", "edge_in_data[35]", "edge_in_data[36]", "edge_in_data[37]", "edge_in_data[42]", "edge_in_data[43]", "edge_in_data[91]", "edge_in_data[92]", "edge_in_data[93]", "edge_in_data[94]", "edge_in_data[95]", "edge_in_data[96]", "edge_in_data[97]", "edge_in_data[98]", "edge_in_data[99]", "edge_in_data[100]", "edge_in_data[101]", "edge_in_data[102]", "edge_in_data[103]", "edge_in_data[104]", "edge_in_data[105]", "edge_in_data[106]", "edge_in_data[107]", "edge_in_data[108]", "edge_in_data[109]", "edge_in_data[114]", "edge_in_data[115]", "edge_in_data[163]", "edge_in_data[164]", "edge_in_data[165]", "edge_in_data[166]", "edge_in_data[167]", "edge_in_data[168]", "edge_in_data[169]", "edge_in_data[170]", "edge_in_data[171]", "edge_in_data[172]", "edge_in_data[173]", "edge_in_data[174]", "edge_in_data[175]", "edge_in_data[176]", "edge_in_data[177]", "edge_in_data[178]", "edge_in_data[179]", "edge_in_data[180]", "edge_in_data[181]", "edge_in_data[186]", "edge_in_data[187]"]
reason = "the edge candidates only enter the cancellation matrix, which reads their phi, eta, quality and track addresses, and the neighbour tile ranks them"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops after the floorplan and stitches the chains after the first global placement, each chain ending in its spare flops, which the floorplan adds behind spare clock gates with their enables tied low, so they feed only the scan outputs"

# TILE BENCH
[[extra_bench]]
top = "sorter_tile_tb"
files = ["tb/sorter_tile_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

# CLOCK GATE RULES
[[extra_bench]]
top = "gate_rules_tile_tb"
files = ["tb/gate_rules_pkg.sv", "tb/gate_rules_probe.sv", "tb/gate_rules_tile_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

# POWER WINDOW
# The workload run's 1,100 crossings, from the edge that samples the first to the edge that samples the last.
# Reset, the parameter writes and the clamp release come before it (runs/power_baseline.rst).
[power]
from_ns = 931.854
to_ns = 2962.806
