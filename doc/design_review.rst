Design review
=============

The plan was reviewed against the requirements before design work began.
Concrete cases were worked through it and its budgets recomputed, and only
faults that a failing case shows are kept here. Each one was then fixed or
decided in the plan, and the specification states the result. Runs marked
planned do not exist yet.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR-1
     - Data read R (tag 4, data 0xFFFFFFFF) and status read P (tag 5) are
       outstanding during a poll for bit 0. R's beat 0 arrives first, matches,
       and the branch is taken while the DUT is still busy. If P answers busy
       with nothing else outstanding, the poll waits forever.
     - high
     - The poll keeps P's tag and matches only beat 0 of that tag, not
       quarantined. It branches on match and on mismatch, takes its timeout
       branch when P times out, and poll reads are never compared.
     - test=poll (other reads meeting the mask, busy, busy, ready, rx_clk0
       stopped during a poll; the branch bounded at the pins)
   * - DR-2
     - Port 0 has 32 reads out at 2 us DUT latency. A port reset clears the
       tag table and is released 250 ns later, tags 0 to 2 are issued again,
       and the old reply for tag 0 at 600 ns is compared as the new read's
       data.
     - high
     - The port reset also resets both lanes and both sides of their FIFOs,
       and on release every tag is quarantined for QUARANTINE cycles.
     - test=port_reset, each port reset with 28 tags out and a DUT latency
       longer than the reset
   * - DR-3
     - Lane 0 is reset with words 10 to 25 of a 33-word write burst in its
       FIFO. Depending on which pointer resets, the DUT takes write data as a
       command or gets 26 stale words. A core-side reset alone leaves the
       lane empty in mid-burst.
     - high
     - A lane reset resets both FIFO pointers together. The sequencer drops
       the rest of the command and resumes at the next one, and the lane
       starts again only on a frame-start word.
     - test=lane_reset and test=port_reset, the reset at word 11 of a
       33-word write, first strobed word after release is a frame start
   * - DR-4
     - Port 0 runs half A0 behind a slow DUT and the host commits B0. The
       host's next command for port 0 has no half to go to. Writing A0 or B0
       corrupts a batch, and holding host_in_ready blocks port 1 and the
       fail log reads.
     - high
     - Each half is free, filling, committed or running, readable in
       HALF_STATUS. A command or commit with no free or filling half gets an
       error response and is counted, and the link is never held.
     - test=registers (a commit ahead of a slow port while the host streams
       the next batch)
   * - DR-5
     - R1, R2 and R3 have expected words at 0 to 7, 8 to 15 and 16 to 23.
       R1's reply is lost and it times out. A checker pointer that moves only
       on compared beats then compares R2 with R1's words, and so on to the
       end of the test.
     - high
     - The tag table keeps each read's expected base and beat count, the
       checker addresses base plus beat, and every retire, timeout included,
       releases the read's words.
     - test=tags, 40 reads with one reply dropped
   * - DR-6
     - The sequencer writes w0 to w2, takes a two-bubble branch and writes
       w3 at 44.7 ns. The lane pops w0 to w2 at 20, 30 and 40 ns and sees w3
       only at 60 ns, so it underruns at 50 ns. The rate surplus refills only
       0.2 words per vclk cycle.
     - high
     - The lane starts a burst only with four words visible or the burst's
       last word in.
     - test=bursts (seeds 2 and 7), writes started after idle at six
       core_clk phases with no underrun; tx_word_pct 100 in test=workload
   * - DR-7
     - The die was the core plus 60 um of ring and 180 um of IO cell a side.
       The IHP platform places the IO cells 140 um in from the die edge (70 um
       bond pad, 70 um seal-ring offset), which leaves 21 slots a side
       against 22 needed. The cell area was also low.
     - high
     - Core about 1,905 um and die about 2,665 um square with 25 slots a side,
       fixed again from the first synthesis.
     - pad placement in the floorplan step and the floorplan check in CI
       (planned)
   * - DR-8
     - With 0.30 ns (3%) of setup uncertainty on the forwarded clocks, the
       transmit window cannot close at slow corner. The clock path would have
       to be at least 4.54 ns and at most 4.47 ns.
     - high (decision)
     - No change to the limit. The check compares data with the forwarded
       clock of the same vclk edge, so jitter and duty cycle are common and
       no period is in it. The forwarded clocks carry 50 ps each way, which
       leaves a trim range of about 195 ps.
     - sign-off slack on the tx0 and tx1 ports at both corners, lane skew
       tables (planned)
   * - DR-9
     - vclk stops for 10 us with the transmit FIFO full and holding the
       request for tag 7. With the timer started at issue, tag 7 times out at
       2 us though nothing was sent and is free at 4 us. When vclk resumes,
       the old request goes out and its reply is filed under the tag's next
       read.
     - medium
     - A tag's timer starts when its request word leaves the lane, from a
       Gray-coded sent-request count returned from vclk.
     - test=clocks, vclk stopped for 1.5 times TIMEOUT plus QUARANTINE
   * - DR-10
     - TopMetal1 runs vertical, as do the SRAMs' Metal4 supply columns
       (2.81 um wide at 11.24 um pitch), so TopMetal1 straps cross none of
       them and most columns stay unconnected.
     - medium
     - Each macro gets a grid of horizontal Metal5 straps across its columns,
       tied up to the main grid, and signals go round the macros.
     - CI's unconnected-supply check, sign-off grid, macros and ir
   * - DR-11
     - The underrun count lives in vclk and the dropped-beat count in rx_clk,
       and core_clk reads them. A binary count stepping from 0x7F to 0x80 in
       the sampling flop's setup window reads as 0xFF or 0x00.
     - medium
     - Gray-coded counts in their own domains, sampled through two-flop
       synchronizers and listed as crossings.
     - test=clocks (counts read while counting), sign-off crossings
       (planned)
   * - DR-12
     - The size check allows 1.5 times the cells setting, so cells = 66,000
       would have allowed 99,000 cells, three times the estimate.
     - medium
     - cells = 44,000, a ceiling of 66,000, against an estimate of about
       33,400.
     - sign-off size at the first synthesis
   * - DR-13
     - With 1.5 ns of delay on the start input, hold at the 3.5 ns insertion
       ceiling was about 0.07 ns, because the input pad's rising delay is
       only 0.13 ns.
     - low
     - About 2.5 ns of delay, sized from the timing report.
     - sign-off slack on the start port at both corners
   * - DR-14
     - With one read outstanding, a new issue into the slot after the head
       in the cycle of a retire leaves the next-head register stale.
     - low
     - A bypass for that case.
     - retire pipeline model (CE-2), test=bursts (a sweep of reply latencies
       across the retire cycle)

The review also recomputed, and found held, the receive capture setup and
hold, the SRAM read paths, the one-cycle retire loop, the poll at about 5 of
its 8 cycles, the host and receive FIFO depths, IR drop with a TopMetal grid,
and host input hold as long as hclk insertion stays under 2.2 ns at slow
corner.

Further cases
-------------

Five more cases were found while the plan was turned into the specification.
Each one failed on the plan as reviewed, and each is now settled in the
specification and the interface document.

.. list-table:: Further cases
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-15
     - A transmit lane reset discards the read requests already queued in
       its FIFO. Their timers never start, so the oldest of them never
       retires and retirement hangs.
     - high
     - The sent count returns to zero on both sides, and the timer of every
       outstanding unsent read starts at once, so each retires in order as a
       timeout.
     - tag protocol model (transmit lane reset), test=clocks (a lane reset
       while reads wait behind a stopped vclk)
   * - DR-16
     - The port reset did not say what becomes of the port's command halves,
       so a half could be left running or committed across the reset.
     - medium
     - The port reset frees both halves and restarts the port at bank A.
       Command and commit packets for a port in reset get an error.
     - test=port_reset (half A running and half B committed at the reset)
   * - DR-17
     - The start strobe had no defined effect.
     - medium
     - A strobe starts an idle port's committed half. Later committed halves
       follow without another strobe, and a strobe with nothing committed or
       during a run is ignored.
     - test=registers (start-strobe rules, a change of half with no pause)
   * - DR-18
     - With two bubbles for the branch between commands, six-word requests
       with a jump after each take 8 core cycles (66.7 ns) against 60 ns of
       lane time, so one word per vclk cannot be sustained.
     - medium
     - The next command's header and first instruction are prefetched, so
       the change between commands costs nothing. Branches inside a burst
       still cost up to two cycles and are left to the programs. A program
       that branches inside a burst after every second word can still
       underrun, and the burst-start rule does not cover it.
     - test=bursts, six-word read requests back to back with no idle vclk
       cycle
   * - DR-19
     - After a rejected command the rest of the batch was accepted and ran
       without it (a rejected write ahead of a read of the same address),
       and a half could overflow.
     - high
     - A command that does not fit its half is rejected. After any rejected
       command or commit, the port discards its filling half and rejects its
       packets up to and including the next commit.
     - test=registers (the discarded batch, the 256-word boundary and 0x03)
