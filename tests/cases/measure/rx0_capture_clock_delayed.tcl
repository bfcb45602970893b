# Bad input for scripts/measure/clock_insertion.tcl: two delay cells are put
# in front of the clock pin of the rx0_data[3] capture register, so rx_clk0
# capture skew exceeds 0.5 ns. The check must fail on rx_clk0.
#
#   MEASURE_DB=build/flow/placed.odb MEASURE_SPEF=none MEASURE_CORNER=slow MEASURE_OUT=build/measure/case \
#     MEASURE_EDIT=tests/cases/measure/rx0_capture_clock_delayed.tcl openroad -no_init -exit scripts/measure/clock_insertion.tcl

set block [ord::get_db_block]
set register ""
foreach instance [$block getInsts] {
  # The database keeps the brackets of a bus bit escaped.
  if {[regexp {^u_core/u_rx_lane0/pin_data\\?\[3\\?\]} [$instance getName]]} {
    set register $instance
  }
}
if {$register eq ""} {
  error "no capture register for rx0_data\[3\]"
}
set clock_pin [$register findITerm CLK]
set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
puts "delaying [$register getName]/CLK"

set net [$clock_pin getNet]
$clock_pin disconnect
foreach step {1 2} {
  set cell [odb::dbInst_create $block $delay_master case_capture_delay_$step]
  $cell setLocation {*}[$register getLocation]
  $cell setPlacementStatus PLACED
  set next [odb::dbNet_create $block case_capture_delay_net_$step]
  [$cell findITerm A] connect $net
  [$cell findITerm X] connect $next
  set net $next
}
$clock_pin connect $net
