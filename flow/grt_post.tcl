# After global routing

# Second repair
# The antenna diodes and the incremental routes after the first repair took
# setup from +0.051 to -0.091 ns and hold from +0.080 to -0.098 ns in run 9's
# first global route, so timing is repaired once more before the gate.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing_helper
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

source [file join [file dirname [info script]] grt_gate.tcl]
