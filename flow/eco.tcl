# Timing ECO on the routed database
# Reads the routed design with parasitics extracted from its wires, repairs
# what setup and hold misses remain with the slow and fast corners loaded,
# and reroutes only the nets that the repair touched. The transmit windows
# stay out of repair, as after the tree (flow/cts_post.tcl).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]

# Extraction, as in the final report
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_3_eco_before.spef
read_spef $::env(RESULTS_DIR)/5_3_eco_before.spef
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
puts [format "eco: before, setup %.3f ns, hold %.3f ns" $setup_before $hold_before]

if {$setup_before >= 0.0 && $hold_before >= 0.0} {
  puts "eco: nothing to repair"
  orfs_write_db $::env(RESULTS_DIR)/5_3_eco.odb
  orfs_write_sdc $::env(RESULTS_DIR)/5_3_eco.sdc
  return
}

# Repair
# Filler cells come out so that buffers can be placed, and go back after.
set block [ord::get_db_block]
remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
global_route -start_incremental
repair_timing -setup_margin 0.02 -hold_margin 0.03 -verbose
detailed_placement

# Every net of a new, moved or resized cell loses its wires, so that the
# incremental routers route it again.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets to route again"
filler_placement $::env(FILL_CELLS)
global_connect
global_route -end_incremental

# Routing of the touched nets
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_3_eco_after.spef
read_spef $::env(RESULTS_DIR)/5_3_eco_after.spef
puts [format "eco: after, setup %.3f ns, hold %.3f ns" [sta::worst_slack -max] [sta::worst_slack -min]]

orfs_write_db $::env(RESULTS_DIR)/5_3_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_3_eco.sdc
