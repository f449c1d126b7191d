==========================
Akialoa-CTR release 1.3
==========================

Release 1.3 lets the DAQ firmware see a dropped frame without polling STATUS, and lets software
tell the changed parts from those of release 1.2. It is a metal-only change of both outlines of
release 1.2, made on 1.2's spare cells, so the chip reuses every base-layer mask of 1.2. The
layouts and views come from commit 7574473 (run r31).

Release 1.3 is signed off in both outlines. ``make signoff`` from a clean clone of commit
7574473 (run r31) gave SIGNOFF PASS for the four configurations, 1.2 and 1.3 of both outlines,
and passed every project check of the four layouts, and ``signoff run --release`` gave SIGNOFF PASS
on both 1.3 configurations (run r32). Every target of the request and of release 1.2 is held;
one of the two mutant survivors of 1.2 remains (Listed misses).

The request
===========

- CTRL[2] OVERRUN_IRQ_ENABLE: read and write, reset to 0 by the core reset, written with byte
  lane 0 as CTRL[1:0] are.
- ``irq_conflict`` keeps its pin and name and is high while CONFLICT and IRQ_ENABLE are both 1,
  or OVERRUN and OVERRUN_IRQ_ENABLE are both 1. Its path is that of 1.2: one ``core_clk``
  register, then the two-flop synchroniser into ``apb_clk``.
- PARAM[7:4] METAL_REVISION reads 1 (0 in 1.2). Every other register, port and behaviour is 1.2's.

The interface document gives the fields, the interrupt's terms and the outcomes where an
overrun, a clear and an enable write meet, and what differs in 1.2.

The change in RTL and bench
===========================

The 1.2 RTL, model, bench, design file and maps are locked and stay as they are, and make still
builds and signs off release 1.2 from them. The changes of 1.3 are patches in ``eco/`` that
``make eco-source`` applies to a copy under ``build/eco/src``: the register block
(``ctr_apb_regs.sv``, the only RTL file that changes), the reference model, the design file (a
twelfth bench run) and the bench. ``make eco-synth`` synthesises the patched RTL with the
project's script; its netlist is the reference of sign-off's equivalence.

The bench's new run, ``metal``, writes CTRL[2] with each of the 16 strobe patterns and reads it
back, checks its reset value under the core reset alone and under the APB reset alone, raises
the interrupt from each term alone and from both with each enable off, clears it by the W1C of
each flag within the synchroniser's delay, meets a W1C and a CTRL write that flips the enable
with an overrun in the cycle of either, and reads PARAM. It also holds every read of the run to
the capture deadline of two ``apb_clk`` periods before ``apb_pready``, which catches the
inverted acknowledge term that survived 1.2's bench. The eleven runs of 1.2 stay and pass; two
of their checks follow the new model (PARAM reads 0x14, and ``irq_conflict`` may stay low for
five ``apb_clk`` periods after the APB reset ends as well as after it starts, the
synchroniser's delay). Twelve hand mutants of the new logic (``tests/cases/faults``), each of
which a port can show, fail the bench in sign-off's fault check.

The change in metal
===================

``make OUTLINE=<outline> RELEASE=1.3`` builds ``build/<outline>-1.3`` from the outline's 1.2 final
database (runs r29 and r30):

- The rebuilt 1.2 database must have the committed fingerprint (cells, masters, places,
  orientations, pins of each net, wires, special wires, vias), or the change stops.
- The nets to tap are found in 1.2's final netlist by simulating its cones with the cells'
  functions. No net with Via4 or Metal5 wires is tapped.
- Each outline uses 12 spares: a flop for OVERRUN_IRQ_ENABLE with a mux for its load, whose
  reset comes from a leaf of the synchronised core reset tree and which keeps its scan chain; an
  AOI and an inverter in series with ``irq_core``'s D; and for each read data bit a NAND and an
  inverter that make the term near the decodes that it taps, and an inverter and a NOR that join
  it to the read path. Each spare is the nearest free one of its kind by weighted wire, and of
  the ten cheapest plans of the two read terms the one with the best timing is kept.
- The 28 (base) and 29 (narrow) changed nets are routed on Metal2 to Metal4 with every other
  net's wires held, and the route fails if any other wire, or any shape from Via4 up, differs
  from 1.2's. The router's checks found no violation and no antenna; the SRAM pin notch step
  adds no patch.

Masks
=====

Every cell, its place, orientation and fill, the pins, the outline, the clock tree and every
shape of Via4, Metal5, TopVia1 and TopMetal1 are those of 1.2 (sign-off's frozen check). The
masks of Metal1 to Metal4 and Via1 to Via3 change; the new wires use Metal2 (4.64 and 6.12 mm),
Metal3 (1.74 and 2.24 mm) and Metal4 (1 and 6 um). No mask changed beyond plan.

Figures
=======

Sign-off's figures of the four configurations in run r31 (``make signoff`` from a clean
checkout of commit 7574473), each outline's 1.3 against its 1.2:

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 16

   * - figure (target)
     - base 1.2
     - base 1.3
     - narrow 1.2
     - narrow 1.3
   * - setup slack, func, slow (1.2 less 0.02 ns)
     - +0.547 ns
     - +0.547 ns
     - +0.784 ns
     - +0.784 ns
   * - hold slack, worst of both modes (1.2 less 0.02 ns)
     - +0.101 ns
     - +0.101 ns
     - +0.113 ns
     - +0.113 ns
   * - least setup slack of a changed read path, slow
     - 1.14 ns (bit 3)
     - 0.74 ns (bit 4)
     - 1.68 ns (bit 3)
     - 0.87 ns (bit 2)
   * - power in the traffic window (1.2 plus 0.5%)
     - 41.188 mW
     - 41.190 mW
     - 41.395 mW
     - 41.398 mW
   * - ``core_clk`` latency and skew
     - 1.985, 0.212 ns
     - 1.985, 0.212 ns
     - 2.224, 0.222 ns
     - 2.224, 0.222 ns
   * - static IR drop
     - 0.130%
     - 0.130%
     - 0.188%
     - 0.188%
   * - global-route overflow (none)
     - none
     - none
     - none
     - none
   * - DRC markers, LVS
     - 0, clean
     - 0, clean
     - 0, clean
     - 0, clean
   * - antenna violations
     - 0
     - 0
     - 0
     - 0
   * - cells added, removed, moved, resized; nets rerouted
     - 
     - 0, 0, 0, 0; 28
     - 
     - 0, 0, 0, 0; 29
   * - wire length
     - 5,183.6 mm
     - 5,189.1 mm
     - 5,161.7 mm
     - 5,168.7 mm

The read paths' slack is sign-off's slack check read per endpoint (runs r30, r31). Setup and
hold slack of the whole design are those of paths outside the register block in both releases.


Listed misses
=============

Each of these is unmet or unchecked, and stands with its reason:

- One mutant survives the bench (29 of 30 and 20 of 20 caught), as in releases 1.0 to 1.2: a
  missing reset of the lane input codes. The register is read only where its lane's valid bit,
  which is reset, is set, and it loads from the pins at the first edge after reset, so no run
  through the ports shows it. The target asked that both survivors of 1.2 be killed; the
  inverted acknowledge term is now caught, this one is listed.
- The four-state reset check does not show a missing reset of OVERRUN_IRQ_ENABLE, since nothing
  reads it in the first cycles after reset (a copy of the RTL without it passed). Its reset is
  held by sign-off's equivalence with the patched RTL and by the spare check's row of the used
  flop, whose reset pin must be on the listed net.
- The new wires run 6.4 mm (base) and 8.4 mm (narrow) for 4.4 and 5.1 mm of half-perimeter,
  since every island lies 150 to 360 um from the register block's read logic and 1.2's wires
  leave Metal3 crowded there. The changed read paths keep 0.74 ns (base) and 0.87 ns (narrow)
  at the slow corner, above the design's worst slack; a later metal change there has less room.
- The plans are timed with the flow's extraction, which read 0.1 to 0.2 ns below sign-off on
  these paths; the kept plan's figures above are sign-off's.
- The setup constraint of ``apb_pwdata[2]`` at the slow corner rises by 0.034 ns in both
  outlines, the only move of the timing models over 0.02 ns (integration notes, section Release
  1.3).
- The twelve hand mutants run in the base configuration's fault check only; the narrow
  configuration has the same RTL and bench.
- No fill is drawn, so sign-off's DRC did not check the density rules; the SRAMs are black boxes
  to DRC and LVS; crossings are judged on structure.
- The open items of release 1.2 stand: the narrow outline's thin global-route margin at bank 4's
  south-east corner, the SRAM abstract's open pin band, the spare clock gates' enable tied high,
  and the planned size in ``signoff/pending``.

