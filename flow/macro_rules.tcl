# SRAM top edges sit 0.8 um above a multiple of 6.9 um. Other offsets left the
# pins of these macros hard to reach in global routing. Left edges follow the
# met4 pitch.
proc top_edge_below {y} { expr {floor(($y - 0.8) / 6.9) * 6.9 + 0.8} }
proc top_edge_above {y} { expr {ceil(($y - 0.8) / 6.9) * 6.9 + 0.8} }
proc pitch_below {x} { expr {floor($x / 0.92) * 0.92} }
proc pitch_above {x} { expr {ceil($x / 0.92) * 0.92} }

# The macro of the given unit, found by its instance path and array index.
proc sram {unit array index} {
  set pattern [format {^%s\.%s[\[_]?%d[\]._]} $unit $array $index]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[regexp $pattern [string map {\\ {}} [$inst getName]]]} { return $inst }
  }
  utl::error FLW 901 "no macro $unit.$array\[$index\]"
}

proc place_sram {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "%-32s %9.2f %9.2f %s" [$inst getName] $x $y $orientation]
}
