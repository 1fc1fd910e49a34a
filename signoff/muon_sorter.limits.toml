kind = "block"
kit = "asap7"
cells = 34000                      # ceiling for the top's own cells, twice the planned 17,000

[limits]
ir_drop_pct = 2.0                  # at the workload's own power; with the tile's 0.4 it sums to 2.4, which is 3% at 1.25 times

[routing]
top_layer = "M7"

[[timing.clock]]
name = "clk"
modes = ["func", "railoff"]
period_ns = 0.924                  # 1.082 GHz
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "cfg_clk"
modes = ["func", "railoff"]
period_ns = 20.0                   # register port at 50 MHz
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "cfg_clk"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = "rx_*"
modes = ["func", "railoff"]
input_ns = [0.0, 0.415]            # from the link receivers

[[timing.port]]
name = "tx_*"
modes = ["func", "railoff"]
output_ns = [0.0, 0.460]           # to the serializers

[[goal]]
figure = "bench_cycles_per_crossing"    # FIGURE cycles_per_crossing of the sustained workload
max = 2.0

[[goal]]
figure = "bench_latency_cycles"         # FIGURE latency_cycles, rx_strobe sample to the later list's strobe
max = 16

[[goal]]
figure = "die_area_um2"                 # two rows of four tile outlines, channels of at most 12 um, and the spine
max = 114000
