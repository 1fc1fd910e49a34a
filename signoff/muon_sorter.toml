include = ["signoff/muon_sorter.limits.toml", "signoff/muon_sorter.bumps.toml"]
design = "designs/muon_sorter.json"
# The timing audit traces each of the 6,241 ports apart and ran past its 60-minute limit at patience 3 (top-37).
patience = 8

[files]
synth = "build/muon_sorter/synth/muon_sorter.v"
def = "build/muon_sorter/final/muon_sorter.def"
gds = "build/muon_sorter/final/muon_sorter.gds"

[routing]
top_supply_layer = "M9"

# TILES
[[macro]]
name = "sorter_tile"
lef = "build/sorter_tile/views/sorter_tile.lef"
gds = "build/sorter_tile/final/sorter_tile.gds"
lib = { slow = "build/sorter_tile/views/sorter_tile_SS.lib", typical = "build/sorter_tile/views/sorter_tile_TT.lib", fast = "build/sorter_tile/views/sorter_tile_FF.lib" }

# The bump feed points (power.sources) come from the top floorplan in muon_sorter.bumps.toml.

# MODES
[[mode]]
name = "func"
sdc = ["constraints/muon_sorter.sdc"]

[[mode]]
name = "railoff"
sdc = ["constraints/muon_sorter.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/muon_sorter.sdc"]

# PORT BUDGETS
[[timing.port]]
name = "rx_*"
modes = ["shift"]
input_ns = [0.0, 0.415]            # the link budget, kept while shifting

[[timing.port]]
name = "tx_*"
modes = ["shift"]
output_ns = [0.0, 0.460]

[[timing.port]]
name = "cfg_req"
input_ns = [0.0, 6.0]

[[timing.port]]
name = "cfg_we"
input_ns = [0.0, 6.0]

[[timing.port]]
name = "cfg_addr*"
input_ns = [0.0, 6.0]

[[timing.port]]
name = "cfg_wdata*"
input_ns = [0.0, 6.0]

[[timing.port]]
name = "cfg_ack"
output_ns = [0.0, 6.0]

[[timing.port]]
name = "cfg_rdata*"
output_ns = [0.0, 6.0]

[[timing.port]]
name = "scan_in_cfg"
input_ns = [0.0, 6.0]

[[timing.port]]
name = "scan_out_cfg"
output_ns = [0.0, 6.0]

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.300]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.300]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "railoff"]
reason = "asynchronous core reset pin, sampled by its two-flop synchronizer in u_reset_tree"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
modes = ["func", "railoff"]
reason = "asynchronous register port reset pin, sampled by one synchronizer on cfg_clk and one on clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.request"]
modes = ["func", "railoff"]
reason = "four-phase request from cfg_clk into clk"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.request_we", "u_register_port.request_addr", "u_register_port.request_wdata"]
modes = ["func", "railoff"]
reason = "bus registers held from the first cfg_req cycle, one cfg_clk period before the request leaves"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_block.core_ack"]
modes = ["func", "railoff"]
reason = "core acknowledge from clk back into cfg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_register_block.core_rdata"]
modes = ["func", "railoff"]
reason = "read data held while the core acknowledge is high, loaded into cfg_rdata on the synchronized acknowledge; both clear only when the synchronized request falls, after that load or after the cfg_clk copy of cfg_rst_n has stopped it"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no register has a writable bit above bit 11, so the upper write data is never read"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops after the floorplan and stitches the chains after the first global placement, each chain ending in its spare flops, which the floorplan adds behind spare clock gates with their enables tied low, so they feed only the scan outputs"

# CLOCK GATE RULES
[[extra_bench]]
top = "gate_rules_top_tb"
files = ["tb/gate_rules_pkg.sv", "tb/gate_rules_probe.sv", "tb/gate_rules_top_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

# REGISTER REQUESTS THROUGH A CORE RESET
# A write or read held at the register port through a core reset is served once, after it, and reads the
# reset values back. The main bench never holds a request; the first closing draw of release 2.1 left a
# mutant alive there (request_we loading the inverse of its next value), which this bench catches.
[[extra_bench]]
top = "request_reset_tb"
files = ["tb/request_reset_tb.sv"]
plusargs = ["+seed=1"]

# POWER WINDOW
# The workload run's 1,100 crossings, as in the tile's configuration.
[power]
from_ns = 931.854
to_ns = 2962.806
