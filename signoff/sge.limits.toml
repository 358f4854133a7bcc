# Salpinx-SGE, the force gather engine: limits from its specification
kind = "block"
kit = "asap7"
cells = 100000                    # twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 3.0                 # static drop on each rail

[routing]
top_layer = "M7"                  # signals on M1 to M7; the supplies use M8 and M9

[power]
macro_mw = { fakeram_256x64 = 1.5, fakeram_256x128 = 2.5 }

# clocks: core 1.125 GHz, configuration clock divided by two, scan shift and capture at 100 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8888
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 1.7776
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# port budgets: delay outside the block, against the mean clock arrival at the registers
[[timing.port]]
name = ["part_in_*"]              # particle link, west edge
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["grid_in_*"]              # grid load link, north edge
modes = ["func"]
input_ns = [0.0, 0.480]
output_ns = [0.0, 0.480]

[[timing.port]]
name = ["force_out_*"]            # force link, east edge
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["s_axil_*", "cfg_phase"]  # AXI4-Lite on cfg_clk and the tile's clock phase on clk, south edge
modes = ["func"]
input_ns = [0.0, 0.710]
output_ns = [0.0, 0.710]

[[timing.port]]
name = ["scan_*", "test_mode"]    # test access, south edge
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]                      # every other port in scan shift
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# scan capture, from release 1.1: the same budgets; optional, since release 1.0 has no capture mode
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["capture"]
optional = true
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["capture"]
optional = true
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]                      # the tile's drivers and loads
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# throughput: cycles per particle times lanes, from the sustained bench runs
[[goal]]
figure = "lane_cycles_order4"
value = "bench_cycles_per_particle_order4 * bench_lanes"
max = 64.0

[[goal]]
figure = "lane_cycles_order6"
value = "bench_cycles_per_particle_order6 * bench_lanes"
max = 216.0

# latency from particle accepted to force offered, without backpressure
[[goal]]
figure = "bench_latency_order4"
max = 50.0

[[goal]]
figure = "bench_latency_order6"
max = 88.0

# outline, fixed at RTL freeze: 4:3 core at 46% starting utilization
# (core 216.054 x 162.000 um, die 220.374 x 166.320 um)
[[goal]]
figure = "die_area_um2"
max = 36653.0
