# SCAN ENABLE TREE
# scan_en reaches every flop and clock gate, so repair must have built a tree
# of buffers and inverters for it. No net of that tree may drive more loads
# than the limit below.
set block [ord::get_db_block]
set fanout_limit 64
set largest 0
set stages 0
set pending [list [[$block findBTerm scan_en] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr loads
    set inst [$iterm getInst]
    if {![regexp {__(clk)?(dly)?(buf|inv|gate|metal)} [[$inst getMaster] getName]]} continue
    incr stages
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal]} { lappend pending [$output getNet] }
    }
  }
  set largest [expr {max($largest, $loads)}]
}
utl::info FLW 911 "scan_en tree: $stages buffers and inverters, largest fanout $largest"
if {$largest > $fanout_limit} { utl::error FLW 912 "a net of the scan_en tree drives $largest loads" }

# PORT BUFFERS
# Timing repair may rebuild the logic behind an input and take its first gate
# onto the port's own net, around the port buffer, which sign-off's electrical
# check refuses (ddr_rvalid, once the layout was timed against revision B's
# budgets). The net between each input port and its buffers is held.
set held 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set buffered 1
  foreach iterm [$net getITerms] {
    if {![regexp {__(buf|bufbuf|clkbuf)_[0-9]+$} [[[$iterm getInst] getMaster] getName]]} { set buffered 0 }
  }
  if {$buffered && [llength [$net getITerms]]} {
    set_dont_touch [get_nets [$net getName]]
    incr held
  }
}
utl::info FLW 973 "$held input port nets held"
