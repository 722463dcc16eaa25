kind = "block"
kit = "sky130hd"

# CLOCKS, 80 MHZ GRADE
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.4]

# PORT BUDGETS OF REVISION B, FUNCTIONAL MODE
# Revision B's 75 MHz budgets times 12.5 / 13.333. They come ahead of the
# limits of revision B and of the specification.
[[timing.port]]
name = "ddr_*"
modes = ["func"]
input_ns = [0.0, 6.844]
output_ns = [0.0, 6.844]

[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 4.969]
output_ns = [0.0, 4.969]

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
output_ns = [0.0, 6.281]

# POWER
[[goal]]
figure = "power_mw"
max = 136.7
