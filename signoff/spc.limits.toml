kind = "block"
kit = "asap7"
# planned size at SPURS = 3, corrected after trial synthesis to about 95,000 synthesized cells
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# each SRAM taken as 3 mW for static drop
macro_mw = { fakeram_256x128 = 3.0, fakeram7_64x256 = 3.0, fakeram7_256x32 = 3.0 }

# clocks, functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["aclk"]
modes = ["func"]
period_ns = 1.778
uncertainty_ns = [0.008, 0.027]

# clocks, scan shift at 250 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.027]

# sample router abuts the east edge
[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 0.356]
output_ns = [0.0, 0.356]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# core reset, half the core period
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_L"

# AXI4-Lite, scan and AXI reset on the west edge
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.890]
output_ns = [0.0, 0.890]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 0.890]
output_ns = [0.0, 0.890]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# sustained workload: two samples out per cycle
[[goal]]
figure = "bench_samples_per_cycle"
min = 2.0

# latencies frozen with the RTL: 4 cycles (bound 4) and 18 cycles (bound 23)
[[goal]]
figure = "bench_sample_latency_cycles"
min = 4
max = 4

[[goal]]
figure = "bench_gain_latency_cycles"
min = 18
max = 18

# outline frozen with the RTL: 161.892 x 225.720 um die, long side east
[[goal]]
figure = "die_area_um2"
max = 36543.0

[[goal]]
figure = "die_aspect"
value = "die_height_um / die_width_um"
min = 1.35
max = 1.45
