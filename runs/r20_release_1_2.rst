r20 to r22: release 1.2, production base layers
=================================================

Release 1.2 changes the layout of both outlines at four places found in release 1.1: the
global-route overflow (run r19), the balance of the gated clock tree, spare cells for a later
metal-only change, and the lane buffer's read in the RTL. The layouts of both outlines were built
with 8 threads from commit cb00a46 (r20), and commit 5f1921b adds the views written from them.
A clean clone of commit 5f1921b rebuilt the same DEF of each outline, byte for byte, and ran
``make signoff`` (r21); the release runs followed on the same clone (r22).

RTL and function
----------------

Synthesis warned that the lane buffer's indexed read could pass the end of its 240 bits at beat 0,
where a select gave 0 instead. The read now shifts the buffer with 16 zero bits below it
(commit c916686), and the warning is gone (44,279 cells after synthesis, 31 more).
``make equiv-release RELEASE_REF=068baa0`` synthesizes the 1.1 RTL and proves that netlist equal to
the 1.1 RTL and to the 1.2 RTL (EQUIVALENT, 5,114 of 5,114 points each, 22 s). A copy of the 1.2
RTL with a 1 below the buffer failed the second proof on ``out_data[0]`` (``tools/logs``).

Sign-off's function checks on commit c916686 (``--only design,bench,coverage,mutants -j 4``): bench
15 of 15 items, lines 100%, branches 98.8%, mutants 29 of 30 and 19 of 20. The third survivor of
release 1.1, a stuck read select of bank 4's SRAM (mutant 105), was decided and set aside by the
RAM rule in every run on the 1.2 RTL. Its proof took 10.3 s of CPU time in a quiet run and 13.7 to
18.0 s with both outlines' mutants running at -j 8 together, against a bound of 19 s of CPU time
that sign-off derives from the model's size. On the 1.1 RTL the same proof took 29.5 s, over its
bound, which is why it timed out in r15 and r16. ``patience`` multiplies the tools' time-outs but
not this CPU bound (the runs with ``patience = 3`` still passed 19 s to the prover), so it is not
set.

Spare cells
-----------

``flow/spares.tcl`` runs in the stitch stage, before the chains are stitched. In the base outline
it creates 30 islands of 19 cells (570 cells), and in both outlines it places them on the
outline's own rows: a staggered lattice over the standard-cell rows, searched so that every row
segment comes within 150 um of an island's centre, with islands added where a segment is still
farther. Channels, 40 um round their mouths, the gap foot and the keep-out are closed to islands.
The worst row segment lies 139.9 um from an island in both outlines. Three islands stand in the
column gap, whose rows no other site reaches.

Each island's two flip-flops are clocked from ``core_clk`` through a spare clock gate and a buffer
of their own. With the gate's functional enable tied low, the functional mode's constant on
``scan_en`` left the 260 spare flops of a first trial unclocked at the flow's check_setup, so the
enable is tied high and the flops are clocked in every mode. The tree builder left the spare gates
with no tree, so each gets a buffer (``spare_<n>_clock_buffer*``). The gate and buffer made the
spare flops the latest registers (0.248 ns after the mean in the shift mode at the slow corner),
so each spare gate hangs one tree level higher and the balance delays it as needed. The spares
are kept from the repairs from their creation (base) or from the floorplan (narrow, whose
placement repair had resized a spare flip-flop), except while the tree is built.

========================================  ===============  ===============
figure                                    base             narrow
========================================  ===============  ===============
islands, spare cells                      30, 570          30, 570
spare clock buffers                       30               30
share of placed cells (r21)               1.03%            1.01%
worst row segment to an island            139.9 um         139.9 um
spare power in the window (r21)           0.664 mW         0.667 mW
========================================  ===============  ===============

``checks/spare_check`` passes on both final layouts and fails, as ``make spare-check-fault``
shows, on copies without spares, without one diode and with a single island. The scan shift
simulation passes with the 60 spare flops on the chains, and the floorplan check counts them in
its scan coverage (6,305 of 6,305 flops on a chain).

Clock tree
----------

The tree was balanced on wire estimates that came out 0.12 ns slower than the routed extraction
and differed by -0.08 to +0.2 ns between branches. The tree stage now reads the extraction rules
for its estimates (within 0.016 ns of the routed arrivals, one standard deviation, on the release
1.1 tree), sizes the driver of each long tree net by its length (size-1 and size-2 buffers had
driven 100 to 450 um in gated branches, which routed up to 0.24 ns late), and balances in up to
four rounds: a branch that ends wholly before a window of 0.13 ns below the latest registers gets
delay cells at its highest tree pin, which is the gate's clock pin where a whole gated branch is
early. The tree's cells are then kept from later repairs, which had undone part of the balance.
SRAM taps may lie up to 750 um from the clock pin (550 before), which gave bank 3 a tap.

========================================  ===============  ===============  ===============  ===============
figure                                    base 1.1 (r16)   base 1.2 (r21)   narrow 1.1       narrow 1.2
========================================  ===============  ===============  ===============  ===============
tree cells, leaves / upper levels         1,303 / 422      1,417 / 597      1,269 / 520      1,307 / 692
of them delay cells of the balance        none             273              none             393
tree power in the window                  9.123 mW         11.258 mW        8.572 mW         9.594 mW
clock latency (sign-off)                  1.794 ns         2.079 ns         1.874 ns         1.792 ns
clock skew (sign-off)                     0.385 ns         0.193 ns         0.296 ns         0.193 ns
clock slew at the pins (sign-off)         66 ps            72 ps            70 ps            95 ps
SRAM clocks ahead, slow, views            0.307-0.666 ns   0.556-0.638 ns   0.553-0.766 ns   0.548-0.639 ns
========================================  ===============  ===============  ===============  ===============

The tree power counts the leaves, the upper levels and the delay cells, from sign-off's power
per instance grouped by ``flow/power_groups.py``. The tree levels were not counted for 1.2.
The balanced tree costs more power than the target allowed (0.5 mW over 1.1's): the delay cells
draw 0.267 mW in the base outline, and the leaves and upper levels 1.87 mW more than in 1.1,
with 114 more leaves, 175 more upper-level cells and drivers sized up on long nets. The clock
latency rose by 0.285 ns in the base, since the balance delays the early branches to the latest.

Global route
------------

The cause and the attempts are in r19. The last global route of each outline, as
``checks/overflow_check`` reads it:

========================================  ===============  ===============
figure                                    base             narrow
========================================  ===============  ===============
first route, tracks over adjusted cap.    1                10
last route (after the hold repair)        0                6
over the full capacity                    0                0
========================================  ===============  ===============

The narrow outline's six tracks lie on five gcell edges beside the south corners of bank 4's lower
SRAM (Metal2 at x = 2,110 to 2,131 um and Metal3 at x = 1,318 um, just below the block), where
the words of bank 4's channel mouths turn south. The check fails there, so ``make signoff`` fails
its ``overflow-narrow`` step and release 1.2 is not signed off. Detailed routing closes both
outlines with no violation.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit 5f1921b (r21) rebuilt both
outlines, the same DEF as r20 byte for byte, and ran both whole sign-offs one after the other.
Base::

    PASS  slack        42 of 42 items passed, 370 s
    PASS  clocks       16 of 16 items passed, 490 s
    PASS  power        4 of 4 items passed, 557 s
    PASS  mutants      2 of 2 items passed, 649 s
    PASS  drc          3 of 3 items passed, 2070 s
    SIGNOFF PASS akialoa_ctr: 30 passed; not applicable: frozen, levels, faults, record

Narrow::

    PASS  slack        42 of 42 items passed, 237 s
    PASS  frozen       2 of 2 items passed, 255 s
    PASS  clocks       16 of 16 items passed, 436 s
    PASS  power        4 of 4 items passed, 455 s
    PASS  mutants      2 of 2 items passed, 596 s
    PASS  drc          3 of 3 items passed, 2063 s
    SIGNOFF PASS akialoa_ctr_narrow: 31 passed; not applicable: levels, faults, record

========================================  ===============  ===============  ===============  ===============
figure (sign-off)                         base 1.1 (r17)   base 1.2 (r21)   narrow 1.1       narrow 1.2
========================================  ===============  ===============  ===============  ===============
setup slack, func, slow                   +0.401 ns        +0.527 ns        +0.521 ns        +0.400 ns
hold slack, worst of both modes           +0.114 ns        +0.105 ns        +0.125 ns        +0.112 ns
power in the traffic window               40.627 mW        43.302 mW        40.293 mW        42.141 mW
clock latency, skew                       1.794, 0.385 ns  2.079, 0.193 ns  1.874, 0.296 ns  1.792, 0.193 ns
static IR drop                            0.154%           0.182%           0.205%           0.184%
placed cells                              55,710           55,517           55,629           56,180
DRC markers, LVS                          0, clean         0, clean         0, clean         0, clean
========================================  ===============  ===============  ===============  ===============

The steps of ``make signoff``::

    STEP PASS signoff-base
    STEP PASS signoff-narrow
    STEP PASS equiv-outlines
    STEP PASS pin-compare
    STEP PASS scan-shift-base
    STEP PASS reset-xcheck-base
    STEP PASS floorplan-base
    STEP PASS spare-check-base
    STEP PASS lef-keepout-base
    STEP PASS overflow-base
    STEP PASS scan-shift-narrow
    STEP PASS reset-xcheck-narrow
    STEP PASS floorplan-narrow
    STEP PASS spare-check-narrow
    STEP PASS lef-keepout-narrow
    FAIL overflow: 6 tracks over the adjusted capacity (route 1798275747-20596)
    STEP FAIL overflow-narrow

so ``make signoff`` failed (exit 2) on the narrow outline's overflow alone. Mutant 105 was set aside
by the RAM rule in both outlines' runs, and the survivors are the two of release 1.0 (29 of 30 and
19 of 20 caught in each).

Power rose by 2.675 mW in the base and 1.848 mW in the narrow outline over release 1.1,
against the target of 3% (1.219 and 1.209 mW). The clock tree draws 2.135 and 1.022 mW
more than in 1.1, and the spare cells 0.664 and 0.667 mW, most of it in the clock pins of
the 60 spare flops and in the spare gates.
The setup slack of the narrow outline is 0.121 ns lower against release 1.1, on the read path of
an SRAM of bank 3, where the read mux drives a long wire to its register: the channel fences keep
the mux, which is joined to the SRAM pins, in the channel, but not its register. Both power goals
of the configurations (10% below release 1.0) pass.

The clock and port timing of the views of 1.2 are compared with 1.1's and 1.0's in the
integration notes (section Changes from release 1.1). In short: the base outline's insertion
delay rose by 0.272 ns at the slow corner and its lane outputs are valid up to 0.598 ns later;
the lane outputs of both outlines hold longer than in release 1.0 at every corner (base 2.509
against 2.465 ns, narrow 2.720 against 2.385 ns at the slow corner), so the hold that release 1.1
took from the chip is back in full.

Release runs (r22)
------------------

In the same clone, updated to commit a937a53 (the figures of r21 in ``runs/signoff.csv``) and
with a copy of the locked files beside it, ``signoff run --release -j 8`` ran on each
configuration, one after the other. Sign-off leaves out the kit's extra DRC rules at a release of
over 10,000 cells, which the whole runs of r21 included::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  drc          3 of 3 items passed, 650 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  mutants      2 of 2 items passed, 679 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS akialoa_ctr: 31 passed; not applicable: frozen, levels, faults

    PASS  frozen       2 of 2 items passed, 232 s
    PASS  mutants      2 of 2 items passed, 691 s
    PASS  drc          3 of 3 items passed, 692 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS akialoa_ctr_narrow: 32 passed; not applicable: levels, faults

Mutant 105 was set aside again in both. The release runs judge sign-off's checks alone, so they
pass although the project's overflow check fails for the narrow outline, and release 1.2 stays
not signed off.

Not run or not checked
----------------------

- The power over the whole workload run and the tree's levels were not measured for 1.2.
- The kit's stricter antenna deck for a block's GDS was not run; sign-off's antenna check passed
  on both outlines.
- Sign-off's DRC does not check the density rules, since the block draws no fill.
- The global-route overflow of the narrow outline and the power, tree power and narrow setup
  targets are not met (above); no further attempt was made after r19's.
