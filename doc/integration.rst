===============================
Akialoa-CTR integration notes
===============================

Akialoa-CTR is one flat hardened block, ``akialoa_ctr``, delivered in two
outlines from one netlist. The ``base`` outline is for the engineering run and
the ``narrow`` outline for production. The function, clocking and floorplan are
in the specification and the ports and registers in the interface document.

Views
=====

We deliver the same set of views for each outline:

- GDS,
- LEF (abstract with pins, obstructions and the keep-out),
- Liberty for the slow (1.08 V, 125 C), typical (1.2 V, 25 C) and fast (1.32 V,
  -40 C) corners,
- the routed netlist, with the scan chains stitched,
- SPEF for each corner,
- SDC for the ``func`` and ``shift`` modes.

The SRAM's own fast view is characterized at -55 C and is used at the fast
corner as it is.

Outline and pins
================

The base outline is 2,460 x 1,758 um and the narrow one 2,460 x 1,548 um. The
base outline was fixed at RTL freeze from the measured routed area, and the
narrow one gives up a 210 um strip on the north edge.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - ports
     - pins
   * - west
     - Metal3
     - ``in_valid``, ``in_data``
     - 136
   * - east
     - Metal3
     - ``out_valid``, ``out_data``
     - 102
   * - south
     - Metal4
     - APB, ``apb_clk``, ``apb_rst_n``, ``core_clk``, ``core_rst_n``, scan
     - 115
   * - north
     - Metal4
     - ``status_*``, ``irq_conflict``
     - 5

The west pins run lane 0 to 7 from south to north above the keep-out. The south
pins all lie east of the keep-out. The north pins sit in the gap between the two
SRAM columns. Every port is timed against a sg13g2_buf_4 driver and a 20 fF
load, and the chip should stay within those.

The block routes signals on Metal1 to Metal5 only.

Power
=====

The supply pins are north-south TopMetal1 straps. The block does not use
TopMetal2, which belongs to the chip, and the chip joins the straps from its own
TopMetal2 grid. The block's grid is Metal5 west-east straps, denser over the
SRAM rows, and Metal1 followpins with via stacks to TopMetal1.

The static drop limit is 3% per rail, 36 mV at 1.2 V, from the chip's supply to
the cells. The drops of the chip and the block add. We design the block for at
most 18 mV from its TopMetal1 pins and leave 18 mV to the chip. The block's
figure will be measured at sign-off with the workload's activity. It is not
measured yet.

Keep-out
========

The south-west corner, about 540 x 385 um, is kept free for the chip's process
and temperature monitor. It holds no cell and no wire or via on Metal1 to
Metal4, and it has no rows. Metal5 signal wires and TopMetal1 straps of the
block may pass over it without vias. The chip may use Metal1 to Metal4 there. The
corner is at the same place in both outlines.

Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - port
     - func
     - shift
     - notes
   * - ``core_clk``
     - 140.28 MHz
     - 50 MHz
     - own tree from the south pin
   * - ``apb_clk``
     - 50 MHz
     - 50 MHz
     - own tree, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - active low
     -
     - asynchronous assertion, release synchronised inside
   * - ``apb_rst_n``
     - active low
     -
     - asynchronous assertion, release synchronised inside

Each reset must be held for at least four ``apb_clk`` periods (80 ns) with both
clocks running. The resets may be asserted alone or together, and the outcome of
each at the APB port is given in the interface document. The block needs no
reset sequence between them.

Scan
====

Scan uses ``scan_en``, ``scan_mode``, ``scan_in[11:0]`` and ``scan_out[11:0]``, all
on the south edge. There are 12 chains. Chains 0 to 10 are clocked by
``core_clk`` and chain 11 by ``apb_clk``. In scan shift both clocks run at 50 MHz
with ``scan_mode`` held at 1. ``scan_en`` is a timed input with a 10 ns budget in
that mode, and it also drives the test enable of every clock gate. In
``scan_mode`` the resets come straight from their pins. Chain lengths are
561, 561, 560, 562, 561, 561, 561, 561, 561, 561 and 562 flip-flops for chains 0 to 10
and 73 for chain 11 in the routed base netlist (run r04).

Outline change
==============

The narrow outline gives the DAQ readout buffer to the north a full-width strip
of 210 um from our north edge.

- The west, east and south pins keep their exact coordinates and layers.
- The keep-out stays at its corner.
- The north pins keep their order and move south with the edge, together with
  the SRAM block.
- The netlist is the same, and the two final netlists are proved equivalent.

Both outlines deliver the full set of views. A pin comparison between them is
run by the project and shows whether any west, east or south pin moved.

Measured figures
================

The routed base outline holds 54,991 cells, 41.10% of the core less the keep-out (39.17% over
the whole core). Its static drop at the workload's 39.97 mW is 0.195% (2.34 mV) from the
TopMetal1 pins, well inside the block's 18 mV share. Setup slack is +0.669 ns in func at the slow
corner and hold slack +0.065 ns at the fast corner (run r04). The narrow outline routes at
47.43% (run r05) and is not signed off yet. The run records give the rest.
