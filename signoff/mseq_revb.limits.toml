kind = "block"
kit = "sky130hd"

# PORT BUDGETS OF REVISION B, FUNCTIONAL MODE
# The DDR controller is re-planned and the interpolator moves south, so the
# top takes more of each cycle on these ports. They come ahead of the
# specification's base budgets, and the first matching entry binds.
[[timing.port]]
name = "ddr_*"
modes = ["func"]
input_ns = [0.0, 7.3]
output_ns = [0.0, 7.3]

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
output_ns = [0.0, 6.7]

# DISTURBANCE
# Cells added, removed, resized and moved by the ECO, as a percentage of the
# base's standard cells without fill, taps and macros. The base's count is
# the final count less the added cells and plus the removed ones. The final
# count includes antenna diodes and the added count does not, so the diodes
# that the ECO adds make the base's count that much too high.
[[goal]]
figure = "disturbance_pct"
value = "100.0 * (cells_added + cells_removed + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 5.0

# FROZEN
# Revision B starts from the base's final layout. Its logic, clock tree,
# outline and ports stay, and so does every pin but the sample output's.
# Sign-off gives each pin the nearest edge of the die's bounding box, so the
# notch's north-facing pins from x = 2,163 um on count as east-edge pins, and
# ddr_arlen[3] followed m_axis_tdata[127] there. That pin does not move.
# The logic item admits sizes, buffers, inverter pairs, cloned gates and pin
# swaps only, so the registers whose cones the ECO decomposes on the tag
# release are named too (decompose_registers.txt of the ECO's reports). Their
# next state is proved equal by the equiv and rtl checks, and by the project's
# own equivalence job.
[frozen]
start = "build/mseq/final.def"
keep = ["logic", "clock_tree", "outline", "ports", "pins", "pin_order"]
except = ["m_axis_*", "ddr_arlen[3]", "u_sched.bank_timer*"]
reason = "revision B moves the sample output pins to the south edge's east half in the base's order, and ddr_arlen[3] only loses m_axis_tdata[127] as its neighbour in sign-off's edge order; the project's own pin check holds the order of the sample output and every other pin in place. The bank timers take their next state through the ECO's decomposition on the tag release, which the logic item can't follow; the equiv and rtl checks prove them"
