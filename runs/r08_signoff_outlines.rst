r08 to r12: both outlines to sign-off and release
=================================================

After the congestion changes of r07, both outlines were built again, the narrow one from the
base outline's stitched netlist, and each was given to its own sign-off configuration:
``signoff/akialoa_ctr.toml`` for the base and ``signoff/akialoa_ctr_narrow.toml`` for the
narrow outline, whose frozen table holds its logic and pin order to the base outline's final
database.

First whole run of the new base layout (r08a, layout of commit b20ba77)
-----------------------------------------------------------------------

The base layout with the 60 um channels and the 210 um gap passed every check but two::

    FAIL  drc      rule/NW.b1: 2 of 'Min. PWell width between NWell regions (different net) is 1.8 um'
                   at (1717.52, 1011.80), (722.96, 1011.80)
                   rule/M2.b: 1 of 'Min. Metal2 space or notch: 0.21 um' at (1723.36, 1010.35)
    FAIL  record   cell_area_um2 8.7111e+05, recorded as 8.5056e+05

Both N-well markers span the full width of the lower SRAM of banks 0 and 4, 0.23 to 1.93 um
above its edge. The 60 um channels moved the row grid against these two SRAMs, so that the first
row started 2.32 um above them; a flipped row's N-well reaches 0.39 um below the row and the
SRAM's 0.23 um above its edge, which left 1.71 um of P-well. Rows now start at least 3 um from
an SRAM edge (commit 673ff91), and the kit's well rules found no marker on the rebuilt base. The
Metal2 notch lay at the address pins of bank 4's lower SRAM, 398 um from its west edge and
within the same 2.32 um strip; the DRC of the rebuilt outlines is in r09 and r11. ``record`` failed because the figures moved with the new layout.

The rebuilt outlines (r08, commit 673ff91)
------------------------------------------

Both outlines were built from a clean checkout with 8 threads, to GDS, views and pictures. The
flow's figures after the ECO stage:

==========================================  ==================  ==================
Figure                                      base                narrow
==========================================  ==================  ==================
Placement density (padded fill + 0.10)      0.39                0.46
Global-route overflow, adjusted capacity    4 tracks            6 tracks
Global-route overflow, full capacity        0                   0
Detailed-route violations                   0                   0
Setup, func, slow (ns)                      +0.769              +0.960
Hold, func, fast (ns)                       +0.097              +0.101
Utilization, keep-out excluded              41.13 %             47.19 %
==========================================  ==================  ==================

Sign-off of the narrow outline (r09, whole run with --record)
-------------------------------------------------------------

``signoff run signoff/akialoa_ctr_narrow.toml -j 8 --record`` on the clean build of r08 passed
every check. The frozen check found the narrow outline's logic and pin order equal to the base
outline's final database; the layout tool's repairs had added 4,475 cells, removed 4,215
(buffers and tie cells of the other placement), resized 5,337 and moved 51,806, which the frozen
logic allows::

    PASS  frozen       2 of 2 items passed, 244 s
    PASS  slack        42 of 42 items passed, 235 s
    PASS  electrical   19 of 19 items passed, 233 s
    PASS  ir           2 of 2 items passed, 518 s
    PASS  lvs          10 of 10 items passed, 704 s
    PASS  drc          3 of 3 items passed, 2053 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS akialoa_ctr_narrow: 31 passed; not applicable: levels, faults, record

Sign-off of the base outline (r10, every check but drc, with --record)
----------------------------------------------------------------------

The base outline was run with every check but ``drc`` and with ``--record``, while the narrow
outline's whole run went on; its DRC is part of r11::

    PASS  slack        42 of 42 items passed
    PASS  lvs          10 of 10 items passed
    PASS  rebuilt      4 of 4 items passed
    SIGNOFF PARTIAL akialoa_ctr (not signed off): 29 passed; not applicable: frozen, levels,
    faults, record; not run: drc

make signoff from a clean checkout (r11, commit b782426)
--------------------------------------------------------

A fresh clone of commit b782426 was built with ``make OUTLINE=base final views`` and
``make OUTLINE=narrow final views`` (10 minutes), and ``make signoff`` then ran both whole
sign-offs one after the other and the project's own checks on both outlines in 76 minutes. Both
final DEFs were the same as those of r08 line for line, and ``record`` compared every figure of
r09 and r10. The equivalence checker proved the two final netlists equal register by register
with ``scan_en`` held at 0::

    PASS  drc          3 of 3 items passed, 2329 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS akialoa_ctr: 31 passed; not applicable: frozen, levels, faults
    STEP PASS signoff-base
    PASS  frozen       2 of 2 items passed, 241 s
    PASS  drc          3 of 3 items passed, 2141 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS akialoa_ctr_narrow: 32 passed; not applicable: levels, faults
    STEP PASS signoff-narrow
    STEP PASS equiv-outlines
    PASS west: 136 pins, 136 with the same coordinates and layer
    PASS east: 102 pins, 102 with the same coordinates and layer
    PASS south: 115 pins, 115 with the same coordinates and layer
    PASS north: 5 pins, must keep order and layer and move by -210.000 um in y only, 0 differences
    STEP PASS pin-compare
    STEP PASS scan-shift-base, reset-xcheck-base, floorplan-base, lef-keepout-base
    STEP PASS scan-shift-narrow, reset-xcheck-narrow, floorplan-narrow, lef-keepout-narrow

The scan shift simulation went through all twelve chains of each outline (561 flops in chains 0
to 9, 562 in chain 10 and 73 in chain 11), and the floorplan check passed 25 items on each
outline, its utilization against 41% and 47%. The DRC of r11 has no marker in either outline,
so the N-well and Metal2 markers of r08a are gone.

The project's own checks were seen to fail on damaged inputs on the r08 layout:
``lef-keepout-fault`` on both outlines' LEF (a Metal2 obstruction drawn into the keep-out, and a
pin moved into it) and ``equiv-outlines-fault`` (one gate input of the narrow netlist moved to
another net: ``NOT-EQUIVALENT (exit 1)``).

Release runs (r12, commit b782426)
----------------------------------

On the same clean checkout and build as r11, ``signoff run --release`` was run on each
outline's configuration, one after the other. Sign-off leaves out the kit's extra DRC rules at a
release of over 10,000 cells, which the whole runs of r11 had included::

    PASS  drc          3 of 3 items passed, 583 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    SIGNOFF PASS akialoa_ctr: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS akialoa_ctr_narrow: 32 passed; not applicable: levels, faults

Figures
-------

Sign-off's figures of the two outlines (base from r10, narrow from r09), beside the base
outline's earlier layout (r04):

=======================================  ==================  ==================  ==================
Figure                                   base, r04           base, r10           narrow, r09
=======================================  ==================  ==================  ==================
Setup slack, func, slow (ns)             +0.668              +0.760              +0.689
Hold slack, func, fast (ns)              +0.065              +0.096              +0.049
Setup slack, shift, slow (ns)            +2.846              +3.151              +3.717
Clock latency, core_clk, slow (ns)       1.851               1.943               1.942
Clock skew (ns)                          0.337               0.260               0.253
Clock slew (ps)                          65                  64                  60
Placed cells                             54,995              56,026              56,286
Cell area (um2)                          850,562             851,864             852,656
Wire length (mm)                         3,988               4,734               4,710
Power, workload (mW)                     39.97               40.66               41.23
Static IR drop                           0.195% (2.34 mV)    0.132% (1.58 mV)    0.236% (2.83 mV)
DRC markers                              0                   in r11              0
=======================================  ==================  ==================  ==================

Against r04 the wire length grew by a fifth, with the logic now spread over the whole band, and
the power by 1.7%. The narrow outline's drop is higher than the base's, well within the block's
share of 1.5%; its cause was not analysed.

What was not checked
--------------------

- Density rules: sign-off's DRC notes ``density was not checked``. No metal or Activ fill is
  drawn in the block; the chip fills over it (doc/integration.rst).
- The SRAMs are black boxes to DRC and LVS (the kit's macro).
- Crossings are judged on structure only; Gray coding, pulse widths and data stability rest on
  the bench.
