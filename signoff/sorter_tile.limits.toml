kind = "block"
kit = "asap7"
cells = 44000                      # ceiling, twice the planned 22,000

[limits]
ir_drop_pct = 0.4                  # at the workload's own power; with the top's 2.0 it sums to 2.4, which is 3% at 1.25 times

[routing]
top_layer = "M6"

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

[[goal]]
figure = "die_area_um2"            # outline at 52% utilization of the frozen cell area, 1.2:1, rounded to rows and sites
max = 8200
