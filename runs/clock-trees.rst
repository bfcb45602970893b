Clock trees, run 4
==================

Run 4 took the placement of the stitched scan netlist (RTL 3009924, outline
e319042) through clock tree synthesis several times, each from the same
repaired placement. Figures are slow corner, placement parasitics and no
derate, measured with scripts/measure/clock_insertion.tcl and a short
script that splits core_clk's registers into free and gated ones.

Stock tree
----------

The first tree used 8-sink leaf clusters of 60 um and trunk buffers every
100 um. The register tree came out 16 to 17 levels deep and the tree of clock
gates and SRAMs 13 levels, and every gated subtree was balanced on its own::

  [INFO CTS-0098] Clock net "pad_core_clk_regs"
  [INFO CTS-0099]  Sinks 2718
  [INFO CTS-0102]  Path depth 16 - 17
  core_clk window 2.766 to 3.689 ns, middle 3.228 ns, 0 root delay cells

So the tree alone missed the 3.5 ns ceiling and the 0.6 ns skew, with no
root delay at all. The forwarded-clock gates of the transmit lanes sat on the
tree of clock gates, about a nanosecond ahead of their launch registers
(gate at 0.60 ns, launch register at 1.73 ns in the first timing report).

Trunk spacing and level balancing
---------------------------------

.. list-table:: core_clk after clock tree synthesis alone (ns)
   :header-rows: 1

   * - settings
     - free registers
     - gated registers
     - SRAM pins
     - all
   * - 200 um trunk, 100 um clusters
     - 2.29 to 2.89
     - 2.37 to 3.29
     - 2.04 to 2.40
     - 2.04 to 3.29
   * - same with -balance_levels
     - 2.29 to 2.89
     - 2.37 to 3.29
     - 2.04 to 2.40
     - 2.04 to 3.29
   * - 100 um trunk, 60 um clusters, -balance_levels
     - 2.77 to 3.38
     - 2.77 to 3.83
     - 2.42 to 2.81
     - 2.42 to 3.83

The 200 um trunk took half a nanosecond off every register, and
-balance_levels changed nothing. The spread comes from the gated subtrees
(1 to 7 levels below their gates) and the SRAMs' own tree, which the tree
builder does not balance against each other.

Fix
---

flow/cts_post.tcl now balances core_clk after the tree builder: each round
walks the tree from the root and adds one delay cell ahead of the highest
gate, buffer or SRAM pin whose subtree is early and has room, until every pin
is within 0.45 ns of the latest. It also moves each lane's forwarded-clock
gate onto a leaf of its launch registers. On the 200 um tree::

  core_clk balancing round 0: latest 3.137 ns, 18 delay cells added
  ...
  core_clk balancing round 6: latest 3.183 ns, 0 delay cells added
  core_clk window 2.655 to 3.183 ns, middle 2.919 ns, 0 root delay cells

.. list-table:: After the tree and its post-processing (ns)
   :header-rows: 1

   * - figure
     - slow
     - fast
     - target
   * - core_clk insertion
     - 2.658 to 3.180, skew 0.522
     - skew 0.369
     - 2.5 to 3.5, skew under 0.6
   * - vclk skew
     - 0.270
     - 0.156
     - under 0.5
   * - hclk skew
     - 0.150
     - 0.123
     - under 0.5
   * - receive capture skew (lane 0, lane 1)
     - 0.040, 0.034
     - 0.024, 0.027
     - under 0.5
   * - transmit offsets, lane 0
     - -0.622 to 1.062
     - -0.282 to 0.760
     - within ±0.7
   * - transmit offsets, lane 1
     - -0.626 to 1.020
     - -0.261 to 0.746
     - within ±0.7

A first root-delay rule (stop within 0.08 ns of 3.0 ns) added one
sg13g2_buf_2, which moved the whole window by 0.24 ns to 2.896 to 3.425 ns,
close to the ceiling. The rule now stops within 0.15 ns.

Other findings
--------------

- Repair after the tree chased the transmit windows at -3.6 ns setup and
  -3.2 ns hold and put hold buffers on them. With both corners in one
  session the forwarded clock's latency mixes them (slow data against a
  fast clock edge). One corner at a time the same paths read -0.27 ns setup
  and +0.32 ns hold at slow corner. The hook now takes the transmit ports out
  of the flow's repair, and the lane script judges them.
- With the windows out, one setup miss was left: the start strobe at
  -0.80 ns, through six delay cells. The line was cut to three (RTL ea99705).
- host_in_data[k] drives the scan data pin of chain k's first register, a
  hclk pin into a core_clk register (-4.3 ns). The path is false in
  functional mode and has its exception now.
- The transmit windows still lean to the data side (launch register 0.59 ns
  against gate and inverter). Three buffers between gate and inverter are
  added from run 5 on.
