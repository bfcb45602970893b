# Timing and antenna ECO on the routed database
# Reads the routed design with parasitics extracted from its wires, repairs
# what setup and hold misses remain with the slow and fast corners loaded,
# protects any net that the router's last antenna round left over, and
# reroutes only the nets that the repair touched. The transmit windows stay
# out of repair, as after the tree (flow/cts_post.tcl).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]

# Parasitics from flow/extract.tcl
read_spef $::env(RESULTS_DIR)/5_3_eco_before.spef
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
set antennas_before [check_antennas]
puts [format "eco: before, setup %.3f ns, hold %.3f ns, %d antenna nets" $setup_before $hold_before $antennas_before]

set repair_timing [expr {$setup_before < 0.0 || $hold_before < 0.0}]
if {!$repair_timing && $antennas_before == 0} {
  puts "eco: nothing to repair"
  orfs_write_db $::env(RESULTS_DIR)/5_3_eco.odb
  orfs_write_sdc $::env(RESULTS_DIR)/5_3_eco.sdc
  return
}

# Repair
# Filler cells come out so that buffers can be placed, and go back after.
# Repair judges unchanged nets by the extracted SPEF and new or changed ones
# by placement estimates. With global-route estimates it stopped on nets
# whose global routes no longer reached all their pins (RSZ-0074).
set block [ord::get_db_block]
remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
source $::env(FASTROUTE_TCL)
global_route -start_incremental
if {$repair_timing} {
  estimate_parasitics -placement
  read_spef $::env(RESULTS_DIR)/5_3_eco_before.spef
  repair_design -verbose
  repair_timing -setup_margin 0.02 -hold_margin 0.03 -verbose
}

# Only new and resized cells move. Cells that detailed_placement shifted
# aside in earlier attempts kept wires that no longer reached their pins, and
# the router stopped on them (DRT-1231).
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  if {[lindex [dict get $before $name] 2] ne [[$inst getMaster] getName]} continue
  dict set held $name [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
foreach {name status} $held {
  [$block findInst $name] setPlacementStatus $status
}
global_route -end_incremental

# The router's last antenna round can leave a net over its ratio.
if {$antennas_before} {
  repair_antennas
}

# Every net of a new, moved, flipped or resized cell loses its wires, so that the
# router routes it again. So does every net on an SRAM or pad pin, since
# the router cannot read back its own wires to those off-grid pins
# (DRT-1010, non-orthogonal wire) and stops.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  set now [list [$inst getLocation] [$inst getOrient] [$master getName]]
  if {![$master isBlock] && ![$master isPad]
      && [dict exists $before $name] && [dict get $before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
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
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_3_eco_placed.odb

# Routing of the touched nets, then antenna rounds as in the main route
# With the router's default number of access points a pin, the reroute
# stopped on pins of cells that the ECO had not touched (DRT-1231 at
# u_core/u_sequencer1/_2910_/A1, and at u_core/u_reorder_buffer1/_10830_/Y
# once the first one's neighbours were stripped), since the wires around
# them blocked every access point it had. With eight it routed run 8's ECO to
# no violation.
set route_args [list -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1 -min_access_points 8]
detailed_route {*}$route_args
for {set round 0} {$round < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {incr round} {
  set antennas [check_antennas]
  puts "eco: antenna round $round, $antennas nets"
  if {$antennas == 0} break
  repair_antennas
  detailed_route {*}$route_args
}
filler_placement $::env(FILL_CELLS)
global_connect

# The database is written before extraction, which drops the router's patches.
orfs_write_db $::env(RESULTS_DIR)/5_3_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_3_eco.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_3_eco_after.spef
read_spef $::env(RESULTS_DIR)/5_3_eco_after.spef
puts [format "eco: after, setup %.3f ns, hold %.3f ns, %d antenna nets" [sta::worst_slack -max] [sta::worst_slack -min] \
  [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log]]
