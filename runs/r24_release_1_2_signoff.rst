r24 and r25: sign-off of the release 1.2 layouts
================================================

The flow of commit 5743a22 (run r23h) built both outlines with 8 threads; commit 62728c8 adds
their views and integration tables and commit c950569 takes the global-route overflow off the
open items. A clean clone of commit c950569 ran ``make signoff SIGNOFF_FLAGS=--record`` (r24): it
rebuilt both outlines, the same final DEF as the development build byte for byte in each outline,
and ran the two whole sign-offs one after the other, then the project's steps.

Base::

    PASS  slack        42 of 42 items passed, 421 s
    PASS  clocks       16 of 16 items passed, 637 s
    PASS  power        4 of 4 items passed, 641 s
    PASS  mutants      2 of 2 items passed, 795 s
    PASS  drc          3 of 3 items passed, 2335 s
    SIGNOFF PASS akialoa_ctr: 30 passed; not applicable: frozen, levels, faults, record

Narrow::

    PASS  slack        42 of 42 items passed, 234 s
    PASS  frozen       2 of 2 items passed, 259 s
    PASS  clocks       16 of 16 items passed, 434 s
    PASS  power        4 of 4 items passed, 453 s
    PASS  mutants      2 of 2 items passed, 621 s
    FAIL  drc          3 of 4 items passed, 2103 s
            fail rule/M2.b: 2 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.' at (728.80, 798.67) in akialoa_ctr, (1723.36, 798.67) in akialoa_ctr
    SIGNOFF FAIL akialoa_ctr_narrow (not signed off): 30 passed; failed: drc; not applicable: levels, faults, record

The steps of ``make signoff``: ``signoff-base`` passed, ``signoff-narrow`` failed, and
``equiv-outlines``, ``pin-compare`` and the scan shift, reset, floorplan, spare cell, keep-out and
overflow checks of both outlines passed::

    PASS overflow: no edge over the adjusted capacity (route 1798289786-31101)
    PASS spread: 759 row segments, the worst 139.9 um from an island centre (y 1347.57, x 1117.44 to 1322.88), limit 150.0 um, 0 beyond; farthest row point 469.5 um (x 755.08 y 1423.17)

========================================  ===============  ===============  ===============  ===============
figure (sign-off)                         base 1.1 (r17)   base 1.2 (r24)   narrow 1.1       narrow 1.2
========================================  ===============  ===============  ===============  ===============
setup slack, func, slow                   +0.401 ns        +0.547 ns        +0.521 ns        +0.784 ns
hold slack, worst of both modes           +0.114 ns        +0.101 ns        +0.125 ns        +0.113 ns
power in the traffic window               40.627 mW        41.188 mW        40.293 mW        41.395 mW
clock tree power in the window            9.123 mW         8.981 mW         8.572 mW         8.912 mW
clock latency, skew                       1.794, 0.385 ns  1.985, 0.212 ns  1.874, 0.296 ns  2.224, 0.222 ns
static IR drop                            0.154%           0.130%           0.205%           0.188%
placed cells                              55,710           56,478           55,629           57,312
DRC markers, LVS                          0, clean         0, clean         0, clean         2, clean
mutants caught, all and control           29/30, 18/20     29/30, 19/20     29/30, 18/20     29/30, 19/20
========================================  ===============  ===============  ===============  ===============

The tree power is that of the cells named by the tree builder and the balance (leaves, upper levels
and delay cells) in sign-off's power per instance. Mutant 105, the stuck SRAM read select of
bank 4, was set aside by the RAM rule in both outlines' runs.

The narrow outline's DRC markers
--------------------------------

Both markers sit at the same place of the lower SRAMs of banks 0 and 4 (x = 398.1 um from the
SRAM's west edge, 0.26 to 0.48 um inside its north edge, where its pins face the channel), beside
the input ``A_BIST_ADDR[4]``. The markers' edge pairs are (728.85, 798.561 to 798.78) against
(728.74, 798.74 to 798.78), and the same 994.56 um further east. The SRAM's abstract gives that
pin as Metal2 from 398.13 to 398.39 um and 0 to 0.26 um from the edge, and starts its Metal2
obstruction at 0.52 um; the SRAM's layout carries the pin's Metal2 from the edge to 3 um inside
and beyond (read with KLayout from the kit's layout of the SRAM), and so for the neighbouring
pins. In the final DEF the tie net of the SRAM's BIST inputs (``tie_25_net`` and
``tie_217_net``), which also drives ``A_BIST_ADDR[4]``, has a 0.04 um Metal2 stub at
x = 728.64 um (and 1,723.20 um) whose end reaches 798.74 um, 0.30 um inside the edge, in the band
that the abstract leaves open. The router reads the abstract and reported no violation in either
outline. Such short stubs of SRAM tie nets occur 5 times in the narrow outline's final DEF and
never in the base's. The tie cells of the SRAM pins are fenced into their channels from commit
4636988 on; release 1.2's first layouts (r21), with the ties placed freely, had no marker.

One try to reroute the two tie nets on the final database, with a Metal2 obstruction over each
stub, gave the same stubs and left the router's own check unclosed, so it was not kept. The
markers are listed in ``signoff/pending``.

Release run (r25)
-----------------

In the same clone, updated to commit 7e4862f (the figures of r24 in ``runs/signoff.csv``),
``signoff run --release -j 8`` ran on the base configuration::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  drc          3 of 3 items passed, 738 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  mutants      2 of 2 items passed, 738 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS akialoa_ctr: 31 passed; not applicable: frozen, levels, faults

Mutant 105 was set aside again. Sign-off leaves out the kit's extra DRC rules at a release of
over 10,000 cells, which the whole run of r24 included.

The narrow configuration was not run with ``--release``, since its DRC fails.

Views and integration
---------------------

The views were written from the development build (commit 5743a22 flow, the same DEF) and
committed in 62728c8; the rebuilt check of both whole runs passed against them. The integration
notes compare their clock and port timing with releases 1.1 and 1.0 (section Changes from
release 1.1). The base outline's ``core_clk`` insertion delay rose by 0.192 ns and the narrow
outline's by 0.327 ns at the slow corner, and the lane outputs are valid up to 0.582 ns later;
the lane outputs hold 0.17 to 0.49 ns longer than in release 1.0 at every corner. The SRAMs are
clocked 0.586 to 0.717 ns (base) and 0.632 to 0.791 ns (narrow) ahead of the flip-flops' mean
at the slow corner. The fill margin (setup with 10% more signal capacitance) is +0.436 ns and
+0.622 ns.

Not run or not checked
----------------------

- ``signoff run --release`` of the narrow configuration (its DRC fails).
- The power over the whole workload run and the tree's levels were not measured for 1.2.
- The kit's stricter antenna deck for a block's GDS was not run; sign-off's antenna check passed
  on both outlines.
- Sign-off's DRC does not check the density rules, since the block draws no fill.
