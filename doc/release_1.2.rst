==========================
Akialoa-CTR release 1.2
==========================

Release 1.2 prepares both outlines of ``akialoa_ctr`` as production base layers, with the
function, outlines, pins, keep-out, layers and locked limits of release 1.1. It reworks the
placement of the SRAM channels for the global route, balances the gated clock tree, adds spare
cells for a later metal-only change, and keeps the lane buffer's read within its width. The
layouts come from commit cb00a46 and the views from commit 5f1921b (run r20). ``make signoff``
ran on a clean clone of commit 5f1921b (run r21) and ``signoff run --release`` on each
configuration (run r22).

Release 1.2 is not signed off, and release 1.1 stays the signed-off release. Zero global-route
overflow is an exit criterion of these production base layers, and the narrow outline's last
global route ends 6 tracks over the router's adjusted capacity, so ``checks/overflow_check``
fails in ``make signoff`` for that outline. Sign-off itself gave SIGNOFF PASS for both outlines
in ``make signoff`` (run r21) and in the release runs (run r22).

What changed and why
====================

- SRAM channels. Global placement left logic of other banks and of the readout in the SRAM
  channels, the lowest above all, and every wire of such a cell passed a channel mouth twice
  (1,096 tracks over the global router's adjusted capacity in release 1.1, run r19). The placement
  stage now fences the cells joined to each channel's SRAM pins into the channel and places the
  rest again. The column gap has no rows beside the lowest SRAMs and sparse logic below them,
  rows end 11 um below the SRAM block and 10 um from the keep-out, and the router routes every
  net alike. The global-route stage reports its last route in every case, and
  ``checks/overflow_check`` in ``make signoff`` fails on any overflow.
- Clock tree. The tree stage balances on wire estimates from the extraction rules, sizes the
  drivers of long tree nets, and delays each early branch at its highest pin, the gate's clock
  pin where a whole gated branch is early. The tree is then kept from the repairs. Skew is
  0.193 ns in both outlines, below release 1.0's 0.260 ns, every SRAM is clocked 0.55 to 0.64 ns
  ahead of the flip-flops at the slow corner, and the lane outputs hold as long as in release 1.0
  or longer.
- Spare cells. Each outline carries 30 islands of 19 cells (integration notes, section Spare
  cells): two scan flip-flops behind a spare clock gate, nine logic cells, three antenna diodes and
  their tie cells. The flip-flops are clocked and on the scan chains, so full scan and the clock
  checks hold with them.
- RTL. The lane buffer's read shifts the buffer with zeros below it, within its 240 bits, which
  removes a synthesis warning. The 1.2 RTL is proved equal to 1.1's, and the bench's eleven runs
  are unchanged.

Figures
=======

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 16 12

   * - figure
     - base 1.1
     - base 1.2
     - narrow 1.1
     - narrow 1.2
     - runs
   * - global-route overflow, last route (target none)
     - 1,096 tracks
     - none
     - 202 tracks
     - 6 tracks
     - r16, r20
   * - ``core_clk`` skew, sign-off (target 0.260 ns)
     - 0.385 ns
     - 0.193 ns
     - 0.296 ns
     - 0.193
     - r16, r17, r21
   * - ``core_clk`` latency, sign-off
     - 1.794 ns
     - 2.079 ns
     - 1.874 ns
     - 1.792
     - r16, r17, r21
   * - SRAM clocks ahead of the flip-flops, slow, views
     - 0.307 to 0.666 ns
     - 0.556 to 0.638 ns
     - 0.553 to 0.766 ns
     - 0.548 to 0.639 ns
     - r16, r20
   * - clock tree power in the window (target 1.1 + 0.5 mW)
     - 9.123 mW
     - 11.258 mW
     - 8.572 mW
     - 9.594 mW
     - r16, r21
   * - power in the traffic window (target 1.1 + 3%)
     - 40.627 mW
     - 43.302 mW (+6.6%)
     - 40.293 mW
     - 42.141 mW (+4.6%)
     - r16, r17, r21
   * - setup slack, func, slow (target 1.1 - 0.05 ns)
     - +0.401 ns
     - +0.527 ns
     - +0.521 ns
     - +0.400 ns
     - r16, r17, r21
   * - hold slack, worst of both modes (target 1.1 - 0.05 ns)
     - +0.114 ns
     - +0.105 ns
     - +0.125 ns
     - +0.112 ns
     - r16, r17, r21
   * - setup slack with 10% more capacitance, views (target 0 or above)
     - +0.235 ns
     - +0.160 ns
     - +0.236 ns
     - +0.260 ns
     - r16, r20
   * - utilization, keep-out excluded
     - 41.32%
     - 41.49%
     - 47.04%
     - 47.53%
     - r16, r20
   * - static IR drop at the window's power
     - 0.1535%
     - 0.182% (2.19 mV)
     - 0.205%
     - 0.184% (2.21 mV)
     - r16, r17, r21
   * - placed cells (spare cells)
     - 55,710
     - 55,517 (570)
     - 55,629
     - 56,180 (570)
     - r16, r17, r21
   * - mutants caught (all, control)
     - 29 of 30, 18 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 18 of 20
     - 29 of 30, 19 of 20
     - r16, r17, r21

What the chip must re-time
==========================

The clock and port timing of the views moved by more than 0.1 ns from release 1.1 in these places
(integration notes, section Changes from release 1.1):

- The base outline's ``core_clk`` insertion delay rose by 0.272 ns at the slow corner (0.165 and
  0.107 ns at the typical and fast corners), as the balance delays the early branches.
- In the base outline the lane inputs' earliest arrival is up to 0.306 ns later, which tightens
  the chip's hold at those inputs, and the lane outputs are valid up to 0.598 ns later (slow
  corner). In the narrow outline the lane inputs' latest arrival is 0.240 ns earlier and the lane
  outputs are valid 0.106 ns earlier at the slow corner.
- The lane outputs hold longer in both outlines, by up to 0.383 ns (base) and 0.504 ns (narrow).
  Their held-until times are above release 1.0's at every corner, so the hold margin that
  release 1.1 took from the chip is back in full.
- The base outline's APB outputs hold 0.191 ns longer at the slow corner.

The pins' places and layers, the keep-out and the supply straps are unchanged. The LEF's antenna
figures of the pins follow the new routing and must be read again.

Listed misses
=============

Each of these is unmet or unchecked, and stands with its reason:

- The narrow outline's last global route ends 6 tracks over the adjusted capacity, on five gcell
  edges beside the south corners of bank 4's lower SRAM, none over the full capacity. Four
  changes at the cause took it from 202 tracks (run r19). Detailed routing closes it. The check
  fails, and release 1.2 is therefore not signed off.
- Power in the traffic window is 43.302 mW in the base (+6.6% over release 1.1) and 42.141 mW (+4.6%) in
  the narrow outline, where the target allowed 3%. The clock tree draws 11.258 mW in the base,
  2.135 mW more than in 1.1 where 0.5 mW was allowed: the balance's 273 delay cells take
  0.267 mW and the larger tree the rest. The spare cells draw 0.664 mW, since their flip-flops
  and gates are clocked in every mode. The power goal of each configuration (10% below release
  1.0) is still met.
- The ``core_clk`` insertion delay rose by 0.285 ns in the base outline at sign-off, and the lane
  outputs are valid up to 0.598 ns later, which the chip must re-time.
- The spare clock gates' functional enable is tied high rather than low, since tied low the
  functional mode's constant on ``scan_en`` left the spare flip-flops unclocked for the flow's and
  sign-off's checks. A change that needs a gated register can move the enable.
- Three islands stand in the column gap, whose rows no other site reaches within 150 um.
- The locked limits plan 64,000 cells and the requirement about 32,000. The block has 55,517
  placed cells in the base outline (run r21).
- No metal or Activ fill is drawn, so sign-off did not check the density rules. The chip fills
  over the block and may add at most 10% to its signal nets' capacitance.
- Two mutants survive the bench (29 of 30 and 19 of 20 caught), as in release 1.0: a missing
  reset of the lane input codes and an inverted acknowledge term of the APB access state. The
  third survivor of release 1.1, a stuck read select of bank 4's SRAM, was set aside by sign-off's
  RAM rule in both outlines' runs, so no better test is owed for it.
- The SRAMs are black boxes to DRC and LVS, and crossings are judged on structure only.
- The release runs leave out the kit's extra DRC rules, as sign-off does at a release of over
  10,000 cells.
- The clock, port and fill figures of the integration notes come from the views and the flow's
  extraction (run r20), not from sign-off's. The power over the whole workload run was not
  measured again for release 1.2.
