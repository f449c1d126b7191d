==========================
Akialoa-CTR release 1.1
==========================

Release 1.1 takes power out of both outlines of ``akialoa_ctr`` with the outlines, pins,
keep-out, function and timing targets of release 1.0. Over the workload's traffic the block now
draws 40.627 mW in the base and 40.293 mW in the narrow outline at the typical corner, 26.2% and
28.2% less than release 1.0. The layouts come from commit 6703805 (run r16). ``make signoff``
ran on a clean checkout of commit 6703805 (run r17) and ``signoff run --release`` on each
configuration (run r18). Release 1.0 stays buildable at commit 03c3df9.

What changed and why
====================

Release 1.0 spent 57% of its workload power in the clock pins of flip-flops and 28% in the clock
trees (run r13), while most data registers were clocked at every edge and captured a new value
at only 43% to 72% of the edges in traffic.

- Clock gates on the data path. The S2 contribution etas and energies (one gate a lane), the S3
  port etas and energies (one a bank), the S4 drop registers and tower pre-sums and the S5 tower
  sums (one a tower) are gated, 94 new gates of the kit's integrated clock-gating cell with
  their test enable on ``scan_en``. Each enable is formed in its own cycle from registers of the
  stage before, so no stage is added, the write latency stays at 7 cycles and the accumulate
  loop at one add. The specification lists each group with its duty.
- Lane buffers read in place. Each lane buffer is written once a crossing and read by a beat
  count into a 16-bit output register, in place of shifting 256 bits in every sending cycle. The
  lanes send the same values in the same cycles.
- The clock tree. Leaf clusters span 120 um in place of 60, so the tree has 1,725 cells in
  place of 2,699 in the base outline, and the SRAM clock leaves may hang on any ungated tree net
  near the SRAM.
- Repair margins. Setup is repaired to 0.25 ns behind the clock tree and, on the routed
  database, against 1.232 times the extracted capacitance, so the 10% of fill capacitance that
  the chip may add still leaves positive slack.

Figures
=======

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 16 12

   * - figure
     - base 1.0
     - base 1.1
     - narrow 1.0
     - narrow 1.1
     - runs
   * - power in the traffic window (goal)
     - 55.045 mW
     - 40.627 mW (49.54)
     - 56.100 mW
     - 40.293 mW (50.49)
     - r13, r16
   * - power over the whole workload
     - 40.661 mW
     - 24.127 mW
     - 41.229 mW
     - 24.020 mW
     - r13, r16
   * - setup slack, func, slow
     - +0.760 ns
     - +0.401 ns
     - +0.689 ns
     - +0.521 ns
     - r10, r09, r16, r17
   * - hold slack, worst of both modes
     - +0.092 ns
     - +0.114 ns
     - +0.049 ns
     - +0.125 ns
     - r10, r09, r16, r17
   * - setup slack with 10% more capacitance
     - +0.355 ns
     - +0.235 ns
     - +0.200 ns
     - +0.236 ns
     - r08, r16
   * - clock latency and skew, ``core_clk``
     - 1.943, 0.260 ns
     - 1.794, 0.385 ns
     - 1.942, 0.253 ns
     - 1.874 ns, 0.296 ns
     - r10, r09, r16, r17
   * - utilization, keep-out excluded
     - 41.13%
     - 41.32%
     - 47.19%
     - 47.04%
     - r08, r16
   * - static IR drop at the window's power
     - 0.132%
     - 0.1535% (1.84 mV)
     - 0.236%
     - 0.205% (2.46 mV)
     - r10, r09, r16, r17
   * - placed cells
     - 56,026
     - 55,710
     - 56,286
     - 55,629
     - r10, r09, r16, r17

Release 1.0's drop was taken at the whole run's power (40.66 and 41.23 mW), release 1.1's at
the window's.

What the chip must re-time
==========================

The clock and port timing of the views moved by more than 0.1 ns in these places (integration
notes, section Changes from release 1.0):

- The lane outputs hold their value for less time after the edge: 0.339 ns less at the slow and
  0.175 ns less at the typical corner in the base outline, and 0.169 and 0.127 ns less in the
  narrow one. At the fast corner the loss is 0.087 and 0.070 ns. The chip must repeat its hold
  check on ``out_*`` and ``status_*`` with the release 1.1 views.
- The mean insertion delay of ``core_clk`` fell by 0.145 ns at the slow corner in the base
  outline.
- The lane inputs may arrive earlier (up to 0.398 ns at the slow corner in the narrow outline),
  which only eases their hold.
- The narrow outline's APB outputs hold 0.108 ns longer at the slow corner.

Every other clock and port figure moved by less than 0.1 ns. The pins' places and layers, the
keep-out and the supply straps are unchanged. The LEF's antenna figures of the pins follow the new
routing and must be read again.

Listed misses
=============

Each of these is unmet or unchecked, and stands with its reason:

- Global routing ends 1,096 tracks (base) and 202 tracks (narrow) over the router's adjusted
  capacity, against 4 and 6 in release 1.0, with up to 9 tracks over the full capacity on
  partly blocked edges of the base outline. The overflow sits at the west mouths of the lowest
  SRAM channels. Detailed routing closes both with no violation (run r16).
- The SRAM of bank 3 in the base outline is clocked 0.307 ns ahead of the flip-flops' mean at
  the slow corner, where release 1.0 kept every SRAM at least 0.549 ns ahead. Its read and hold
  paths pass in sign-off.
- Clock skew rose from 0.260 to 0.385 ns in the base outline, within sign-off's clock checks.
- The locked limits plan 64,000 cells and the requirement about 32,000. The block has 55,710
  placed cells in the base outline (run r16).
- No metal or Activ fill is drawn, so sign-off did not check the density rules. The chip fills
  over the block and may add at most 10% to its signal nets' capacitance.
- Three mutants survive the bench (29 of 30 and 18 of 20 caught): a missing reset of the lane
  input codes and an inverted acknowledge term of the APB access state, as in release 1.0, and a
  stuck read select of one SRAM that earlier runs set aside by sign-off's RAM rule, whose
  bounded proof no longer finishes on it (runs r14 and r16).
- The SRAMs are black boxes to DRC and LVS, and crossings are judged on structure only.
- The release runs leave out the kit's extra DRC rules, as sign-off does at a release of over
  10,000 cells.
- The clock, port and fill figures of the integration notes come from the views and the flow's
  extraction (run r16), not from sign-off's.
