# OUTLINE AND MARGINS
set die [$block getDieArea]
set die_width [expr {[$die xMax] / 1000.0}]
set die_height [expr {[$die yMax] / 1000.0}]
set north_channel 100.0     ;# W read data of the top row
set west_channel 78.0
set east_channel 80.0
set read_band 260.0         ;# capture, decompressor and aligner
set south_rows 760.0        ;# tables, steppers and output registers below the macro rows
set table_margin 100.0

set ram_width [expr {[[[sram u_wstage u_ram 0] getMaster] getWidth] / 1000.0}]
set ram_height [expr {[[[sram u_wstage u_ram 0] getMaster] getHeight] / 1000.0}]
set table_width [expr {[[[sram u_traj u_table 0] getMaster] getWidth] / 1000.0}]
set table_height [expr {[[[sram u_traj u_table 0] getMaster] getHeight] / 1000.0}]

# COLUMNS AND ROWS
# Three columns of 512x32 macros across the width, with the two inner
# channels equal. Row 1 is under the north channel, rows 2 and 3 hold the
# reorder buffer with the read band between them.
set west_column [pitch_above $west_channel]
set east_column [pitch_below [expr {$die_width - $east_channel - $ram_width}]]
set middle_column [pitch_below [expr {($west_column + $ram_width + $east_column) / 2 - $ram_width / 2}]]

set row1_top [top_edge_below [expr {$die_height - $north_channel}]]
set row1 [expr {$row1_top - $ram_height}]
set row3_top [top_edge_above [expr {$south_rows + $ram_height}]]
set row3 [expr {$row3_top - $ram_height}]
set row2_top [top_edge_above [expr {$row3_top + $read_band + $ram_height}]]
set row2 [expr {$row2_top - $ram_height}]
