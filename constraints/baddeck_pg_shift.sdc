# Baddeck-PG scan shift mode

# Clocks, every domain from its own pad at 25 MHz
create_clock -name core_clk -period 40 [get_ports core_clk]
create_clock -name vclk -period 40 [get_ports vclk]
create_clock -name rx_clk0 -period 40 [get_ports rx_clk0]
create_clock -name rx_clk1 -period 40 [get_ports rx_clk1]
create_clock -name hclk -period 40 [get_ports hclk]

# The forwarded clocks keep running in shift, as vclk inverted in each lane.
create_generated_clock -name tx0_clk -source [get_ports vclk] -divide_by 1 -invert [get_ports tx0_clk]
create_generated_clock -name tx1_clk -source [get_ports vclk] -divide_by 1 -invert [get_ports tx1_clk]

set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Board, as in functional mode
set_load 10 [all_outputs]
set_input_transition -min 1.2 [all_inputs]
set_input_transition -max 2.5 [all_inputs]

# Test pins
# Shift holds scan_en and test_mode high. test_mode enables every clock gate
# and hands each reset to rst_n.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The tester holds rst_n high through shift, so no register resets mid-chain.
set_case_analysis 1 [get_ports rst_n]

# Data pins
# Scan input k is host_in_data[k] and scan output k is host_out_data[k], for
# chains 0 to 3 on core_clk, 4 on vclk, 5 on rx_clk0, 6 on rx_clk1 and 7 on
# hclk. The specification sets no pin budget in shift. The tester drives
# inputs and samples outputs half a period away from its clock edges, so each
# data pin is bounded by set_max_delay and set_min_delay to 20 ns either way,
# an input to the registers it reaches and an output from the registers that
# drive it.
set data_inputs [get_ports {host_in_data[*] host_in_valid host_out_ready rx0_data[*] rx0_strobe rx1_data[*] rx1_strobe start}]
set data_outputs [get_ports {host_out_data[*] host_out_valid host_in_ready tx0_data[*] tx0_strobe tx1_data[*] tx1_strobe}]
set_max_delay 20 -from $data_inputs
set_min_delay -20 -from $data_inputs
set_max_delay 20 -to $data_outputs
set_min_delay -20 -to $data_outputs

# Clock domain crossings
# No chain crosses a domain, but the functional crossings still reach data
# pins that shift does not use. They are bounded by one shift period, and
# hold is not checked because the tester gives the clocks no fixed phase.
set_max_delay 40 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
set_max_delay 40 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
set_max_delay 40 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks vclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks vclk]
set_max_delay 40 -ignore_clock_latency -from [get_clocks vclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks vclk] -to [get_clocks core_clk]
set_max_delay 40 -ignore_clock_latency -from [get_clocks rx_clk0] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks rx_clk0] -to [get_clocks core_clk]
set_max_delay 40 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk0]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk0]
set_max_delay 40 -ignore_clock_latency -from [get_clocks rx_clk1] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks rx_clk1] -to [get_clocks core_clk]
set_max_delay 40 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk1]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk1]
