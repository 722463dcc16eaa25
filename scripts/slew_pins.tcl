# Pins over the design's slew limit on a routed DEF, read as sign-off reads
# them: the open extractor at ss, and an SRAM pin held to the constraints'
# limit in place of its own much smaller Liberty figure. Prints each such pin
# as "VIOLATED pin slew".
foreach lef $::env(SLEW_LEFS) { read_lef $lef }
foreach liberty $::env(SLEW_LIBERTY) { read_liberty $liberty }
read_def $::env(SLEW_DEF)
read_sdc $::env(SLEW_SDC)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(SLEW_RC_RULES)
write_spef $::env(SLEW_REPORT).spef
read_spef $::env(SLEW_REPORT).spef
set limit $::env(SLEW_LIMIT)

set report $::env(SLEW_REPORT)
sta::redirect_string_begin
report_check_types -max_slew -violators -digits 4
set text [sta::redirect_string_end]
set stream [open $report w]
puts $stream $text
close $stream
set count 0
foreach line [split $text \n] {
  if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin pin_limit slew]} {
    if {$slew > $limit} {
      puts "VIOLATED $pin $slew"
      incr count
    }
  }
}
puts "SLEW_PINS $count over $limit ns"
