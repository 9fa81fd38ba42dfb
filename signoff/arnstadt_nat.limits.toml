kind = "block"
kit = "asap7"
cells = 164000                     # ceiling: twice the 82,000-cell estimate

[limits]
ir_drop_pct = 3                    # static drop per rail, func and bist

[routing]
top_layer = "M7"                   # signals on M1 to M7
top_supply_layer = "M9"            # grid on M8 and M9

[power.macro_mw]
fakeram_256x128 = 3.0              # per active context macro
fakeram7_64x256 = 2.5              # per active park macro

# CLOCKS
[[timing.clock]]
name = ["core_clk"]
modes = ["func", "bist"]
period_ns = 0.678
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["apb_clk"]
modes = ["func", "bist"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# PORTS
[[timing.port]]
name = ["in_*", "out_*"]           # descriptor interfaces
modes = ["func", "bist"]
input_ns = [0.0, 0.270]
output_ns = [0.0, 0.305]

[[timing.port]]
name = ["ts_*"]                    # timestamp
modes = ["func", "bist"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = ["apb_p*"]
modes = ["func", "bist"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]                       # every port against scan_clk
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# GOALS
[[goal]]
figure = "bench_desc_per_cycle"    # unfragmented traffic
min = 2.0

[[goal]]
figure = "bench_frag_desc_per_cycle"   # all-fragment traffic, random keys
min = 1.5

[[goal]]
figure = "bench_max_latency_cycles"    # worst descriptor that does not park, over all runs
max = 13

[[goal]]
figure = "bench_bist_cycles"       # all 34 macros, under 12,000 core cycles
max = 11999

[[goal]]
figure = "bench_bist_groups"
max = 4

# OUTLINE
[[goal]]
figure = "die_area_um2"            # frozen at RTL freeze: 63% utilization, 1.25:1
max = 105990
