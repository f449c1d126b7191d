r40: layouts of release 1.5, and the narrow outline's last global-route tracks
=============================================================================

Release 1.5 samples the core reset in one ``apb_clk`` flip-flop before the APB state machine
reads it (commit 3b4b849). Both outlines were built again from synthesis with that netlist
(commit dfa80b6), and ``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of that commit
with an empty build folder.

The base outline
----------------

The base outline's sign-off passed in that run:

::

    SIGNOFF PASS akialoa_ctr: 30 passed; not applicable: lock, frozen, levels, record
    STEP PASS signoff-base

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (r36)
     - release 1.5 (r40)
   * - setup, func, slow, at 6.2375 ns
     - +0.658 ns
     - +0.699 ns
   * - hold, worst of both modes
     - +0.103 ns
     - +0.095 ns
   * - power in the traffic window
     - 46.232 mW
     - 46.233 mW
   * - static IR drop
     - 0.129%
     - 0.206%
   * - ``core_clk`` skew
     - 0.240 ns
     - 0.214 ns
   * - placed cells, standard-cell area
     - 56,444; 867,828 um2
     - 58,464; 881,677 um2
   * - DRC markers, router violations
     - 0, 0
     - 0, 0

The run was stopped after the base outline, because the narrow outline's global route had
failed the project's overflow check in the working tree (below). The later flow changes do not
act on the base outline, and its rebuilt layout is the same (r41).

The narrow outline
------------------

The narrow outline routed with no router violation and met setup and hold in the flow, but its
last global route ended one track over the adjusted capacity:

::

    Metal3        1 edges over,      1 tracks over
        Metal3 gcell at (1087.2, 460.8) um: usage 18 over capacity 17
    FAIL overflow: 1 tracks over the adjusted capacity

The edge lies under the TopMetal1 strap at x = 1,090 um in the logic band, on the crossbar's
west-east words. Along that row of gcells Metal3 carried 16 to 17 of its 17 tracks and Metal5 13
to 14. At the strap columns (x = 340, 1,090, 1,240 and 1,465 um) the rails' via stacks take two to
four tracks of each, and 23 gcells at x = 1,080 to 1,094 um had no horizontal track left. The
narrow outline's logic band is 210 um shorter than the base's for the same traffic. The repairs
at the global route also left the first route of the stage with single tracks over at the
block's foot (y = 727.2 um).

Each try below started from the same netlist, with the same eight threads, and was judged at the
last global route of the stage and then at the routed database. Setup and hold are the flow's
at the ECO stage (setup on 1.232 times the extracted capacitance).

.. list-table::
   :header-rows: 1
   :widths: 6 44 26 24

   * - try
     - change (narrow outline only)
     - last global route
     - routed
   * - r40
     - none
     - 1 track, Metal3 (1087.2, 460.8)
     - setup +0.233, hold +0.061 ns
   * - a
     - logic band stacks under every second strap of each net removed in the grid stage
     - 1 track, Metal4 (2109.6, 727.2)
     - not routed
   * - b
     - a, and rows end 12 um below the block
     - none
     - setup -0.047 ns (hold buffers on ``out_data[23]``)
   * - c
     - rows end 12 um below the block
     - 1 track, Metal2 (324.0, 727.2)
     - not routed
   * - d
     - the stacks of a removed at the global route instead
     - 2 tracks, Metal2 (324.0 and 2109.6, 727.2)
     - setup +0.290, hold +0.100 ns
   * - e
     - d, and rows end 12 um below the block
     - 1 track, Metal2 (316.8, 727.2)
     - setup +0.257, hold +0.087 ns
   * - f
     - e, and the foot's rows end 40 um past the block's outer edges
     - 1 track, Metal2 (324.0, 727.2)
     - not judged
   * - g
     - d, and the foot's rows end 40 um past the block's outer edges
     - none
     - setup +0.367 ns, nine loads on the tree net ``clknet_4_0__f_core_clk``
   * - h
     - g, with the tree stage's fanout fix
     - 3 tracks, (309.6, 1116.0 and 2116.8, 727.2)
     - setup +0.299, hold +0.076 ns
   * - i
     - d, and the stacks of straps within 80 um of a column side removed
     - stopped by the grid's check: 67 rails of the column gap without a stack
     - not routed
   * - j
     - d, the fanout fix, no rows within 40 um of the outer sides beside the lowest SRAMs, and
       the foot's rows 40 um past the outer edges
     - none
     - setup +0.233, hold +0.077 ns
   * - k
     - d, the fanout fix, and no rows within 40 um of the outer sides beside the lowest SRAMs
     - none
     - setup +0.262, hold +0.086 ns

Removing the band's stacks cleared the logic band in every try, but the last tracks then moved
to the gcells just below the lowest SRAMs, at the outer sides of the two columns and at the west
side of the gap. There the write words of the west column and the read words of the east column
turn from the logic band into the strips beside the columns, and every gcell of that row between
x = 280 and 331 um and between 2,073 and 2,138 um used all its Metal2 and Metal4 tracks. The
deeper foot and the longer overhang moved the last track from one side gcell to the next. In try
g the tree stage had hung two SRAM leaves back on one net when it restored each leaf's best tap,
which gave that net nine loads; the restore now keeps the fanout limit (try h onwards). Rows in
the outer strips beside the lowest SRAMs bring cell pins onto the Metal2 that the turning words
need. Without them (tries j and k) the last route had no overflow.

Try k went into the flow (commit 5e2e7bf): the band's stacks come off at the global route
(``flow/rail_stacks.tcl``, with ``band_stack_step`` in ``flow/outline_narrow.tcl``), and the
outer strips have no rows beside the lowest SRAMs within 40 um of the block (``side_foot_width``).
Both are settings of the narrow outline, so the base outline is built as before, and the tree
stage's fanout fix does not act on it. The sign-off of both layouts is run r41.

Not checked here: the tries were not signed off, and try b's fill-margin miss was not followed
further.
