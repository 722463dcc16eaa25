# The flow sources this file inside a procedure, so the outline is kept in
# globals for place_row.
global die_width die_height
set block [ord::get_db_block]
source [file join [file dirname [info script]] macro_rules.tcl]
source [file join [file dirname [info script]] rect_grid.tcl]

# Ports of the block matching the patterns, in the order of the patterns and
# by bit within each.
proc ports {args} {
  set names {}
  foreach pattern $args {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} { lappend matched [$bterm getName] }
    }
    if {![llength $matched]} { utl::error FLW 902 "no port matches $pattern" }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# Bits 32 x lane to 32 x lane + 31 of a 128-bit bus, the bits of one macro.
proc lane {bus index} {
  set names {}
  for {set bit [expr {32 * $index}]} {$bit < 32 * ($index + 1)} {incr bit} {
    if {[[ord::get_db_block] findBTerm "$bus\[$bit\]"] eq "NULL"} { utl::error FLW 904 "no port $bus\[$bit\]" }
    lappend names "$bus\[$bit\]"
  }
  return $names
}

# Places the ports along one edge from start, one step apart. Vertical edges
# take met3 pins and horizontal edges met2 pins, each 2 um long, inside the die
# and on a track.
proc place_row {names edge start step} {
  global die_width die_height
  set position $start
  foreach name $names {
    switch $edge {
      west  { set layer met3; set x 1.0; set y $position }
      south { set layer met2; set x $position; set y 1.0 }
      north { set layer met2; set x $position; set y [expr {$die_height - 1.0}] }
    }
    if {$layer eq "met3"} {
      set y [expr {round(($y - 0.34) / 0.68) * 0.68 + 0.34}]
      set size {2.0 0.3}
    } else {
      set x [expr {round(($x - 0.23) / 0.46) * 0.46 + 0.23}]
      set size {0.14 2.0}
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size
    set position [expr {$position + $step}]
  }
}

# AXI4 MASTER
# The whole master on the north edge, in the order of the macro columns that
# the data lanes serve: W lanes 2 and 0 over the west column, then the W
# handshake and strobes, AW and B, W lane 1 over WS1 in the middle column,
# AR, the R handshake, ID and response, the R data over the channel and the
# east column for the R registers in the band below, and W lane 3 over WS3 at
# the east end.
set north_ports [concat [lane ddr_wdata 2] [lane ddr_wdata 0] [ports ddr_wstrb* ddr_wvalid ddr_wready ddr_wlast] \
  [ports ddr_aw* ddr_b*] [lane ddr_wdata 1] [ports ddr_ar* ddr_rvalid ddr_rready ddr_rlast ddr_rid* ddr_rresp*] \
  [lane ddr_rdata 0] [lane ddr_rdata 2] [lane ddr_rdata 1] [lane ddr_rdata 3] [lane ddr_wdata 3]]
place_row $north_ports north 100.0 5.52

# SAMPLE INPUT
# Beside the compressor, in the band under the top macro row.
place_row [ports s_axis_tvalid s_axis_tready s_axis_tdata*] west 1880.0 4.76

# SAMPLE OUTPUT
# The south edge's east half, in the base's order from west to east.
place_row [ports m_axis_tvalid m_axis_tuser* m_axis_tdata*] south 1260.0 7.36

# REGISTER PORT, CLOCKS, RESETS AND TEST
# The south edge's west half. core_clk and scan_en enter under the channel
# between the west and middle macro columns, which runs clear from the south
# edge to the north channel, so that their trunks climb straight up it.
set channel [expr {($west_column + $ram_width + $middle_column) / 2}]
place_row [ports reg_req reg_we reg_addr* reg_wdata* reg_rdata* reg_ack] south 100.0 8.28
place_row [ports cfg_clk cfg_rst_n] south 730.0 20.0
place_row [ports core_rst_n core_clk scan_en] south [expr {$channel - 20.0}] 20.0
place_row [ports test_mode scan_in* scan_out*] south 880.0 8.28

# Every port must have a place from the lists above.
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    utl::error FLW 903 "port [$bterm getName] has no place"
  }
}
