# Electrical misses at global route
# Counts the slew, capacitance and fanout violators that report_check_types
# lists, writing the report to the given file. The output pads' own pins are
# left out, since the board's 10 pF lies above their Liberty limits and
# inside their tables, as the sign-off configuration records. A violator line
# outside a known section is an error, not a pass.
proc electrical_misses {report} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report
  set misses {slew 0 capacitance 0 fanout 0}
  set kind ""
  set in [open $report]
  while {[gets $in line] >= 0} {
    if {[regexp {^max (slew|capacitance|fanout)} $line -> found]} {
      set kind $found
    } elseif {[string match *VIOLATED* $line]} {
      if {$kind eq ""} {
        close $in
        error "electrical_misses: violator outside a section in $report: $line"
      }
      set pin [lindex $line 0]
      if {![regexp {^u_pad_[^/]*/pad$} $pin]} {
        dict incr misses $kind
      }
    }
  }
  close $in
  return $misses
}

proc electrical_miss_total {misses} {
  expr {[dict get $misses slew] + [dict get $misses capacitance] + [dict get $misses fanout]}
}
