kind = "block"
kit = "sky130hd"

# CLOCKS, 80 MHZ GRADE
# The emulator's faster model runs the core clock at 12.5 ns. These entries
# come ahead of the specification's limits for the derivative, and the first
# matching entry binds.
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.4]

# PORT BUDGETS, FUNCTIONAL MODE
# The derivative's 75 MHz budgets, which are revision B's, times 12.5 / 13.333.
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
# Workload power at tt at 80 MHz: at most 5% above revision B's in release 3.0.
[[goal]]
figure = "power_mw"
max = 124.4
