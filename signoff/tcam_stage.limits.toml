kind = "block"
kit = "asap7"
cells = 100000                   # ceiling: twice the specification's estimate of 50,000

[limits]
ir_drop_pct = 2.0                # per rail, with 4 mW per SRAM at the full lookup rate

[routing]
top_layer = "M7"                 # M8 and M9 carry the chip grid
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_64x256 = 4.0   # each SRAM at one lookup per cycle

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.030]

# PORT BUDGETS
[[timing.port]]
name = "hdr_in_*"
modes = ["func"]
input_ns = [0.0, 0.40]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "hdr_out_*"
modes = ["func"]
output_ns = [0.0, 0.45]
load_ff = 4.0

[[timing.port]]
name = "res_*"
modes = ["func"]
output_ns = [0.0, 0.50]
load_ff = 10.0

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.90]
output_ns = [0.0, 0.90]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"                       # clocks, resets and scan pins in func
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"                       # every port in shift, 40% of the 5 ns period outside
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# THROUGHPUT, LATENCY, RULE WRITES
[[goal]]
figure = "bench_lookups_per_ns"            # FIGURE lookups_per_ns, sustained workload at the 1.0 ns period
min = 1.0

[[goal]]
figure = "bench_max_latency_cycles"        # FIGURE latency_cycles, the longest header-to-result latency of a run
max = 7

[[goal]]
figure = "bench_max_rule_write_free_cycles" # FIGURE rule_write_free_cycles, the most free cycles one rule write took in a run
max = 160

# OUTLINE
[[goal]]
figure = "die_area_um2"                    # fixed at RTL freeze: 359.64 x 179.82 um, 2:1 at 52% starting utilization
max = 64671
