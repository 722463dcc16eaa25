# Sign-off's antenna check on a routed DEF, with the open timer's reading of
# the rules, which differs from the layout tool's at some SRAM pins. Writes
# the report and prints each violated pin as "VIOLATED instance pin".
foreach lef $::env(ANTENNA_LEFS) { read_lef $lef }
read_def $::env(ANTENNA_DEF)
check_antennas -report_file $::env(ANTENNA_REPORT)
set report [open $::env(ANTENNA_REPORT)]
set pin ""
while {[gets $report line] >= 0} {
  if {[regexp {^\s*Pin:\s+(\S+)} $line -> name]} { set pin $name }
  if {[string match *VIOLATED* $line] && $pin ne ""} {
    puts "VIOLATED $pin"
    set pin ""
  }
}
close $report
