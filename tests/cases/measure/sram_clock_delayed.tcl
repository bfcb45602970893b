# Bad input for scripts/measure/clock_insertion.tcl: two delay cells are put
# in front of one SRAM's A_CLK, so that pin arrives late and core_clk skew
# exceeds 0.6 ns. The check must fail and name that pin as the latest.
#
#   MEASURE_DB=build/flow/placed.odb MEASURE_SPEF=none MEASURE_CORNER=slow MEASURE_OUT=build/measure/case \
#     MEASURE_EDIT=tests/cases/measure/sram_clock_delayed.tcl openroad -no_init -exit scripts/measure/clock_insertion.tcl

set block [ord::get_db_block]
set srams {}
foreach instance [$block getInsts] {
  if {[[$instance getMaster] isBlock]} {
    lappend srams [$instance getName]
  }
}
set sram [$block findInst [lindex [lsort $srams] 0]]
set clock_pin [$sram findITerm A_CLK]
set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
puts "delaying [$sram getName]/A_CLK"

set net [$clock_pin getNet]
$clock_pin disconnect
foreach step {1 2} {
  set cell [odb::dbInst_create $block $delay_master case_clock_delay_$step]
  $cell setLocation {*}[$sram getLocation]
  $cell setPlacementStatus PLACED
  set next [odb::dbNet_create $block case_clock_delay_net_$step]
  [$cell findITerm A] connect $net
  [$cell findITerm X] connect $next
  set net $next
}
$clock_pin connect $net
