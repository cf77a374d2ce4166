kind = "block"
kit = "asap7"
cells = 50000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[timing]
max_delay_ns = 0.96

# functional clocks
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.96
uncertainty_ns = [0.010, 0.030]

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

[[timing.clock]]
name = ["clk_port*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.040]
