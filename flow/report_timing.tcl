# Slow-corner timing of a placed database, with parasitics estimated from placement

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TIMING_DB)
read_sdc $::env(TIMING_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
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

# With the planned clock insertion
# Ideal clocks leave out the clock pads and trees, which the pin budgets of
# the start strobe and the receive lanes rely on. Here core_clk gets the 3.0
# ns insertion that the specification aims at, and every other source clock
# its input pad (2.38 ns at slow corner with 2.5 ns edges) plus 0.5 ns of
# local tree. The forwarded transmit clocks are left ideal, so their window
# is judged only on the built tree.
set_clock_latency 3.0 [get_clocks core_clk]
set_clock_latency 2.88 [get_clocks {vclk rx_clk0 rx_clk1 hclk}]
set out [open $report a]
puts $out "\n==== with the planned clock insertion (core_clk 3.0 ns, other source clocks 2.88 ns)"
close $out
report_worst_slack -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
foreach clock {core_clk vclk rx_clk0 rx_clk1 hclk} {
  report_checks -path_delay max -to [get_clocks $clock] -corner $corner -format end -group_path_count 3 -digits 3 >> $report
  report_checks -path_delay min -to [get_clocks $clock] -corner $corner -format end -group_path_count 3 -digits 3 >> $report
}
