# Baddeck-PG functional mode

# Core clock
create_clock -name core_clk -period 8.333 [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Vector clock and the forwarded transmit clocks
create_clock -name vclk -period 10 [get_ports vclk]
set_clock_uncertainty -setup 0.30 [get_clocks vclk]
set_clock_uncertainty -hold 0.05 [get_clocks vclk]

# Each forwarded clock is vclk inverted and gated in its lane, so its falling
# edge comes from the vclk edge that launches the lane's data.
create_generated_clock -name tx0_clk -source [get_ports vclk] -divide_by 1 -invert [get_ports tx0_clk]
create_generated_clock -name tx1_clk -source [get_ports vclk] -divide_by 1 -invert [get_ports tx1_clk]

# The window is checked against the clock made by the same vclk edge, so the
# clock's jitter is common to data and clock. Only 50 ps is held each way.
set_clock_uncertainty 0.05 [get_clocks {tx0_clk tx1_clk}]

# Receive clocks
create_clock -name rx_clk0 -period 10 [get_ports rx_clk0]
create_clock -name rx_clk1 -period 10 [get_ports rx_clk1]
set_clock_uncertainty -setup 0.30 [get_clocks {rx_clk0 rx_clk1}]
set_clock_uncertainty -hold 0.05 [get_clocks {rx_clk0 rx_clk1}]

# Host clock
create_clock -name hclk -period 20 [get_ports hclk]
set_clock_uncertainty -setup 0.60 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Board
# Every output drives 10 pF. The card drives every input as the kit's 30 mA
# pad drives 10 pF, with edges of 1.2 ns (fast corner) to 2.5 ns (slow).
set_load 10 [all_outputs]
set_input_transition -min 1.2 [all_inputs]
set_input_transition -max 2.5 [all_inputs]

# Host link
# Port budgets count at the pins, from each clock as it arrives at its pad.
set host_inputs [get_ports {host_in_data[*] host_in_valid host_out_ready}]
set host_outputs [get_ports {host_out_data[*] host_out_valid host_in_ready}]
set_input_delay -clock hclk -max 9.0 $host_inputs
set_input_delay -clock hclk -min 2.0 $host_inputs
set_output_delay -clock hclk -max 8.0 $host_outputs
set_output_delay -clock hclk -min 0.0 $host_outputs

# Transmit lane 0
set tx0_outputs [get_ports {tx0_data[*] tx0_strobe}]
set_output_delay -clock tx0_clk -clock_fall -max -0.7 $tx0_outputs
set_output_delay -clock tx0_clk -clock_fall -min 0.7 $tx0_outputs

# The data must change within 0.7 ns of the falling edge that the same vclk
# edge makes, not the next one. Setup therefore moves back one cycle, and
# hold moves with it.
set_multicycle_path -setup 0 -from [get_clocks vclk] -to $tx0_outputs
set_multicycle_path -hold -1 -from [get_clocks vclk] -to $tx0_outputs

# Transmit lane 1
set tx1_outputs [get_ports {tx1_data[*] tx1_strobe}]
set_output_delay -clock tx1_clk -clock_fall -max -0.7 $tx1_outputs
set_output_delay -clock tx1_clk -clock_fall -min 0.7 $tx1_outputs

# Same edge as for lane 0
set_multicycle_path -setup 0 -from [get_clocks vclk] -to $tx1_outputs
set_multicycle_path -hold -1 -from [get_clocks vclk] -to $tx1_outputs

# Receive lanes, valid 2.5 ns either side of the forwarded rising edge
set rx0_inputs [get_ports {rx0_data[*] rx0_strobe}]
set_input_delay -clock rx_clk0 -max 7.5 $rx0_inputs
set_input_delay -clock rx_clk0 -min 2.5 $rx0_inputs

set rx1_inputs [get_ports {rx1_data[*] rx1_strobe}]
set_input_delay -clock rx_clk1 -max 7.5 $rx1_inputs
set_input_delay -clock rx_clk1 -min 2.5 $rx1_inputs

# Start strobe, launched by the card on core_clk
set_input_delay -clock core_clk -max 4.0 [get_ports start]
set_input_delay -clock core_clk -min 2.0 [get_ports start]

# Test pins are held low in functional mode, which disables the scan path
# and the reset and clock gate bypasses.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Scan inputs
# host_in_data[k] also drives the scan data pin of chain k's first register,
# which is read only while scan_en is high. The kit's scan flop checks that
# pin's setup in every state, so the paths from these hclk pins into the
# core_clk, vclk and receive chains appear as crossings. Functionally the
# pins reach only hclk registers, so these paths carry no data here. They are
# bounded by one hclk period like any asynchronous input, and hold is not
# checked.
set scan_in_clocks [get_clocks {core_clk vclk rx_clk0 rx_clk1}]
set_max_delay 20 -ignore_clock_latency -from [get_ports {host_in_data[*]}] -to $scan_in_clocks
set_false_path -hold -from [get_ports {host_in_data[*]}] -to $scan_in_clocks

# Reset
# rst_n is asserted asynchronously and released through a reset_sync in each
# domain, so only its delay to those flops is bounded and hold is not checked.
set_max_delay 8.333 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Clock domain crossings
# The five source clocks are mutually asynchronous. Every path between two of
# them goes through a Gray-coded FIFO pointer or count, a two-flop
# synchronizer, a reset synchronizer or a quasi-static configuration field.
# Each is bounded by the shorter period of its pair, and hold is not checked
# because the two clocks have no phase.

# Host FIFOs and the hclk reset
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]

# Transmit FIFOs, lane resets and the sent-request and underrun counts
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks vclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks vclk]
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks vclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks vclk] -to [get_clocks core_clk]

# Receive FIFOs, lane resets and the dropped-beat counts, lane 0
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks rx_clk0] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks rx_clk0] -to [get_clocks core_clk]
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk0]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk0]

# Same for lane 1
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks rx_clk1] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks rx_clk1] -to [get_clocks core_clk]
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk1]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk1]
