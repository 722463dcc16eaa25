kind = "block"
kit = "sky130hd"

# CLOCKS, 80 MHZ GRADE
# The emulator's faster model runs the core clock at 12.5 ns. These entries
# come ahead of the specification's limits, and the first matching entry binds.
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.4]

# PORT BUDGETS, FUNCTIONAL MODE
# The top keeps its share of each cycle: the 75 MHz budgets times 12.5 / 13.333.
[[timing.port]]
name = "ddr_*"
modes = ["func"]
input_ns = [0.0, 5.625]
output_ns = [0.0, 5.625]

[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 4.969]
output_ns = [0.0, 4.969]

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
output_ns = [0.0, 4.969]

# POWER
# Workload power at tt with the core clock at 80 MHz.
[[goal]]
figure = "power_mw"
max = 136.0
