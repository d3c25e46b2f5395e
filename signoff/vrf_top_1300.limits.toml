# Nooksack-VRF top, speed grade 1300: the specification's limits
kind = "block"
kit = "asap7"
cells = 32000                  # ceiling: twice the top estimate of 16,000 placed instances, slices excluded

[limits]
ir_drop_pct = 1.1              # top share of 1.5% at the bench workload: 3% at 1.25 times peak, peak up to 1.6 times the workload with every gate open

[routing]
top_layer = "M7"
top_supply_layer = "M9"        # bumps land on M9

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

[[timing.clock]]
name = "clk_reg"
period_ns = 10.0               # 100 MHz register port, asynchronous to clk in func
uncertainty_ns = [0.008, 0.025]

# port budgets of grade 1200 kept as fractions of the core period
[[timing.port]]
name = "op_bus*"
modes = ["func"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = "ld_*"
modes = ["func"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = "st_*"
modes = ["func"]
output_pct = [0.0, 45.0]

[[timing.port]]
name = "retry_*"
modes = ["func"]
output_pct = [0.0, 55.0]

[[timing.port]]
name = "reg_*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_ops_per_cycle"     # execute writebacks, load writes and store reads per cycle, sustained workload
min = 3.0

[[goal]]
figure = "bench_permute_latency"   # cycles from acceptance to the register write
max = 8

[[goal]]
figure = "bench_retry_latency"     # cycles from the failing writeback to the retry request
max = 3

[[goal]]
figure = "die_area_um2"        # the outline of grade 1200, frozen at RTL freeze
max = 82000
