# Bad input for scripts/measure/port_timing.tcl: four delay cells are put in
# front of the start strobe's capture register, so its setup slack goes below
# zero at the slow corner. The check must fail on the start row.
#
#   MEASURE_DB=build/flow/placed.odb MEASURE_SPEF=none MEASURE_CORNER=slow MEASURE_OUT=build/measure/case \
#     MEASURE_EDIT=tests/cases/measure/start_delayed.tcl openroad -no_init -exit scripts/measure/port_timing.tcl

set block [ord::get_db_block]
set register [$block findInst {u_core/u_clock_reset/start_pulse$_DFF_PN0_}]
if {$register eq "NULL"} {
  error "no start capture register"
}
set data_pin [$register findITerm D]
set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
puts "delaying [$register getName]/D"

set net [$data_pin getNet]
$data_pin disconnect
foreach step {1 2 3 4} {
  set cell [odb::dbInst_create $block $delay_master case_start_delay_$step]
  $cell setLocation {*}[$register getLocation]
  $cell setPlacementStatus PLACED
  set next [odb::dbNet_create $block case_start_delay_net_$step]
  [$cell findITerm A] connect $net
  [$cell findITerm X] connect $next
  set net $next
}
$data_pin connect $net
