# Slice partition limits from the Leros-FTE specification
kind = "block"
kit = "asap7"

# planned 25,000 cells; synthesis settings alone move the count by half
cells = 50000

# the 3% static drop is shared between the levels
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 2.5
macro_mw.fakeram7_256x32 = 1.5
macro_mw.fakeregfile_128x64 = 2.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk_scan"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# one insert every two cycles
[[goal]]
figure = "bench_slice_insert_permille"
min = 500

# outline fixed at RTL freeze: 167.67 x 111.78 um, 1.5:1 at 54% starting utilization
[[goal]]
figure = "die_area_um2"
max = 18743
