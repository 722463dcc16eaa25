set block [ord::get_db_block]

source [file join [file dirname [info script]] macro_rules.tcl]
source [file join [file dirname [info script]] rect_grid.tcl]

# STAGING
# All R0, so that every read port faces north. The top row reads straight
# into the north channel under the W data pins, and WS2 into the band above
# it. The west column's bottom row stays free, so that the read band opens
# west and south onto the register port, the steppers and the output
# registers across a whole column rather than a 96 um channel.
place_sram [sram u_wstage u_ram 0] $west_column $row1 R0
place_sram [sram u_wstage u_ram 1] $middle_column $row1 R0
place_sram [sram u_wstage u_ram 2] $west_column $row2 R0
place_sram [sram u_wstage u_ram 3] $east_column $row1 R0

# REORDER BUFFER
# The base's 2 x 2 array in the middle and east columns. The top row is MX and
# the bottom row R0, so all four read ports face the read band, and the top
# row's write ports face the R registers to the north.
place_sram [sram u_rob u_ram 0] $middle_column $row2 MX
place_sram [sram u_rob u_ram 1] $east_column $row2 MX
place_sram [sram u_rob u_ram 2] $middle_column $row3 R0
place_sram [sram u_rob u_ram 3] $east_column $row3 R0

# READ BAND MOUTH
# As in the base, a soft blockage keeps global placement out of the band's
# west opening, from 60 um west of the macros' edge to 40 um inside.
set mouth_box [list [expr {$middle_column - 60.0}] [expr {$row3_top - 30.0}] \
  [expr {$middle_column + 40.0}] [expr {$row2 + 30.0}]]
set blockage [odb::dbBlockage_create $block {*}[lmap value $mouth_box { expr {round($value * 1000)} }]]
$blockage setSoft
puts [format "read band mouth: %.1f %.1f %.1f %.1f" {*}$mouth_box]

# SEGMENT TABLE
# Side by side in the southwest above the register port, R0, with commits
# entering from the south and stepper reads leaving to the north. The gap
# between them lies under the channel between the west and middle columns,
# where the core_clk and scan_en trunks climb from their pins.
set table_top [top_edge_above [expr {$table_margin + $table_height}]]
set table_row [expr {$table_top - $table_height}]
set table_west [pitch_above $table_margin]
set table_east [pitch_above [expr {$middle_column + 23.0}]]
place_sram [sram u_traj u_table 0] $table_west $table_row R0
place_sram [sram u_traj u_table 1] $table_east $table_row R0

# CHANNEL BLOCKAGES
# Every channel beside a 512x32 macro, to another macro of its row or to the
# west or east edge, is under 100 um, so each gets a soft blockage along the
# macro's side.
proc soft_blockage {x1 y1 x2 y2} {
  set blockage [odb::dbBlockage_create [ord::get_db_block] {*}[lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * 1000)} }]]
  $blockage setSoft
}
set macros [lmap index {0 1 2 3} { sram u_wstage u_ram $index }]
lappend macros {*}[lmap index {0 1 2 3} { sram u_rob u_ram $index }]
foreach inst $macros {
  lassign [lmap value [list [[$inst getBBox] xMin] [[$inst getBBox] yMin] [[$inst getBBox] xMax] [[$inst getBBox] yMax]] { expr {$value / 1000.0} }] x1 y1 x2 y2
  set east_side $die_width
  foreach other $macros {
    set box [$other getBBox]
    if {[$box yMin] / 1000.0 == $y1 && [$box xMin] / 1000.0 > $x1} { set east_side [expr {min($east_side, [$box xMin] / 1000.0)}] }
  }
  if {$east_side - $x2 < 100.0} { soft_blockage $x2 $y1 $east_side $y2 }
  if {$x1 < 100.0} { soft_blockage 0 $y1 $x1 $y2 }
}
