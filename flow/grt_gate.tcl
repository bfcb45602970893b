# Global-route gate
# Detailed routing starts only from a global route whose estimated timing is
# met at both corners, with no slew, capacitance or fanout miss (counted by
# flow/electrical_misses.tcl, without the output pads' own pins). The figures
# go to a report that the flow's make rule reads.
set misses [electrical_misses $::env(REPORTS_DIR)/grt_electrical.rpt]

set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set passed [expr {$setup >= 0.0 && $hold >= 0.0 && [dict get $misses slew] == 0
  && [dict get $misses capacitance] == 0 && [dict get $misses fanout] == 0}]

set gate_report $::env(REPORTS_DIR)/grt_gate.rpt
set out [open $gate_report w]
puts $out [format "setup worst slack %.3f ns" $setup]
puts $out [format "hold worst slack %.3f ns" $hold]
dict for {kind count} $misses {
  puts $out "$kind misses $count"
}
puts $out "grt gate: [expr {$passed ? {PASS} : {FAIL}}]"
close $out
puts [exec cat $gate_report]

report_checks -path_delay max -group_path_count 10 -format end > $::env(REPORTS_DIR)/grt_setup.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 3 >> $::env(REPORTS_DIR)/grt_setup.rpt
report_checks -path_delay min -group_path_count 10 -format end > $::env(REPORTS_DIR)/grt_hold.rpt
