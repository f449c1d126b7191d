r07: global routing without overflow
=====================================

Global routing of the signed-off base outline (r04) and of the narrow trial (r05) overflowed
against the router's adjusted capacity, and detailed routing needed 10 to 17 iterations to close
it. The congestion map of the old base showed about 900 of its 2,295 tracks in four tiles at
the foot of the column gap and the west mouth of bank 4's channel, (1,152 to 1,368, 936 to
1,080) um, and most of the rest at the mouth of bank 2's channel. The worst edge was on Metal2,
23 wires for 15 tracks, 5 um below bank 4's lower SRAM. Through the ten worst edges ran 28 SRAM
write words, 10 read words, 3 clock nets and 60 other nets, with ``scan_en`` in ten of them.
Global placement ran at a density of 0.55 with cells that fill about 29% of the free core, so
the logic packed under the SRAM block, into the gap and into the channels, and the south-east
quarter stayed empty.

Attempts
--------

Each attempt was judged at the global route of the base outline, from the same synthesis
netlist, in a copy of the tree of its own (4 threads, the last one 8). The figures are the
router's overflow against its adjusted capacity before and after the hold repair of the stage.

.. csv-table::
   :header: Try, Change, "Overflow, first route", "Overflow, after repair", Setup (ns)
   :widths: 5, 45, 15, 15, 10

   r04, "density 0.55, 50 um channels, 150 um gap", "2,295", "2,105 (last iteration)", +0.470
   a, density 0.40, "1,894", "1,894", +0.490
   b, "density 0.55, one site of padding each side", "2,234", "2,234", +0.476
   c, "density 0.40 and padding", 373, 390, +0.634
   d, "c, gap 210 um", 448, 545, +0.970
   e, "c, soft blockage over the gap", 383, 404, +0.772
   f, "c, gap 210 um and soft blockage", "1,127", "1,193", +0.730
   h, "density from the padded fill, 60 um channels", 166, 143, +0.823
   g, "h and soft blockage over the gap", 0, 0, +0.353
   j, "g, gap 210 um, 8 threads", 0, 3, +0.640

The three changes and what they address:

- Placement. Each cell is padded by one site on either side, for pin access on Metal2, and the
  target density is the padded fill plus ten points, 0.39 in the base outline and 0.46 in the
  narrow one. The logic then covers the whole band (runs/placement_base.png), and the overflow
  fell from 2,295 to 373 tracks (try c). Neither half alone helped (a, b).
- The column gap. It carries the west column's read words south and the east column's write
  words north, about 600 wires, for which Metal2 and Metal4 need about 205 um after the layer
  adjustments. A soft blockage keeps global placement out of it, and it is now 210 um wide.
  Either change alone removed the vertical overflow but left the channel mouths (d, e).
- The channels. The mouths of the lowest channels needed up to 28 wires per gcell edge where 23
  tracks were left, so the channels are now 60 um instead of 50 um (h).

The same settings as g, built with 8 threads and the keep-logic repair setting, overflowed by
545 tracks at bank 4's west mouth, so g's zero was not a margin. With the 210 um gap added (j)
the first route had no overflow and the hold repair's incremental route 3 tracks. The stage now
routes the repaired netlist again in full.

Result
------

Both outlines were rebuilt from a clean checkout of commit 673ff91, which also keeps rows 3 um
clear of the SRAMs' edges (run r08). The router's figures of the global-route stage, the
detailed router's iterations and the flow's slack after the ECO stage:

=======================================  ===================  ===================  ===================  ===================
Figure                                   base, r04            base, r08            narrow, r05          narrow, r08
=======================================  ===================  ===================  ===================  ===================
Overflow, adjusted capacity (tracks)     2,295 on 1,103       4 on 4               1,688 on 1,028       6 on 6
Overflow, full capacity (tracks)         0 to 11              0                    0 to 20              0
Worst gcell edge                         Metal2, 23/15        Metal3, 19/18        Metal2, 21/15        Metal2, 16/15
Detailed-route iterations                10 to 17 (r03)       9                    not recorded         7
Detailed-route stage time                92 to 116 s          76 s                 not recorded         56 s
Setup, func, slow (ns)                   +0.668 (sign-off)    +0.769               +0.757               +0.960
Hold, func, fast (ns)                    +0.065 (sign-off)    +0.097               +0.100               +0.101
Wire length (m)                          3.99 (sign-off)      4.73                 not recorded         4.71
=======================================  ===================  ===================  ===================  ===================

The r04 and r05 overflow is that of the router's final congestion report, from a rerun of their
global route; their last iteration line gave 2,105 and 1,454 tracks. The r08 overflow is that of
the stage's last route, after the hold repair; the first route of r08 had none in the base and 5
tracks in the narrow outline. Slack and wire length of r08 are the flow's own after the ECO stage
(sign-off's figures of r09 and r10 are in r08_signoff_outlines.rst); the r04 wire length is sign-off's, which
counts the routed wires alone. The full capacity is a range
where a gcell edge is partly blocked. The pictures are in runs/: ``placement_*.png``,
``congestion_*.png`` and ``layout_*.png`` of each outline, drawn by ``make pictures``.

What is left
------------

Both outlines still end the stage a few tracks over the adjusted capacity: the base 4 tracks on
4 gcell edges (the worst, 19 wires for 18 tracks on Metal3, lies over bank 5's lower SRAM at its
east end), and the narrow 6 on 6 (the worst, 16 for 15 on Metal2, 5 um below bank 0's lower
SRAM). Against the full capacity neither has any overflow, and detailed routing closes both with
no violation. The hold repair's buffers decide where these few tracks fall, and each of the three
changes above was judged on its own cause, so the remainder is listed in ``signoff/pending`` with
these figures rather than chased with further settings.

The first global route of the narrow outline has 5 tracks over (4 edges), where the base has
none: its logic band is 210 um shorter, at a placement density of 0.46.
