# Baddeck-PG sign-off limits, from the specification's targets.
# Timing is judged at slow_1p08V_125C with 5% OCV, and hold also at fast_1p32V_m40C.

kind = "block"
kit = "ihp-sg13g2"

# The specification estimates about 33,000 cells. The size check allows 1.5 times
# this setting, a ceiling of 66,000, since synthesis settings alone move the count by half.
cells = 44000

[limits]
ir_drop_pct = 3

# Signal routing stays on Metal1 to Metal5. routing.top_layer is not set, because
# the check counts ports, and this chip's signal ports are its bond pads on
# TopMetal2. The project's own check measures signal wires above Metal5.

[decks]
density = true

# Functional mode: all clocks mutually asynchronous.
# Setup uncertainty is 3% of each period, hold uncertainty 50 ps.
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["vclk", "rx_clk0", "rx_clk1"]
modes = ["func"]
period_ns = 10
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 20
uncertainty_ns = [0.05, 0.60]

# Forwarded transmit clocks are generated from vclk on their output ports.
# Their data is checked against the same vclk edge (a skew window, not a period),
# so the clock's jitter is common to both and only 50 ps is held each way.
[[timing.clock]]
name = ["tx0_clk", "tx1_clk"]
modes = ["func"]
period_ns = 10
uncertainty_ns = [0.05, 0.05]

# Scan shift: every domain at 25 MHz from its own pad.
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40
uncertainty_ns = [0.05, 1.2]

# Host link, timed at the pins against hclk.
[[timing.port]]
name = "host_*"
modes = ["func"]
input_ns = [2.0, 9.0]
output_ns = [0.0, 8.0]
against = "pin"

# Transmit lanes: data and strobe change within 0.7 ns of the forwarded clock's falling edge.
[[timing.port]]
name = ["tx0_data*", "tx0_strobe", "tx1_data*", "tx1_strobe"]
modes = ["func"]
output_ns = [0.7, -0.7]
against = "pin"

# Receive lanes: valid from 2.5 ns before to 2.5 ns after the forwarded rising edge.
[[timing.port]]
name = ["rx0_data*", "rx0_strobe", "rx1_data*", "rx1_strobe"]
modes = ["func"]
input_ns = [2.5, 7.5]
against = "pin"

# Start strobe shared by the four chips on a card.
[[timing.port]]
name = "start"
modes = ["func"]
input_ns = [2.0, 4.0]
against = "pin"

# Every output pin drives the board's 10 pF.
[[timing.port]]
name = "*"
load_ff = 10000

# Sustained throughput, from the testbench's workload run.
[[goal]]
figure = "bench_tx_word_pct"
min = 100

[[goal]]
figure = "bench_rx_beat_pct"
min = 100

# Outline fixed at RTL freeze: a 2,056.8 um square core at 53% utilization,
# with the core ring, IO cells, bond pads and seal ring around it, gives a
# 2,818 um square die.
[[goal]]
figure = "die_area_um2"
max = 7942000
