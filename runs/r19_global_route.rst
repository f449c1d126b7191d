r19: global-route overflow of release 1.1, cause and fix
=========================================================

Release 1.1 ended the global-route stage 1,096 tracks over the router's adjusted capacity in
the base outline and 202 in the narrow one (r16), against 4 and 6 in release 1.0. We read the
cause from the stage's own reports of r16 before changing anything, then judged each change at
the global route of the base outline.

Cause
-----

The congestion figures of r16 (``congestion_figures.txt`` of the stage) put 810 of the 1,096
tracks on Metal3 and 247 on Metal5, and the hot tiles at the west mouths of the lowest channels:
481 and 210 tracks in bank 4's channel, 183 and 55 in bank 0's. The ten worst edges are Metal3
edges of bank 4's channel, 25 of 18 tracks used, crossed by 23 write words of banks 5 and 6,
6 read words and 54 other nets.

The SRAMs close Metal1 to Metal4, and Metal5 runs east-west, so a channel reaches the logic only
through its two mouths. We counted, on the routed DEF of r16, the nets that join a cell or SRAM
pin inside each channel to a pin outside it:

=======  ====================  ======================================================
Channel  Nets across its edge  Of them, from registers of another bank (named cells)
=======  ====================  ======================================================
bank 0   490                   78
bank 1   320                   47
bank 2   265                   17
bank 3   176                   0
bank 4   510                   105
bank 5   328                   30
bank 6   279                   2
bank 7   213                   0
=======  ====================  ======================================================

Bank 4's channel held 879 cells, among them 40 write-word registers of bank 6 and 16 tower
registers of bank 7. Bank 0's held 853, among them 40 tower registers of bank 3 and 17
write-word registers of bank 1. Global placement sees the SRAMs only as area it cannot use. Its
wire model puts a cell between the logic band and the SRAMs above, and the lowest channels are
the first free rows on that line, so they fill with logic of the banks above and of the readout.
Each such wire then passes a mouth twice. The gated netlist of 1.1 has more such registers there
(40 write-word registers in bank 4's channel against 19 in 1.0). With no cell at all in a
channel, its two SRAMs alone bring 301 nets across its edge.

Attempts
--------

Each try started from the same synthesis netlist (commit 068baa0), in a copy of the tree of its
own, with 4 threads. Overflow is against the adjusted capacity, for the first route of the stage
and for its last route after the hold repair. Setup is the flow's, func, slow, at the stage.

.. csv-table::
   :header: Try, Change, "First route", "Last route", Setup (ns)
   :widths: 5, 50, 10, 10, 10

   r16, "release 1.1", "1,064", "1,096", +0.401
   a, "no logic in the lowest channels (placement blockage at 15% density)", 576, 90, +0.382
   b, "a, router limited to 150 rounds without early end", 576, 90, +0.382
   c, "lowest channels at 30% density", 264, 57, +0.521
   d, "a, and the 60 um below the column gap at 20% density", 266, 29, +0.393
   e, "a, and the 100 um below the column gap at 10% density", 440, 82, +0.298
   f, "no logic in the two lowest rows of channels", "4,435", "2,399", -0.591
   g, "d, and the second row of channels at 60% density", "5,751", "3,819", -0.316
   h, "d, and no rows in the column gap beside the lowest SRAMs", 5, 9, +0.144
   i, "h, and the same at the outer edges of both columns", 29, 35, +0.261
   j, "h, and fences of each channel's own cells", 530, 556, +0.351
   k, "fences of each channel's own cells, and the gap foot of h, without a", 0, 1, +0.465

The placer treats a partial blockage of these densities as closed, so a, c, f and g left the
capped channels empty. Emptying the lowest channels (a) removed most of the overflow, but the
displaced logic and the SRAM words then crossed the foot of the column gap. Emptying the second
row as well (f, g) moved the logic of the banks above into the third row of channels. The
router's limit on rounds (b) changed nothing. The narrow outline with the settings of h ended
78 tracks over.

The gap foot carries, on Metal2 and Metal4, the words that leave the lowest channels' inner
mouths. There the rails' via stacks to the TopMetal1 straps (every 75 um) take most of the
vertical tracks of a gcell, and edges with 3 tracks left carried 4 wires. Without rows in the
gap beside the lowest SRAMs there are no such stacks (h).

Try k keeps in each channel only the cells joined to its SRAMs' pins (146 to 226 of 646 to 834
cells), fences them in, and places the rest again from their places, after which the fences are
removed. The nets across a channel's edge fell to 194 to 234 in every channel, and the first
route had no overflow.

Try k became the flow (commit 0f06efa). Built with 8 threads from the 1.2 RTL, it ended 3 tracks
over in each outline (first route 2 and 7). Two variants of the fences were tried and dropped:
fencing every cell joined to a channel's SRAMs wherever it lay, which brought 98 tie cells and
registers from below the lowest SRAMs into their channels (2 tracks in the base, 23 in the narrow
outline), and fencing also the bank's read-word and write-word registers, which pulled registers
of the logic band into the channels (1,270 tracks in the base).

Spare cells and the last tracks
-------------------------------

The spare islands (30 in each outline) moved the residue to 12 tracks in the base and 19 in the
narrow outline, single tracks on gcell edges at the corners of the SRAM columns and on the strap
columns just below the block: Metal2 at (2,124, 943) um, where eight wires met seven free tracks
beside bank 4's lower SRAM, and Metal5 at (1,087, 893 to 929) um, where the rails' via stacks
to the TopMetal1 strap at x = 1,090 um narrow the horizontal tracks. Through both run the words
of the channel mouths and the gap, turning along the block's south edge.

.. csv-table::
   :header: Try, Change, "Base, first", "Base, last", "Narrow, first", "Narrow, last"
   :widths: 5, 50, 10, 10, 10, 10

   l, "k with the spare islands (8 threads)", 9, 12, 15, 19
   m, "l, rows end 8 um further below the SRAM block", 1, 2, 12, 12
   n, "m, every net routed without timing weights", 1, 1, 4, 2

Try m removes two rows below the block, so cell pins and via stacks leave the edges where the
words turn. Try n routes every net alike: with timing weights the critical nets keep the
shortest way past the corners. Both went into the flow (commit 54d5df6). Setup at the stage
fell from +0.543 to +0.268 ns in the base with n, and is repaired on the routed database.

With the balanced clock tree of release 1.2 in the flow, the same settings ended the base
outline 4 tracks over and the narrow one 4 (o), and with the spare gates hung one tree level
higher none and 6 (o'), again on single edges: at the east foot of the SRAM block and, in the
narrow outline, at the north-east corner of the keep-out, where the lane inputs' wires turn
round it (Metal2, Metal4 and Metal5 at (482 to 554, 374 to 389) um). Rows now also end 10 um from the keep-out's north and east edges and 20 um past
the block's outer edges (commit 5b1f20f). Fencing the read-word registers in their channels as
well, tried in the same commit to shorten the narrow outline's SRAM read path, made the
placement swing (1,362 tracks in the narrow outline, 695 in a base variant) and was taken out
again (commit cb00a46).

.. csv-table::
   :header: Try, Change, "Base, first", "Base, last", "Narrow, first", "Narrow, last"
   :widths: 5, 50, 10, 10, 10, 10

   o, "n with the clock tree of release 1.2", 2, 4, 4, 4
   o', "o, spare gates one tree level higher", 0, 0, 5, 6
   p, "o, rows off the keep-out's corner and past the block's outer edges (cb00a46)", 1, 0, 10, 6

The base outline of try p ends with no overflow. The narrow one ends 6 tracks over, no longer at
the keep-out but on five gcell edges beside the south corners of bank 4's lower SRAM (Metal2 at x = 2,110 to 2,131 um, Metal3
at x = 1,318 um, just below the block), none over the full capacity. These are the layouts of
release 1.2 (r20). After four changes at the cause (the channel fences, the gap foot, the rows
below the block with the router's weights, the rows off the keep-out's corner) the remainder is
listed in ``signoff/pending``, the check fails for the narrow outline, and release 1.2 is not
signed off.

Check
-----

The global-route stage now writes ``congestion.rpt`` for its last route in every case, beside the
gcell grid. ``checks/overflow_check`` reads that grid and fails on any edge over the adjusted
capacity or on a layer adjustment looser than release 1.1's (Metal2 0.5, Metal3 0.35, Metal4 and
Metal5 0.1). ``make signoff`` runs it on both outlines. On r16's grids it fails::

    Metal2       28 edges over,     33 tracks over
    Metal3      297 edges over,    810 tracks over
    Metal4        5 edges over,      6 tracks over
    Metal5      168 edges over,    247 tracks over
    FAIL overflow: 1096 tracks over the adjusted capacity (route 1798251022-2533)

and on the narrow outline's ``FAIL overflow: 202 tracks over the adjusted capacity``.
``make overflow-check-fault`` sets one Metal3 edge of a copy of the grid over capacity and passes
only when the check fails on it.
