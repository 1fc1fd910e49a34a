include = ["signoff/muon_sorter.limits.toml", "signoff/muon_sorter.bumps.toml"]
design = "eco/sector_mask/muon_sorter_eco.json"
# Release 1.2: the sector mask ECO on release 1.1's top database. The tiles, their views and their own
# sign-off run are release 1.1's.
patience = 8

[files]
synth = "build/muon_sorter_eco/synth/muon_sorter.v"
def = "build/muon_sorter_eco/final/muon_sorter.def"
gds = "build/muon_sorter_eco/final/muon_sorter.gds"

# FROZEN RELEASE
# Every released cell stays where it is, and the clock tree keeps its buffers, places and sinks. Excepted
# are the 24 mask flops, which are new sinks on existing leaves of the spine tree, and the 53 cells of the
# released read multiplexer that the patched cone replaces (the ECO's eco_changes.rpt lists them). Fill is
# not counted by the check.
[frozen]
start = "build/muon_sorter/final/muon_sorter.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_register_block.sector_mask_*",
  # the released read multiplexer of core_rdata[11:0], left without loads by the patched cone and removed
  "_05759_", "_05764_", "_05768_", "_05776_", "_05779_", "_05782_", "_05785_", "_05788_", "_05791_",
  "_05794_", "_05824_", "_05826_", "_05763_", "_05775_", "_05790_", "_05793_", "_05823_", "_05825_",
  "rebuffer19549", "rebuffer19581", "rebuffer19582", "rebuffer19583", "rebuffer19584", "rebuffer19585",
  "_05758_", "_05760_", "_05762_", "_05767_", "_05774_", "_05778_", "_05781_", "_05784_", "_05787_",
  "_05789_", "_05792_", "_05743_", "_05749_", "_05765_", "_05766_", "_05777_", "_05780_", "_05783_",
  "_05786_", "rebuffer19452", "_05742_", "_05748_", "_05769_", "_05770_", "_05771_", "_05773_",
  "rebuffer19453", "_05741_", "rebuffer19458"
]
reason = "the mask flops are new clock sinks on released leaves of the spine tree, and the released read multiplexer cells of core_rdata[11:0] are replaced by the patched cone"

# GOALS OF THE ECO
# From the estimate in runs/eco_sector_mask.rst.
[[goal]]
figure = "cells_added"
max = 650

[[goal]]
figure = "cells_removed"
max = 80

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1100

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
reason = "read data held while the core acknowledge is high, loaded into cfg_rdata on the synchronized acknowledge"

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
reason = "the flow swaps in scan flops after the floorplan and stitches the chains after the first global placement"
