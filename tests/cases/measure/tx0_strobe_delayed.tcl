# Bad input for scripts/measure/lane_tables.tcl: two delay cells are put
# between the tx0_strobe launch register and its pad, so the strobe leaves
# well after the forwarded clock's falling edge. The check must fail on
# tx0_strobe and on lane tx0.
#
#   MEASURE_DB=build/flow/placed.odb MEASURE_SPEF=none MEASURE_CORNER=slow MEASURE_OUT=build/measure/case \
#     MEASURE_EDIT=tests/cases/measure/tx0_strobe_delayed.tcl openroad -no_init -exit scripts/measure/lane_tables.tcl

set block [ord::get_db_block]
set pad [$block findInst u_pad_tx0_strobe]
set pad_pin [$pad findITerm c2p]
set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]

set net [$pad_pin getNet]
foreach iterm [$net getITerms] {
  if {[$iterm isOutputSignal]} {
    set launch [$iterm getInst]
  }
}
puts "delaying [$launch getName] to [$pad getName]"
$pad_pin disconnect
foreach step {1 2} {
  set cell [odb::dbInst_create $block $delay_master case_strobe_delay_$step]
  $cell setLocation {*}[$launch getLocation]
  $cell setPlacementStatus PLACED
  set next [odb::dbNet_create $block case_strobe_delay_net_$step]
  [$cell findITerm A] connect $net
  [$cell findITerm X] connect $next
  set net $next
}
$pad_pin connect $net
