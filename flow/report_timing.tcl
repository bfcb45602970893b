# Slow-corner timing of a placed database, with parasitics estimated from placement

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TIMING_DB)
read_sdc $::env(TIMING_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

set report $::env(TIMING_REPORT)
set corner slow

# Summary
set out [open $report w]
puts $out "corner $corner, parasitics estimated from placement, ideal clocks"
close $out
report_worst_slack -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_tns -digits 3 >> $report

# Worst path into each clock, then the worst endpoints
foreach clock {core_clk vclk rx_clk0 rx_clk1 hclk tx0_clk tx1_clk} {
  report_checks -path_delay max -to [get_clocks $clock] -corner $corner -fields {fanout cap slew} -digits 3 >> $report
}
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -corner $corner -format end >> $report

