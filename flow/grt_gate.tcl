# Global-route gate
# Detailed routing starts only from a global route whose estimated timing is
# met at both corners, with no slew, capacitance or fanout miss. The figures
# go to a report that the flow's make rule reads.
set gate_report $::env(REPORTS_DIR)/grt_gate.rpt
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set slews [sta::max_slew_violation_count]
set caps [sta::max_capacitance_violation_count]
set fanouts [sta::max_fanout_violation_count]
set passed [expr {$setup >= 0.0 && $hold >= 0.0 && $slews == 0 && $caps == 0 && $fanouts == 0}]

set out [open $gate_report w]
puts $out [format "setup worst slack %.3f ns" $setup]
puts $out [format "hold worst slack %.3f ns" $hold]
puts $out "slew misses $slews"
puts $out "capacitance misses $caps"
puts $out "fanout misses $fanouts"
puts $out "grt gate: [expr {$passed ? {PASS} : {FAIL}}]"
close $out
puts [exec cat $gate_report]

report_checks -path_delay max -group_path_count 10 -format end > $::env(REPORTS_DIR)/grt_setup.rpt
report_checks -path_delay min -group_path_count 10 -format end > $::env(REPORTS_DIR)/grt_hold.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 3 >> $::env(REPORTS_DIR)/grt_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/grt_electrical.rpt
