r16 to r18: release 1.1 of both outlines
=========================================

The layouts of release 1.1 were built with the gated RTL of commit 8055352, the clock tree and
margins of commit f25187b and the ECO stage that repairs setup against 1.232 times the extracted
capacitance (commit 6703805 holds all of them and the committed views). Both outlines were built
with 8 threads, the narrow one from the base outline's stitched netlist.

Sign-off of the base outline (r16)
----------------------------------

``signoff run signoff/akialoa_ctr.toml -j 6 --record`` on that build passed every check::

    PASS  equiv        6 of 6 items passed, 91 s
    PASS  slack        42 of 42 items passed, 537 s
    PASS  power        4 of 4 items passed, 575 s
            note: activity is counted from 6475 to 16598 ns of the run's 20091
    PASS  clocks       16 of 16 items passed, 933 s
    PASS  ir           2 of 2 items passed, 1038 s
    PASS  gatesim      22 of 22 items passed, 1053 s
    PASS  mutants      2 of 2 items passed, 1532 s
    PASS  drc          3 of 3 items passed
    figures: ... power_mw=40.627 period_ns=7.1286 setup_slack_ns=0.40137 hold_slack_ns=0.11366
    SIGNOFF PASS akialoa_ctr: 30 passed; not applicable: frozen, levels, faults, record

The narrow outline of the same build was given ``--only frozen,slack,clocks,electrical,power``
first. Its frozen check found the logic and pin order equal to the base outline's final database
(6,711 cells added, 6,808 removed and 4,348 resized by the layout's repairs, which frozen logic
allows), and its window drew 40.293 mW. Its whole sign-off is part of r17.

Power
-----

Sign-off's power at the typical corner, in mW. The window is the workload's traffic (run r13),
and the whole run is the same workload from start to end, measured with a copy of each
configuration that has no window. Release 1.0 is commit 03c3df9 (r13).

=========================  ========  ========  ==========  ==========
figure                     base 1.0  base 1.1  narrow 1.0  narrow 1.1
=========================  ========  ========  ==========  ==========
window                     55.045    40.627    56.100      40.293
change in the window                 -26.2%                -28.2%
goal (90% of 1.0)                    49.54                 50.49
whole run                  40.661    24.127    41.229      24.020
change over the whole run            -40.7%                -41.7%
=========================  ========  ========  ==========  ==========

By cell class, base outline, window:

==========================  =========  ======  ============  =========  ======  ============
class                       cells 1.0  mW 1.0  int. / sw.    cells 1.1  mW 1.1  int. / sw.
==========================  =========  ======  ============  =========  ======  ============
flip-flops                  6,245      28.649  27.07 / 1.58  6,245      17.260  15.95 / 1.31
clock tree, leaves          2,127      6.643   2.65 / 3.99   1,303      4.680   2.32 / 2.36
clock tree, upper levels    572        6.089   2.24 / 3.85   422        4.443   1.82 / 2.62
clock gates                 81         0.227   0.21 / 0.02   175        0.678   0.61 / 0.07
SRAMs                       16         5.844   5.82 / 0.02   16         5.848   5.82 / 0.02
data buffers and inverters  15,583     4.935   0.80 / 4.14   16,341     4.914   0.74 / 4.18
other logic                 30,655     2.658   0.87 / 1.78   30,476     2.804   0.87 / 1.93
==========================  =========  ======  ============  =========  ======  ============

By unit, base outline, window, mW (unnamed cells shared over the units that they drive):

=============  ======  ======  ======
unit           1.0     1.1     change
=============  ======  ======  ======
accum_bank     16.112  11.806  -4.306
lane_out       10.233  2.752   -7.481
crossbar       8.799   6.993   -1.806
sram_pair      7.940   8.057   +0.117
split          6.537   5.674   -0.863
lane_in        1.601   1.616   +0.015
readout        1.602   1.558   -0.044
apb_regs       0.790   0.829   +0.039
tower_map      0.432   0.382   -0.050
stage_control  0.345   0.430   +0.085
=============  ======  ======  ======

The narrow outline's window (1.1) has accum_bank 11.540, lane_out 2.604, crossbar 6.938 and split
5.665 mW, against 16.453, 10.887, 8.907 and 6.515 mW in release 1.0.

The lane buffers, read in place, gave the largest single saving, and the tower gates the next.
The 94 new clock gates cost 0.45 mW of their own. The gated enables measured in the workload's
window on the RTL (``flow/capture_duty.py``): tower pre-sum gates open at 57.8% of the edges,
sum gates 44.5%, lane buffer gates 3.4%, send gates 57.0%, S2 lane gates 64.6%, S3 bank gates
64.5% and drop gates 0%.

Clock tree
----------

The tree's power was split before it was changed (r13). The leaves and the upper levels each
took about half, and load switching was about 60% of each. Release 1.1 has fewer leaves (120 um
clusters) and 94 more gates at the roots of the subtrees they gate, so fewer leaves toggle.

==================================  =============  =============  =============
figure                              base 1.0       base 1.1       narrow 1.1
==================================  =============  =============  =============
tree cells (leaves, upper levels)   2,699 (2,127,  1,725 (1,303,  1,789 (1,269,
                                    572)           422)           520)
tree power in the window, mW        12.732         9.123          8.572
of it cell internal / switching     4.89 / 7.84    4.14 / 4.98    3.05 / 5.53
clock latency (sign-off), ns        1.943          1.794          1.874
clock skew (sign-off), ns           0.260          0.385          0.296
clock slew at the pins, ps          64             66             70
SRAM clocks ahead, slow, views, ns  0.549-0.700    0.307-0.666    0.553-0.766
==================================  =============  =============  =============

Release 1.0's latency, skew and slew are sign-off's of run r10. Sign-off's clock checks pass in
both outlines. The skew grew because the gated branches are balanced against the free ones only
coarsely. The SRAM of bank 3 in the base outline is 0.307 ns ahead of the flip-flops' mean at
the slow corner, against at least 0.549 ns in release 1.0: the offset loop found no tap with
room nearer the target. Its read path and its input hold pass in sign-off.

Other figures
-------------

========================================  ========  ============  ==========
figure                                    base 1.0  base 1.1      narrow 1.1
========================================  ========  ============  ==========
setup slack, func, slow (ns)              +0.760    +0.401        +0.521
hold slack, worst of both modes (ns)      +0.092    +0.114        +0.125
fill margin, setup with 10% more C (ns)   +0.355    +0.235        +0.236
utilization, keep-out excluded            41.13%    41.32%        47.04%
placed cells                              56,026    55,710        55,629
static IR drop                            0.132%    0.1535%       0.205%
global-route overflow, adjusted capacity  4 tracks  1,096 tracks  202 tracks
========================================  ========  ============  ==========

The narrow outline's slack is from its ``--only`` run above, its cells and drop from r17, and
the fill margin and utilization of both are from the views and the floorplan check. Release 1.0's narrow outline had
+0.689 ns, +0.049 ns, +0.200 ns and 47.19%.

The global route ends far over the router's adjusted capacity, with up to 9 tracks over the full
capacity on partly blocked edges in the base outline. The overflow sits on Metal3 at the west
mouths of the lowest channels of banks 0 and 4, where the congested edges carry the write words
of banks 5 and 6 and more accumulator registers of the gated netlist sit in the channel (40
write-word flip-flops in bank 4's channel against 19 in release 1.0). Trying the tree repair
margin of 0.05 ns in place of 0.25 gave 982 tracks, so the margin is not the cause. Detailed
routing closes both outlines with no violation. The item stays in ``signoff/pending``.

The clock and port timing seen by the chip moved by more than 0.1 ns in several places. The
integration notes compare every figure with release 1.0 (section Changes from release 1.0).

make signoff from a clean checkout (r17)
----------------------------------------

A fresh clone of commit 6703805 was built and signed off with ``make signoff
SIGNOFF_FLAGS=--record`` (the layouts of both outlines, both whole sign-offs one after the
other, the equivalence of the outlines, the pin comparison and the project's checks on both
outlines). Its base DEF was the same as r16's line for line. The clone had no copy of the
locked files beside it, so ``lock`` had nothing to judge there; the release runs (r18) judged
it::

    PASS  drc          3 of 3 items passed, 2504 s
    SIGNOFF PASS akialoa_ctr: 29 passed; not applicable: lock, frozen, levels, faults, record
    STEP PASS signoff-base
    PASS  drc          3 of 3 items passed, 2473 s
    SIGNOFF PASS akialoa_ctr_narrow: 30 passed; not applicable: lock, levels, faults, record
    STEP PASS signoff-narrow
    STEP PASS equiv-outlines
    PASS west: 136 pins, 136 with the same coordinates and layer
    PASS east: 102 pins, 102 with the same coordinates and layer
    PASS south: 115 pins, 115 with the same coordinates and layer
    PASS north: 5 pins, must keep order and layer and move by -210.000 um in y only, 0 differences
    STEP PASS pin-compare
    PASS utilization: 41.32% (cells 859733 um2 + SRAM 807826 um2 over core 4233903 um2 - keep-out 198010 um2), target 41% +/- 2
    PASS utilization: 47.04% (cells 849740 um2 + SRAM 807826 um2 over core 3721537 um2 - keep-out 198010 um2), target 47% +/- 2
    STEP PASS scan-shift-base, reset-xcheck-base, floorplan-base, lef-keepout-base
    STEP PASS scan-shift-narrow, reset-xcheck-narrow, floorplan-narrow, lef-keepout-narrow

The narrow outline's sign-off gave +0.521 ns of setup and +0.125 ns of hold, a clock latency of
1.874 ns with 0.296 ns of skew, 40.293 mW in the window (goal 50.49 mW) and a static drop of
0.205% (2.46 mV), with 55,629 placed cells. Both outlines' mutant checks left the three
survivors of r14. The figures of both configurations were written to ``runs/signoff.csv``.

Release runs (r18)
------------------

In the same clone, updated to commit 1aaf9a7 (records and documents only) and with a copy of the
locked files beside it, ``signoff run --release`` ran on each configuration, one after the
other. Sign-off leaves out the kit's extra DRC rules at a release of over 10,000 cells, which
the whole runs of r16 and r17 included::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  drc          3 of 3 items passed, 965 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS akialoa_ctr: 31 passed; not applicable: frozen, levels, faults

    PASS  frozen       2 of 2 items passed, 269 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  drc          3 of 3 items passed, 740 s
    SIGNOFF PASS akialoa_ctr_narrow: 32 passed; not applicable: levels, faults

Both power goals passed at a release, where nothing may stand open.

Not run or not checked
----------------------

- No attempt was made on the global-route overflow beyond the one above.
- The kit's stricter antenna deck for a block's GDS was not run; sign-off's antenna check
  passed on both outlines.
- Sign-off's DRC does not check the density rules, since the block draws no fill.
- Synthesis warns that the lane buffer's read can pass the end of its 240 bits. That
  happens only at beat 0, where the output register takes 0 and not the read, and sign-off's
  rtl and equiv checks pass. The warning stays.
