kind = "block"
kit = "asap7"
cells = 28000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[timing]
max_delay_ns = 0.96

# functional clocks
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.96
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["clk_cfg"]
modes = ["func"]
period_ns = 1.92
uncertainty_ns = [0.010, 0.060]

[[timing.clock]]
name = ["clk_port*"]
modes = ["func"]
period_ns = 1.28
uncertainty_ns = [0.010, 0.040]

# scan shift at 100 MHz on every clock pin
[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# the cfg domain may shift on clk_core itself
[[timing.clock]]
name = ["clk_cfg"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.060]
optional = true

[[timing.clock]]
name = ["clk_port*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.040]

# sample ports, timed at the pins against the forwarded clock
[[timing.port]]
name = ["port*_data", "port*_window"]
modes = ["func"]
input_ns = [0.34, 0.90]
against = "pin"

[[timing.port]]
name = ["s_axil_*"]
modes = ["func"]
input_ns = [0.0, 0.86]
output_ns = [0.0, 0.86]

[[timing.port]]
name = ["m_axis_*", "cfg_phase"]
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[power]
macro_mw = { fakeram7_64x256 = 2.5, fakeram7_128x64 = 1.2 }

# one window per port per slot, scaled to 32 lanes
[[goal]]
figure = "slot_cycles_at_32_lanes"
value = "bench_slot_cycles * bench_lanes / 32"
max = 4160

# window flag to result, scaled to 32 lanes
[[goal]]
figure = "latency_cycles_at_32_lanes"
value = "bench_max_latency_cycles * bench_lanes / 32"
max = 8400

# outline at RTL freeze: eight partitions at 58% utilization, the band and the west end
[[goal]]
figure = "die_area_um2"
max = 145506
