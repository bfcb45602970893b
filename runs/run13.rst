Run 13: run 12's routed database through the ECO of f5578e0
=============================================================

Run 13 is run 12's routed database (RTL ea99705, flow of 558e492 up to
detailed routing) taken through the ECO stage of f5578e0 by ``make gds``:
only the ECO, finishing and the GDS ran again. The ECO adds two steps to
run 12's (flow/eco_clock.tcl, flow/eco.tcl):

- far leaves: every core_clk net still over 190 ps of slew at slow after the
  split, whose driver stands more than 100 um from the centre of its loads,
  gets a buf_8 at that centre;
- slew drivers: every net that the slew report still names after
  repair_design (the pads' board pins aside) gets a buf_4 at its driver.

Sign-off ran in both modes at the three corners on every check but drc,
coverage and mutants (``signoff run -D stage=r13 --record -j 8``,
build/signoff/r13), and ``make measure`` ran on its SPEF.

ECO
---

::

   eco: before, setup -0.095 ns, hold -0.031 ns, 0 antenna nets
   clock slew before balancing, 36 nets over 190.0 ps at slow, 52 buffers added
   eco: clock slew, 18 nets still over 190.0 ps at slow, 18 far leaf buffers added
   eco: core_clk round 0, 2.418 to 3.212 ns at slow, window 2.540 to 3.060 ns
   eco: core_clk round 5, 2.570 to 3.081 ns at slow, window 2.566 to 3.086 ns
   eco: core_clk window, 31 delay cells, 18 subtrees hung higher
   eco: 10274 clock pins behind changed nets get 0.08 ns more hold margin
   eco: 4 nets still over their slew limit after repair get a buffer at the driver
   eco: repaired, setup 0.021 ns, hold 0.030 ns (changed nets estimated)
   eco: 4891 nets to route again, 25 of them with changed pins only
   eco: antenna round 0, 1 nets
   eco: antenna round 1, 0 nets

Repair added 5 buffers for 12 slew and 1 fanout misses, one buffer and one
sized cell for 3 setup endpoints, and 69 hold buffers for 919 hold
endpoints. The reroute reached no violation after 6 iterations, and one
antenna round (1 net) after 5 more. The first build of this stage stopped
before any edit was kept: the far-leaf step looked up the new net by the
name it had given it, but insert_buffer puts the buffer and its net in the
loads' module path (eco: no net eco_clock_split_53_net); f5578e0 takes the
nets from the pins instead.

Results
-------

.. list-table:: Run 12 and run 13, sign-off, slow corner unless named
   :header-rows: 1

   * - figure
     - run 12
     - run 13
   * - setup, internal paths
     - met
     - met
   * - hold at slow, typical, fast, both modes
     - met
     - met
   * - transmit outputs (setup)
     - -0.066 ns on 10 of 28; typical -0.004 on 5
     - the same
   * - slew, signal pins
     - 3 pins on u_core/fetch_data[32] (2.674 ns against 2.507)
     - 2 SRAM inputs: u_checker1 expected-data A_DIN[8] 0.6245 ns and
       u_checker0 A_DIN[52] 0.5955 ns against 0.5952
   * - clock slew at typical
     - 251 ps on 56 pins
     - met on all 11,368
   * - core_clk insertion (own script)
     - 2.534 to 3.176 ns, mean 2.786, skew 0.642
     - 2.575 to 3.288 ns, mean 2.842, skew 0.713
   * - core_clk skew at fast
     - 0.385 ns
     - 0.408 ns
   * - vclk, hclk skew
     - 0.365, 0.069 ns
     - 0.365, 0.069 ns
   * - receive windows
     - setup +0.089, hold +1.889 ns
     - setup +0.097, hold +1.889 ns
   * - transmit windows (own script)
     - 10 of 18 pins fail at slow
     - the same figures

Sign-off of run 13 gave 23 checks passed (lvs 27 of 27 in 21 min, ir
0.57%), slack and electrical open, and clocks failed only because its
pending row no longer had anything under it: the clock slew class is
closed, and that row is removed. Hold (worst +0.001 ns) and internal setup
stay met. Slack is open only on the transmit outputs; electrical is open on
the two SRAM inputs. The own checks fail on the core_clk skew, the
transmit windows at slow and the strict antenna deck, and pass on
everything else that make measure runs. The strict deck (28 min) found one
gate area at (1656.6, 2188.5 to 2191.1) with a cumulative ratio of 224.9
on every layer from Metal2 up, above the allowance of 220 (12 markers,
two polygons on six layers); run 12's GDS had none, and OpenROAD's
check_antennas passed the ECO's reroute. Which net it is, and whether an
ECO buffer made it, is not traced.

Causes of what is left
----------------------

- SRAM input slew. The ECO removes the wires of every net on an SRAM pin
  and routes them again, since the router cannot read back its own wires
  to those off-grid pins (DRT-1010), and it repairs those nets on placement
  estimates. Two of them came out over the SRAM's 0.5952 ns limit, by 29
  ps and by 0.3 ps. Run 12's ECO did the same without a miss.
- core_clk skew. It rose from 0.642 to 0.713 ns. The latest register,
  u_core/u_reorder_buffer1/filing_select[0] at 3.288 ns, sits behind one of
  the ECO's split buffers (eco_clock_split_49), a step that run 12 had as
  well; the far-leaf step ran before the balancing, whose rounds read the
  same spread as in run 12 (2.570 to 3.081 ns). Why the extracted figure
  rose by 0.112 ns is not traced.
- Transmit windows: as in run 12.
- Strict antenna: one gate at a ratio of 224.9 against the allowance of
  220, new in run 13's reroute; not traced.

What was not run
----------------

drc was not run on run 13's GDS. Coverage and mutants are left to CI. make
views was not run.
