set block [ord::get_db_block]

source [file join [file dirname [info script]] macro_rules.tcl]

# OUTLINE AND MARGINS
# The notch's inner corner is the one vertex of the outline that is not a
# corner of the die's bounding box.
set die_width [tcl::mathfunc::max {*}[lmap {x y} $::env(DIE_AREA) { set x }]]
set die_height [tcl::mathfunc::max {*}[lmap {x y} $::env(DIE_AREA) { set y }]]
foreach {x y} $::env(DIE_AREA) {
  if {$x > 0 && $x < $die_width && $y > 0 && $y < $die_height} {
    set notch_x $x
    set notch_y $y
  }
}
set corner_keepout 400.0
set wide_channel 100.0
set staging_band 150.0      ;# staging write side and W reads
set read_band 260.0         ;# capture, decompressor and aligner
set east_channel 110.0      ;# output registers and m_axis pins

set staging_width [expr {[[[sram u_wstage u_ram 0] getMaster] getWidth] / 1000.0}]
set staging_height [expr {[[[sram u_wstage u_ram 0] getMaster] getHeight] / 1000.0}]
set table_width [expr {[[[sram u_traj u_table 0] getMaster] getWidth] / 1000.0}]
set table_height [expr {[[[sram u_traj u_table 0] getMaster] getHeight] / 1000.0}]

# STAGING
# A 2 x 2 array in the northwest, all R0, so that every read port faces north.
# Both columns must end 4 um short of the corner keep-out, which leaves
# channels of about 64 um on the west and between the columns.
set west_column [pitch_above 64.0]
set east_column [pitch_below [expr {$notch_x - $corner_keepout - 4.0 - $staging_width}]]
set upper_top [top_edge_below [expr {$die_height - $wide_channel}]]
set upper_row [expr {$upper_top - $staging_height}]
set lower_top [top_edge_below [expr {$upper_row - $staging_band}]]
set lower_row [expr {$lower_top - $staging_height}]
place_sram [sram u_wstage u_ram 0] $west_column $upper_row R0
place_sram [sram u_wstage u_ram 1] $east_column $upper_row R0
place_sram [sram u_wstage u_ram 2] $west_column $lower_row R0
place_sram [sram u_wstage u_ram 3] $east_column $lower_row R0

# REORDER BUFFER
# A 2 x 2 array under the notch, shifted west, with its top row at the corner
# keep-out. The top row is MX and the bottom row R0, so all four read ports
# face the band between the rows and the top row's write ports face the R
# registers under the notch.
set east_column [pitch_below [expr {$die_width - $east_channel - $staging_width}]]
set west_column [pitch_below [expr {$east_column - $wide_channel - $staging_width}]]
set upper_top [top_edge_below [expr {$notch_y - $corner_keepout}]]
set upper_row [expr {$upper_top - $staging_height}]
set lower_top [top_edge_below [expr {$upper_row - $read_band}]]
set lower_row [expr {$lower_top - $staging_height}]
place_sram [sram u_rob u_ram 0] $west_column $upper_row MX
place_sram [sram u_rob u_ram 1] $east_column $upper_row MX
place_sram [sram u_rob u_ram 2] $west_column $lower_row R0
place_sram [sram u_rob u_ram 3] $east_column $lower_row R0

# READ BAND MOUTH
# The band's capture, decompressor and aligner cells crowd the band's west
# opening, where all of its wires to the rest of the core pass between the
# two macro corners, and global routing ran over the reserve there in every
# earlier layout. A soft blockage keeps global placement out of the opening,
# from 60 um west of it to 40 um inside. The detailed placer takes a partial
# blockage for a full one and then refuses the taps under it.
set mouth_box [list [expr {$west_column - 60.0}] [expr {$lower_top - 30.0}] \
  [expr {$west_column + 40.0}] [expr {$upper_row + 30.0}]]
set blockage [odb::dbBlockage_create $block {*}[lmap value $mouth_box { expr {round($value * 1000)} }]]
$blockage setSoft
puts [format "read band mouth: %.1f %.1f %.1f %.1f" {*}$mouth_box]

# SEGMENT TABLE
# Side by side in the southwest above the register port, R0, with commits
# entering from the south and stepper reads leaving to the north.
set table_top [top_edge_above [expr {$wide_channel + $table_height}]]
set table_row [expr {$table_top - $table_height}]
set west_column [pitch_above $wide_channel]
set east_column [pitch_above [expr {$west_column + $table_width + $wide_channel}]]
place_sram [sram u_traj u_table 0] $west_column $table_row R0
place_sram [sram u_traj u_table 1] $east_column $table_row R0

# CHANNEL BLOCKAGES
# Channels under 100 um get a soft blockage, so that global placement leaves
# them to the wires and the repair buffers: between the staging columns and
# west of the staging array.
set staging [lmap index {0 1 2 3} { sram u_wstage u_ram $index }]
foreach {west east} $staging {
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  set blockage [odb::dbBlockage_create $block [$west_box xMax] [$west_box yMin] [$east_box xMin] [$west_box yMax]]
  $blockage setSoft
}
foreach inst [list [lindex $staging 0] [lindex $staging 2]] {
  set box [$inst getBBox]
  set blockage [odb::dbBlockage_create $block [[$block getDieArea] xMin] [$box yMin] [$box xMin] [$box yMax]]
  $blockage setSoft
}

# The channel between the table macros is just over 100 um wide, but the
# placer filled it with register and stepper logic, and its vertical tracks
# then overflowed in global routing. It is kept for wires too.
set west_box [[sram u_traj u_table 0] getBBox]
set east_box [[sram u_traj u_table 1] getBBox]
set blockage [odb::dbBlockage_create $block [$west_box xMax] [$west_box yMin] [$east_box xMin] [$west_box yMax]]
$blockage setSoft
