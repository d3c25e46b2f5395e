# Nooksack-VRF slice, speed grade 1300: the specification's limits
kind = "block"
kit = "asap7"
cells = 52000                  # ceiling: twice the slice estimate of 26,000 placed instances

[limits]
ir_drop_pct = 0.4              # slice share of 1.5% at the bench workload: 3% at 1.25 times peak, peak up to 1.6 times the workload with every gate open

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.7692             # 1.3 GHz core clock, a quarter of 5,200 MT/s
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0               # 100 MHz scan shift
uncertainty_ns = [0.008, 0.025]

[[goal]]
figure = "die_area_um2"        # the outline of grade 1200, frozen at RTL freeze
max = 5780
