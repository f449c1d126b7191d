r27 and r28: sign-off of release 1.2
====================================

A clean clone of commit 7b79039 (the ECO stage's SRAM pin patches of r26, and the M2.b row off
``signoff/pending``) ran ``make signoff SIGNOFF_FLAGS=--record`` (r27) with 8 threads: it built
both outlines from an empty build folder and ran the two whole sign-offs one after the other, then
the project's steps. In the same clone, ``signoff run --release -j 8`` then ran on each
configuration, one after the other (r28).

Make signoff (r27)
------------------

Base::

    PASS  slack        42 of 42 items passed, 165 s
    PASS  power        4 of 4 items passed, 336 s
    PASS  clocks       16 of 16 items passed, 400 s
    PASS  lvs          10 of 10 items passed, 486 s
    PASS  mutants      2 of 2 items passed, 511 s
    PASS  drc          3 of 3 items passed, 1851 s
    SIGNOFF PASS akialoa_ctr: 30 passed; not applicable: frozen, levels, faults, record

Narrow::

    PASS  frozen       2 of 2 items passed, 184 s
    PASS  slack        42 of 42 items passed, 273 s
    PASS  power        4 of 4 items passed, 420 s
    PASS  clocks       16 of 16 items passed, 458 s
    PASS  mutants      2 of 2 items passed, 592 s
    PASS  lvs          10 of 10 items passed, 601 s
    PASS  drc          3 of 3 items passed, 1788 s
    SIGNOFF PASS akialoa_ctr_narrow: 31 passed; not applicable: levels, faults, record

Every step of ``make signoff`` passed: ``signoff-base``, ``signoff-narrow``, ``equiv-outlines``,
``pin-compare``, and the scan shift, reset, floorplan, spare cell, keep-out and overflow checks of
both outlines::

    PASS overflow: no edge over the adjusted capacity (route 1798304229-22111)
    PASS spread: 759 row segments, the worst 139.9 um from an island centre (y 1347.57, x 1117.44 to 1322.88), limit 150.0 um, 0 beyond; farthest row point 469.5 um (x 755.08 y 1423.17)

``--record`` wrote the 16 figures of each outline to ``runs/signoff.csv``, which came out as
committed from run r24: every recorded figure of both outlines equals r24's. The ECO stage
patched 8 places of the narrow outline (r26) and none of the base outline; the hand-off views of
both outlines equal the committed ones, which sign-off's rebuilt check confirmed.

========================================  ===============  ===============  ===============  ===============
figure (sign-off)                         base 1.1 (r17)   base 1.2 (r27)   narrow 1.1       narrow 1.2
========================================  ===============  ===============  ===============  ===============
setup slack, func, slow                   +0.401 ns        +0.547 ns        +0.521 ns        +0.784 ns
hold slack, worst of both modes           +0.114 ns        +0.101 ns        +0.125 ns        +0.113 ns
power in the traffic window               40.627 mW        41.188 mW        40.293 mW        41.395 mW
clock latency, skew                       1.794, 0.385 ns  1.985, 0.212 ns  1.874, 0.296 ns  2.224, 0.222 ns
static IR drop                            0.154%           0.130%           0.205%           0.188%
placed cells                              55,710           56,478           55,629           57,312
DRC markers, LVS                          0, clean         0, clean         0, clean         0, clean
mutants caught, all and control           29/30, 18/20     29/30, 19/20     29/30, 18/20     29/30, 19/20
========================================  ===============  ===============  ===============  ===============

Mutant 105, the stuck SRAM read select of bank 4, was set aside by the RAM rule in both outlines'
runs.

Release runs (r28)
------------------

Base::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  drc          3 of 3 items passed, 613 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  mutants      2 of 2 items passed, 675 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS akialoa_ctr: 31 passed; not applicable: frozen, levels, faults

Narrow::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       2 of 2 items passed, 223 s
    PASS  drc          3 of 3 items passed, 645 s
    PASS  mutants      2 of 2 items passed, 700 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS akialoa_ctr_narrow: 32 passed; not applicable: levels, faults

Mutant 105 was set aside by the RAM rule again in both. The release runs leave out the kit's
extra DRC rules at a release of over 10,000 cells, which the whole runs of r27 included.

Views
-----

The timing models are written one corner to a session (``flow/views.tcl``), with that corner's
libraries alone. In the committed base views the clock-to-output of ``status_frame`` reads
1.390 ns in the fast model, 2.137 ns in the typical and 3.482 ns in the slow one (first table
entry), so the fast view does not carry the slow corner's delays.

Not run or not checked
----------------------

- Sign-off's DRC does not check the density rules, since the block draws no fill.
- The kit's stricter antenna deck for a block's GDS was not run; sign-off's antenna check passed
  on both outlines.
- The power over the whole workload run and the tree's levels were not measured for 1.2.
