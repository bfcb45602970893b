# After global routing

# Second repair
# The antenna diodes and the incremental routes after the first repair took
# setup from +0.051 to -0.091 ns and hold from +0.080 to -0.098 ns in run 9's
# first global route, so timing is repaired once more before the gate. A
# fresh build of run 18's flow still read setup at -0.038 ns after that pass
# (run 19), so the pass repeats, up to three times, while a miss remains.
estimate_parasitics -global_routing
for {set pass 1} {$pass <= 3} {incr pass} {
  if {$pass > 1 && [sta::worst_slack -max] >= 0 && [sta::worst_slack -min] >= 0} break
  global_route -start_incremental
  repair_timing_helper
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  puts [format "grt repair pass %d: setup %.3f ns, hold %.3f ns" $pass [sta::worst_slack -max] [sta::worst_slack -min]]
}

source [file join [file dirname [info script]] grt_gate.tcl]
