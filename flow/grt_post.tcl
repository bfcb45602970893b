# After global routing

# Second repair
# The antenna diodes and the incremental routes after the first repair took
# setup from +0.051 to -0.091 ns and hold from +0.080 to -0.098 ns in run 9's
# first global route, so timing is repaired once more before the gate. A
# fresh build of run 18's flow still read setup at -0.038 ns after that pass
# (run 19), so the pass repeats, up to three times, while a miss remains.
# Each pass ends with repair_design, since the hold buffers that
# repair_timing puts in can drive long nets: a trial of the tree step
# balanced on a global route left two SRAM A_DIN pins at 0.68 and 0.60 ns
# against 0.60 after the pass, which failed the gate. A slew, capacitance or
# fanout miss also counts as a miss for repeating the pass.
source [file join [file dirname [info script]] electrical_misses.tcl]
set pass_report $::env(REPORTS_DIR)/grt_pass_electrical.rpt
estimate_parasitics -global_routing
for {set pass 1} {$pass <= 3} {incr pass} {
  if {$pass > 1 && [sta::worst_slack -max] >= 0 && [sta::worst_slack -min] >= 0
      && [electrical_miss_total [electrical_misses $pass_report]] == 0} break
  global_route -start_incremental
  repair_timing_helper
  repair_design_helper
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  set misses [electrical_misses $pass_report]
  puts [format "grt repair pass %d: setup %.3f ns, hold %.3f ns, %d electrical misses" \
    $pass [sta::worst_slack -max] [sta::worst_slack -min] [electrical_miss_total $misses]]
}

source [file join [file dirname [info script]] grt_gate.tcl]
