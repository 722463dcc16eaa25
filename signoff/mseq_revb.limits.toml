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
# base's standard cells without fill, taps and macros. The counts are those of
# the configuration's [frozen] comparison. Up to release 1.2 that compared
# revision B with the base's final layout. From release 1.3 on it compares
# revision B with its own release 1.2 layout, so the goal bounds the metal
# fix, and revision B's comparison with the base stands as release 1.2 signed
# it off. The base's count is the final count less the added cells and plus
# the removed ones. The final count includes antenna diodes and the added
# count does not, so the diodes that an ECO adds make the base's count that
# much too high.
[[goal]]
figure = "disturbance_pct"
value = "100.0 * (cells_added + cells_removed + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 5.0
