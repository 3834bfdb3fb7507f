# Top-level limits from the Leros-FTE specification
kind = "block"
kit = "asap7"

# planned 15,000 cells of top logic; synthesis settings alone move the count by half
cells = 30000

# the 3% static drop is shared between the levels
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 0.909

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk_scan"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# descriptors from the parser, west edge
[[timing.port]]
name = "desc_*"
modes = ["func"]
input_ns = [0.0, 0.409]
output_ns = [0.0, 0.409]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

# insert results, east edge
[[timing.port]]
name = "res_*"
modes = ["func"]
output_ns = [0.0, 0.364]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

# eviction notices to the buffer manager, east edge
[[timing.port]]
name = "evict_*"
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

# ICMP requests to the exception queue, north edge
[[timing.port]]
name = "icmp_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

# register port on clk_cfg, north edge
[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

# one descriptor per cycle at the top
[[goal]]
figure = "bench_top_desc_permille"
min = 1000

# insert latency from input pin to result pin, any slice, without contention
[[goal]]
figure = "bench_insert_latency_cycles"
max = 12

# outline fixed at RTL freeze: 708.912 x 354.510 um, 2:1 around the eight slices and the monitor
[[goal]]
figure = "die_area_um2"
max = 251317
