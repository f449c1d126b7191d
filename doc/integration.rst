===============================
Akialoa-CTR integration notes
===============================

Akialoa-CTR is one flat hardened block, ``akialoa_ctr``, delivered in two
outlines from one netlist. The ``base`` outline is for the engineering run and
the ``narrow`` outline for production. The function, clocking and floorplan are
in the specification and the ports and registers in the interface document.
These notes give what the chip needs to place, supply, time and fill the block.

Figures name the run that made them. Release 1.5 lays out both outlines again
from commit 01be21a, with the netlist in which one ``apb_clk`` flip-flop
samples the core reset, and keeps the speed grade of release 1.4 (``core_clk``
at 6.2375 ns, 160.32 MHz). Run r41 is ``make signoff`` on a clean clone of that
commit, and gives the sign-off figures of both layouts. The clock, port and
fill figures and the generated tables come from the views of the same layouts
(``make integration``), and are also named r41. The power at the 140.28 MHz
operating clock and at the fast corner comes from sign-off's power check alone
on these layouts (run r42). Figures of earlier releases appear only where
these notes compare with them.

The head of main builds only release 1.5. Release 1.4 was last built and
signed off from a clean clone of commit e15b37e (run r38), and releases 1.2 and
1.3 build at commit 9ee5e7c, together with their views and the integration
notes that cover them.

Views
=====

``make OUTLINE=base views`` and ``make OUTLINE=narrow views`` write the views of
an outline into ``build/<outline>/views`` from its routed database. They only
read the final database, so they are rebuilt whenever the layout is.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - contents
   * - GDS
     - ``akialoa_ctr.gds``
     - the routed layout merged with the cells' and SRAMs' layouts
   * - LEF
     - ``akialoa_ctr.lef``
     - pins, obstructions and the L-shaped footprint (see Keep-out)
   * - Liberty
     - ``akialoa_ctr_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing model of the ``func`` mode at each corner
   * - netlist
     - ``akialoa_ctr.v``
     - the routed netlist with the scan chains stitched
   * - SPEF
     - ``akialoa_ctr_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - parasitics of the routed layout at each corner
   * - SDC
     - ``akialoa_ctr_func.sdc``, ``akialoa_ctr_shift.sdc``
     - constraints of each mode, with every value resolved
   * - boundary exceptions
     - ``akialoa_ctr_boundary.sdc``
     - the exceptions and held values at the ports, with their reasons

The corners are slow (1.08 V, 125 C), typical (1.2 V, 25 C) and fast (1.32 V,
-40 C). The SRAM's own fast view is characterized at -55 C and is used at the
fast corner as it is.

The extraction rules of the kit are nominal. Sign-off reads the slow corner
with 1.12 times their capacitance and the fast corner with 0.88 times, and the
SPEF views carry the same factors in their capacitance unit.

The constraints of the project source a file of the sign-off installation that
places the port budgets at the mean clock arrival of the registers. The SDC
views hold the result instead. Each mode is read with the three corners and
their parasitics loaded, so each clock's budgets refer to the one register whose
clock arrival lies nearest the mean at every corner (``-reference_pin``). The
views name the port driver by its cell alone and refer to no file. The make rule
fails if a view sources a file or names the installation.

.. list-table:: Reference registers of the SDC views (r41)
   :header-rows: 1

   * - outline
     - clock
     - reference register clock pin
   * - base
     - ``core_clk``
     - ``banks[2].accum.write_word[6]$_DFF_PP0_/CLK``
   * - base
     - ``apb_clk``
     - ``registers.acknowledge_sync.stage_first$_DFF_PP0_/CLK``
   * - narrow
     - ``core_clk``
     - ``tower_map.entries[44].primary_field[1]$_DFFE_PP0P_/CLK``
   * - narrow
     - ``apb_clk``
     - ``registers.state[0]$_DFFE_PP0P_/CLK``

The ``func`` and ``shift`` views of an outline name the same registers. The
``func`` view times ``core_clk`` at the speed grade's period of 6.2375 ns.

Each Liberty view comes from a session that holds only its own corner's
libraries and parasitics, and is written from the ``func`` view without the port
drivers. The timing models carry no path exception at the ports. These are
listed, each with its reason, in ``akialoa_ctr_boundary.sdc`` and under Boundary
exceptions below.

Read back on the views alone at 6.2375 ns, the functional timing of the base is
+0.445 ns of setup slack at the slow corner and +0.106 ns of hold slack at the
fast corner. The narrow outline gives +0.360 ns and +0.091 ns (both r41).
Sign-off's own extraction gives more setup slack (table under Release 1.4).

The LEF and the three Liberty views of each outline are also kept in the
repository, in ``views/base`` and ``views/narrow``, with the spare cell table
and the fingerprint of the final DEF. ``make OUTLINE=<outline> views-commit``
copies them there, and sign-off's rebuilt check compares them with the views
just built. Each file says in its first line that it is generated and by which
make target. Release 1.3's abstract of each outline stays in
``views/base-1.3`` and ``views/narrow-1.3`` as the reference of
``checks/lef_compare`` (see Release 1.4), and nothing writes there.

Outline
=======

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - narrow
   * - die (um)
     - 2,460 x 1,758
     - 2,460 x 1,548
   * - core (um)
     - 2,439.84 x 1,735.02, from (10.08, 11.34)
     - 2,439.84 x 1,523.34, from (10.08, 11.34)
   * - keep-out (um)
     - 540 x 385 at the south-west corner
     - the same
   * - standard cells without fill and decap (um2)
     - 881,677
     - 877,921
   * - budget of the standard cells (um2)
     - 927,600
     - 918,700
   * - SRAMs (um2)
     - 807,826
     - 807,826
   * - utilization, keep-out excluded
     - 41.86%
     - 47.84%
   * - utilization over the whole core
     - 39.91%
     - 45.36%

Cell areas and utilization are the floorplan check's (over the core,
sign-off's), on the final layouts of run r41. Utilization is the area of the
standard cells (without fill and decap) and the SRAMs over the core area less
the keep-out, which takes 198,010 um2 of the core. The budget is the cell area
at which utilization would reach its upper bound, 2 points over the planned 41%
and 47%. The floorplan check fails above it, and growth past it would need a
new plan. The narrow outline gives the DAQ readout buffer to the north a
full-width strip of 210 um from our north edge. It is laid out from the base's
stitched netlist.

Pins
====

The pin tables of both outlines are generated from the final DEF and are given
under Generated tables at the end. All signal pins lie on the die edge, the
lane pins on Metal3 and the others on Metal4.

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
SRAM columns. The west, east and south pins have the same coordinates in both
outlines. The north pins keep their order and are 210 um lower in the narrow
outline.

Keep-out
========

The south-west corner, from (0, 0) to (540, 385) um in the block's
coordinates, is kept for the chip's process and temperature monitor. It is at
the same place in both outlines. The block has no cell, no row and no wire or
via on Metal1 to Metal4 there.

The chip may place the monitor in the corner and route it on Metal1 to Metal4.
The LEF shows this in two ways:

- Its obstructions on Metal1 to Metal4 cover the die less the corner, as two
  rectangles, (0, 385) to the north-east corner and (540, 0) to (die width, 385).
- The OVERLAP layer gives the block's footprint as the same two rectangles, so
  the monitor's cell may overlap the block's bounding box there.

Metal5 and TopMetal1 stay obstructed over the whole die, the corner included.
Three VDD and four VSS straps of TopMetal1 cross the corner without vias, and
the block's Metal5 signal wires may cross it too. The chip's monitor must
therefore stay below Metal5.

``checks/lef_keepout`` reads the LEF of an outline and fails on any obstruction
or pin shape on Metal1 to Metal4 or their vias inside the keep-out, and on a
footprint that covers it. ``make lef-keepout-fault`` shows it failing on a copy
with a Metal2 obstruction and on a copy with a pin moved into the corner.

Power
=====

The supply pins are north-south TopMetal1 straps, 4 um wide, every 150 um for
each net (tables under Generated tables). The block does not use TopMetal2,
which belongs to the chip, and the chip joins the straps from its own TopMetal2
grid. Below the straps the block has Metal5 west-east straps, denser over the
SRAM rows, and Metal1 followpins with via stacks to TopMetal1. The two straps
within 40 um of an SRAM column's side (VDD at x = 1,315.08 um and VSS at
x = 2,140.08 um) have no stacks to the rails, which keeps their tracks for the
channels' words. In the narrow outline the rails of the logic band, below the
SRAM block, have stacks only under every second strap of each net, because the
crossbar's west-east words need the Metal3 and Metal5 tracks that the stacks
take at every strap column. Every rail reaches TopMetal1 through at least one
stack of its own net, which the flow checks.

The static drop limit is 3% per rail, 36 mV at 1.2 V, from the chip's supply to
the cells. The drops of the chip and the block add, so the limit is shared. The
block takes at most 1.5% (18 mV) from its TopMetal1 pins and leaves 1.5% to the
chip's grid down to the straps.

.. list-table:: Static drop (r41)
   :header-rows: 1

   * - outline
     - block's share
     - measured drop
     - at the power of
   * - base
     - 1.5% (18 mV)
     - 0.206% (2.48 mV)
     - 46.23 mW
   * - narrow
     - 1.5% (18 mV)
     - 0.359% (4.31 mV)
     - 46.61 mW

Sign-off computes the drop with ideal supplies on the TopMetal1 pins (16 shapes
of VDD and 17 of VSS in the base outline), at the power of its simulated
workload at the signed-off period of 6.2375 ns. That power is taken over the
workload's traffic, where every lane is valid. The window is in ns, so it
depends on the period. ``flow/capture_duty.py`` finds it from 5,954.2 to
14,936.9 ns on the workload run at 6.2375 ns, which is 1,441 ``core_clk``
edges, and from 6,475.8 to 16,597.5 ns on the run at 7.1286 ns.

.. list-table:: Power in the workload's traffic window, typical corner (mW)
   :header-rows: 1

   * - outline
     - 160.32 MHz, grade window (r41)
     - goal at 160.32 MHz
     - 140.28 MHz, operating window (r42)
   * - base
     - 46.233
     - 48.49
     - 40.988
   * - narrow
     - 46.609
     - 48.73
     - 41.318

The figure at 160.32 MHz is sign-off's, in the grade's window. Its goal is
release 1.3's figure times the clock ratio 8/7 plus 3% for sizing. The figure
at 140.28 MHz comes from sign-off's power check alone on the same layouts, with
the constraints and the workload at 7.1286 ns and that period's window
(``make OUTLINE=<outline> power-operating``). The power over the whole workload
run, map writes and register reads included, and the share of the spare cells
were not measured for release 1.5.

Supply current density
----------------------

``checks/current_density`` compares the direct current of every piece of the
supply grid with the technology LEF's ``DCCURRENTDENSITY AVERAGE`` of its layer:
1 mA/um on Metal1, 2 mA/um on Metal2 to Metal5, 15 mA/um on TopMetal1,
0.4 mA per cut on Via1 to Via4 and 1.4 mA per cut on TopVia1. It reads the
current tables that sign-off's drop check writes for VDD and VSS, so the
currents are those of the drop: the typical corner (1.2 V, 25 C), the power of
the workload's traffic window at 6.2375 ns, and the TopMetal1 pins as ideal
supplies. A row of a table is a piece of one layer's metal between two nodes of
the drop solver's network, judged over its drawn width from the final DEF (a
followpin rail, a strap, an SRAM supply pin), or one via array, judged over its
number of cuts. ``make signoff`` runs the check on both outlines, and also
with the currents scaled to the fast corner (1.32 V, -40 C) by the ratio
of the block's power there, from sign-off's power check alone on the same
workload and window, to its power at the typical corner.

.. list-table:: Worst current density over its limit (r41, at 7.1286 ns with the power of r42)
   :header-rows: 1

   * - outline
     - typical, 6.2375 ns
     - fast, 6.2375 ns
     - typical, 7.1286 ns
     - fast, 7.1286 ns
   * - base: current scale
     - 1 (46.233 mW)
     - 1.2178 (56.303 mW)
     - 0.8866 (40.988 mW)
     - 1.0798 (49.921 mW)
   * - base: worst ratio (margin)
     - 0.321 (x3.12)
     - 0.391 (x2.56)
     - 0.285 (x3.51)
     - 0.347 (x2.89)
   * - narrow: current scale
     - 1 (46.609 mW)
     - 1.2164 (56.694 mW)
     - 0.8865 (41.318 mW)
     - 1.0784 (50.263 mW)
   * - narrow: worst ratio (margin)
     - 0.273 (x3.66)
     - 0.332 (x3.01)
     - 0.242 (x4.13)
     - 0.295 (x3.39)

The scale is the block's power in that column over its power in the drop run
(typical corner, 6.2375 ns). Each power is sign-off's power check on the
workload's traffic window at that clock, and the check scales every current by
it (``make current-density-fast`` and ``make current-density-operating``). The
margin is the limit over the worst density. At the grade the grid keeps at
least 2.5 times its current in both outlines, and at the operating clock 2.8
times, at the fast corner's power.

The worst piece of each outline is a VDD Metal1 rail (0.44 um) beside the via
stack that feeds it. In the base outline it lies in bank 7's channel, at the
strap at x = 1,465 um (y = 1,633 um), and carries 0.141 mA. In the narrow
outline it lies in the logic band, at the strap at x = 1,015 um (y = 151 um),
and carries 0.120 mA, since there only every second strap of each net keeps
its stacks (see Power). The via stacks from the rails to TopMetal1 carry up to
0.115 mA in the base and 0.130 mA in the narrow outline, which is at most
0.032 of the limit on Via1 to Via4 (10 cuts) and 0.023 on TopVia1 (4 cuts).
The Metal5 straps over the SRAMs reach 0.004 of their limit and the SRAMs'
Metal4 supply pins 0.003. The currents in the TopMetal1 straps are zero in the
tables, since the straps are the block's pins and the drop takes them as ideal
supplies. Their current comes from the chip's grid: even the whole block's
current at the fast corner's power, 47.2 mA in the narrow outline, in one 4 um
strap would be 0.79 of its 60 mA limit. The currents are scaled by the ratio of
the powers. The supply current itself grows less, since the same power is drawn
at 1.32 V instead of 1.2 V, so the fast-corner figures hold about 10% of margin
beyond what they show. The LEF gives its limits without a temperature, and the
figures compare with them as written. A chip whose rules derate the limits at
its junction temperature scales these margins by that derating.

Not checked: signal and clock nets carry alternating current, for which the
technology LEF gives no limit, so neither sign-off nor the project checks their
current density. The supply pins' fingers inside the standard cells are the
cell library's metal and are judged at the width of the rail that they join.
The currents leave out glitch power, which sign-off's power check does not
count.

Clocks
======

``core_clk`` and ``apb_clk`` enter on the south edge and have their own trees.
They are asynchronous to each other. The insertion delay below counts from the
block's clock pin to the clock pins of the flip-flops, as the mean of the early
and late arrival with 5% OCV, in the views with their parasitics. The spread is
the latest less the earliest flip-flop.

.. list-table:: Clock insertion delay (r41)
   :header-rows: 1

   * - outline
     - clock
     - corner
     - mean (ns)
     - earliest (ns)
     - latest (ns)
     - spread (ns)
   * - base
     - ``core_clk``
     - slow
     - 2.206
     - 2.135
     - 2.328
     - 0.193
   * - base
     - ``core_clk``
     - typical
     - 1.370
     - 1.315
     - 1.450
     - 0.134
   * - base
     - ``core_clk``
     - fast
     - 0.896
     - 0.852
     - 0.950
     - 0.098
   * - base
     - ``apb_clk``
     - slow
     - 0.563
     - 0.559
     - 0.573
     - 0.013
   * - base
     - ``apb_clk``
     - typical
     - 0.349
     - 0.348
     - 0.353
     - 0.006
   * - base
     - ``apb_clk``
     - fast
     - 0.227
     - 0.225
     - 0.229
     - 0.003
   * - narrow
     - ``core_clk``
     - slow
     - 2.031
     - 1.951
     - 2.146
     - 0.195
   * - narrow
     - ``core_clk``
     - typical
     - 1.265
     - 1.199
     - 1.356
     - 0.156
   * - narrow
     - ``core_clk``
     - fast
     - 0.835
     - 0.776
     - 0.906
     - 0.130
   * - narrow
     - ``apb_clk``
     - slow
     - 0.506
     - 0.497
     - 0.512
     - 0.015
   * - narrow
     - ``apb_clk``
     - typical
     - 0.325
     - 0.322
     - 0.328
     - 0.006
   * - narrow
     - ``apb_clk``
     - fast
     - 0.225
     - 0.224
     - 0.226
     - 0.003

Both outlines have 6,233 flip-flops on ``core_clk``, 60 of them spare, and 74
on ``apb_clk`` (r41). No spare flip-flop is used.

The sixteen SRAM clock pins are clocked ahead of the flip-flops, as planned, so
that the read path gains time and the hold at the SRAM inputs is eased.

.. list-table:: SRAM clock pins (r41)
   :header-rows: 1

   * - outline
     - corner
     - SRAM clock arrival (ns)
     - spread (ns)
     - ahead of the flip-flops' mean (ns)
   * - base
     - slow
     - 1.258 to 1.534
     - 0.276
     - 0.672 to 0.949
   * - base
     - typical
     - 0.779 to 0.967
     - 0.187
     - 0.403 to 0.590
   * - base
     - fast
     - 0.511 to 0.641
     - 0.130
     - 0.255 to 0.385
   * - narrow
     - slow
     - 1.080 to 1.247
     - 0.167
     - 0.784 to 0.950
   * - narrow
     - typical
     - 0.668 to 0.794
     - 0.126
     - 0.472 to 0.597
   * - narrow
     - fast
     - 0.439 to 0.533
     - 0.094
     - 0.302 to 0.396

These leads are taken between mean arrivals in the views. The flow's report,
which takes each SRAM's late arrival with the 5% derate against the
flip-flops' mean, puts them at 0.51 to 0.81 ns in the base and 0.64 to 0.82 ns
in the narrow outline at the slow corner (r41). The specification (Speed grade)
derives the bounds of the lead from that report. In the base outline the SRAMs
of banks 3 and 7 have the least lead, 0.51 to 0.54 ns.

Port timing
===========

Every port is timed against a sg13g2_buf_4 driver and a 20 fF load, and the
chip should stay within those. The budgets of the specification (lane inputs
2.85 ns, lane and status outputs 3.2 ns, APB 10 ns) count from the mean clock
arrival at the registers, so they already hold the block's insertion delay.

The tables give the same timing as seen from the chip, in ns from the rising
edge at the block's own clock pin, with the 210 ps setup and 50 ps hold
uncertainty and 5% OCV of the views. An input launched at an edge must reach the
pin no later than the latest arrival and no earlier than the earliest arrival
after that edge. Note that the earliest arrival is a hold time after the edge,
since the block's registers see the edge later than its pin. An output is valid
at the latest time after its edge and holds its previous value until the
earliest time.

.. list-table:: Inputs, ns after the edge at the clock pin (slow / typical / fast), r41
   :header-rows: 1

   * - outline
     - ports
     - budget
     - latest arrival
     - earliest arrival
   * - base
     - ``in_*``
     - 2.85 ns, ``core_clk``
     - 6.787 / 6.481 / 6.311
     - 1.411 / 0.884 / 0.586
   * - base
     - APB inputs
     - 10 ns, ``apb_clk``
     - 17.663 / 18.486 / 18.953
     - 0.170 / 0.132 / 0.097
   * - narrow
     - ``in_*``
     - 2.85 ns, ``core_clk``
     - 6.473 / 6.305 / 6.213
     - 1.233 / 0.788 / 0.540
   * - narrow
     - APB inputs
     - 10 ns, ``apb_clk``
     - 17.908 / 18.661 / 19.092
     - 0.110 / 0.109 / 0.099

.. list-table:: Outputs, ns after the edge at the clock pin (slow / typical / fast), r41
   :header-rows: 1

   * - outline
     - ports
     - budget
     - valid after
     - held until
   * - base
     - ``out_*``, ``status_*``
     - 3.2 ns, ``core_clk``
     - 4.014 / 2.438 / 1.570
     - 2.946 / 1.825 / 1.190
   * - base
     - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``, ``irq_conflict``
     - 10 ns, ``apb_clk``
     - 2.920 / 1.724 / 1.045
     - 1.012 / 0.627 / 0.410
   * - narrow
     - ``out_*``, ``status_*``
     - 3.2 ns, ``core_clk``
     - 3.828 / 2.323 / 1.451
     - 2.515 / 1.552 / 1.018
   * - narrow
     - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``, ``irq_conflict``
     - 10 ns, ``apb_clk``
     - 2.632 / 1.574 / 0.976
     - 0.950 / 0.598 / 0.402

The figures are taken with ``core_clk`` at 6.2375 ns. The latest arrival of the
lane inputs counts to the next edge, so it lies 0.891 ns later when the chip
times the block at its operating period of 7.1286 ns. The other figures do not
depend on the period. Against the budgets, the least setup slack at a port is
0.901 ns in the base and 0.986 ns in the narrow outline, both at the lane
outputs at the slow corner. The least hold slack is 0.114 ns in the base, at
the APB inputs, and 0.091 ns in the narrow outline, at the lane outputs, both
at the fast corner.

In the ``shift`` mode every port but ``scan_mode`` has a 10 ns input or output
budget on its 20 ns clock, and ``scan_en`` is timed with it. The shift view gives
these, and the Liberty views do not cover that mode.

Boundary exceptions
===================

The timing models leave out every exception at the ports, and they are written
with ``scan_mode`` and ``scan_en`` held at 0. The chip applies these lines to
the block instance's pins, in the ``func`` mode unless stated.

.. list-table::
   :header-rows: 1

   * - mode
     - constraint
     - reason
   * - func
     - ``set_case_analysis 0 [get_ports scan_mode]``
     - functional operation never enters scan mode, so every reset synchroniser
       drives its synchronised output
   * - func
     - ``set_case_analysis 0 [get_ports scan_en]``
     - scan shift is its own mode, so every flip-flop takes its functional input
       and every clock gate follows its functional enable
   * - func
     - ``set_max_delay 6.2375 -ignore_clock_latency -from [get_ports {core_rst_n apb_rst_n}]``
     - both resets are asserted asynchronously and reach the clears of their
       reset synchronisers, which take care of the release. ``core_rst_n`` also
       clears a reset synchroniser on the APB side, whose output reaches the D
       pin of one ``apb_clk`` flip-flop, the only register that samples the
       assertion. The bound keeps the wiring from the pins to the clears and to
       that D pin short.
   * - func
     - ``set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}]``
     - an input with no clock has no hold to meet
   * - func
     - ``set_false_path -to [get_ports {scan_out[*]}]``
     - the chain outputs carry data only while shifting, which the ``shift``
       mode times
   * - shift
     - ``set_case_analysis 1 [get_ports scan_mode]``
     - the tester keeps scan mode on for the whole test, so the resets come
       straight from their pins

Inside the block the paths from the reset pins end within 1.115 ns at the slow
corner in the base and 1.061 ns in the narrow outline, against the bound of one
``core_clk`` period of 6.2375 ns (r41). The clock crossings inside the block
carry their own bounds and need nothing at the chip.

Resets
======

``core_rst_n`` and ``apb_rst_n`` are active low, asserted asynchronously and
released through reset synchronisers in their own clock. Each reset must be held
for at least four ``apb_clk`` periods (80 ns) with both clocks running. The
resets may be asserted alone or together, and the outcome of each at the APB
port is given in the interface document. The block needs no reset sequence
between them.

Scan
====

Scan uses ``scan_en``, ``scan_mode``, ``scan_in[11:0]`` and ``scan_out[11:0]``,
all on the south edge. Chains 0 to 10 are clocked by ``core_clk`` and chain 11
by ``apb_clk``, and no chain crosses between the clocks. In scan shift both
clocks run at 50 MHz with ``scan_mode`` held at 1. ``scan_en`` also drives the
test enable of every clock gate. In ``scan_mode`` the resets come straight from
their pins. The chain lengths of each outline are listed under Generated
tables. Both outlines have 566 flip-flops in each of chains 0, 5 and 8, 567 in
each of chains 1, 3, 6, 7, 9 and 10, 565 in chain 2, 568 in chain 4 and 74 in
chain 11 (r41). The 60 spare flip-flops are on the ``core_clk`` chains.

Spare cells
===========

Each outline carries 30 islands of spare cells for a later metal-only change,
about 1% of its placed cells. The islands lie on a staggered lattice over the
standard-cell rows, so that every row segment, in the channels and strips too,
lies within 150 um of an island's centre. None lies in an SRAM channel, within
40 um of a channel's mouth, at the foot of the column gap, over an SRAM or in
the keep-out. Three islands stand in the column gap, the only rows that no
other island reaches. Both outlines hold the same cells under the same names,
each placed on its own rows, and ``views/<outline>/spares.csv`` lists every one
with its cell, place and island (written by ``make views``). No spare cell is
used, so every island holds its full set, 570 spare cells in each outline
(r41).

.. list-table:: One island, ``spare_<island>_*``
   :header-rows: 1

   * - cells
     - names
     - connections
   * - 2 ``sg13g2_sdfrbpq_1``
     - ``flop0``, ``flop1``
     - D tied low, RESET_B tied high, SCE on ``scan_en``, SCD and Q in a scan
       chain, CLK from the island's clock gate through ``clock_buffer*``
   * - 1 ``sg13g2_slgcp_1``
     - ``gate``
     - CLK on the ``core_clk`` tree, GATE tied high, SCE on ``scan_en``
   * - ``nand2_1``, ``nor2_1``, 2 ``inv_1``, ``a21oi_1``, ``o21ai_1``,
       ``xor2_1``, ``mux2_1``, ``buf_1``
     - ``nand0``, ``nor0``, ``inverter0``, ``inverter1``, ``aoi0``, ``oai0``,
       ``xor0``, ``mux0``, ``buffer0``
     - inputs tied low, outputs open
   * - 3 ``sg13g2_antennanp``
     - ``diode0`` to ``diode2``
     - unconnected
   * - 3 ``sg13g2_tielo``, 1 ``sg13g2_tiehi``
     - ``tielo0`` to ``tielo2``, ``tiehi0``
     - at most eight pins each

The spare flip-flops are clocked in every mode, so that full scan and the
clock checks hold with them in. Their gate's functional enable is tied high
rather than low: with the enable low, the functional mode's constant on
``scan_en`` stops their clock and leaves them unclocked. A change that needs a
gated register can move GATE to its own enable. The spares, their ties and
their clock are routed, and the repairs of the flow leave them as they are.

For a metal-only change, an input is taken off its tie net and joined to the
new signal, and an output is routed to its new loads. A spare flip-flop keeps
its place in its scan chain. Such a change cannot add cells, so a long new
wire that breaks the antenna rule is mended with the island's diodes or by a
change of layer. The check ``checks/spare_check`` counts the spares of each
kind in each island, their ties, clocks and chains, and their spread.

A metal-only change starts from the outline's final database, whose
fingerprint is committed in ``views/<outline>/fingerprint.txt``, and is built
in ``build/<outline>-metal`` (``make RELEASE=metal``). These scripts were not
run on release 1.4 or 1.5, and their tap finder and connect script still hold
release 1.3's change.

The SRAM's abstract ends each Metal2 pin 0.26 um inside the macro, while its
layout carries the pin's Metal2 0.26 um further in. A route that ends a wire in
that band beside a pin of the same net leaves a Metal2 notch that the router
does not see; the ECO stage's patch step (``flow/sram_notches.tcl``) fills such
gaps and must run after the route of a metal-only change too.

Release 1.4
===========

Release 1.4 made the block a speed grade of release 1.3, and release 1.5 keeps
it. Both outlines close at the slow corner with ``core_clk`` at 6.2375 ns
(160.32 MHz), four times the bunch clock. The chip's production test screens
every part at that clock, so each part shipped keeps about 14% of frequency
margin at its 140.28 MHz operating clock.

.. list-table:: Sign-off slack at 6.2375 ns (r41)
   :header-rows: 1

   * - outline
     - setup (ns)
     - hold, worst of both modes (ns)
     - worst SRAM read (ns)
   * - base
     - +0.699
     - +0.095
     - +0.711
   * - narrow
     - +0.445
     - +0.109
     - +0.445

The narrow outline's worst setup path is an SRAM read, from bank 0's
``A_DOUT[0]`` to its read register. In the base outline it runs through the
crossbar, 0.012 ns below the worst SRAM read.

Screen
------

The screen is functional, through the ports. The tester drives the block's own
cadence at 160.32 MHz, six data cycles and one idle cycle per pair of
crossings, as at the operating clock. A cadence locked to the bunch clock would
give three data cycles and one idle cycle per crossing at 160.32 MHz. Its first
idle then comes inside a pair, so the unchanged function sets FRAMING in every
pair and ``status_error`` is high on every good part, although no frame is
lost. The screen must therefore not use a bunch-locked cadence. Scan shift
stays at 50 MHz, and scan capture at speed is not part of the grade.

Function and firmware
---------------------

The registers are those of release 1.3, so the firmware facts of 1.3 hold:

- CTRL[2] OVERRUN_IRQ_ENABLE is read and write, written with byte lane 0 and
  cleared by the core reset.
- ``irq_conflict`` is high while CONFLICT and IRQ_ENABLE are both 1, or OVERRUN
  and OVERRUN_IRQ_ENABLE are both 1. With CTRL[2] at 0 it behaves as in 1.2.
- PARAM reads 0x14 (METAL_REVISION 1), and 0x04 in 1.2. Software can
  therefore tell 1.2 from the later releases, but not 1.3, 1.4 and 1.5 apart.

Abstract
--------

The outlines, the keep-out, the pins and the abstract geometry are those of
1.3, which are those of 1.2. ``checks/lef_compare`` holds each outline's
abstract (``views/<outline>/akialoa_ctr.lef``) to the committed 1.3 one
(``views/<outline>-1.3/akialoa_ctr.lef``). They are equal in size, pins (names,
directions, uses, layers and rectangles), obstructions and supply pins (r41).
Only the ANTENNA statements differ, because they come from the routing.

.. list-table:: ANTENNA statements in the abstract
   :header-rows: 1

   * - outline
     - release 1.3
     - release 1.5 (r41)
   * - base
     - 1,897
     - 1,985
   * - narrow
     - 2,037
     - 1,987

The chip floorplan therefore takes the block unchanged, but the chip's antenna
check must read the figures of the abstract that it places.

Release 1.5
===========

Release 1.5 differs from release 1.4 only in how the APB side takes the core
reset. One ``apb_clk`` flip-flop samples it, and every other APB register acts
on it at the same edge. The interface document (Resets during APB transfers)
gives every outcome. Those that differ from release 1.4 are:

- An access that waits with ``apb_pready`` low when the core reset asserts ends
  with PSLVERR at the second ``apb_clk`` rising edge after ``core_rst_n`` falls
  (the third if the sampling flip-flop goes metastable), or with OKAY at an
  earlier edge, the first (or the second if that flip-flop goes metastable), if
  its acknowledge is seen there.
- An access whose setup phase is sampled at one of the first four ``apb_clk``
  rising edges after ``core_rst_n`` rises may end with PSLVERR and no effect, or
  with OKAY.

Each reset must still be held for at least 80 ns (see Resets). Every other port
and register behaves as in release 1.4, and PARAM still reads 0x14, so software
cannot tell 1.5 from 1.4 by PARAM.

Both outlines are new layouts of one new netlist, so every mask of the block
changes, and the chip must take every view of release 1.5: the GDS, the LEF
with its new antenna figures (see Release 1.4), the Liberty, SPEF, netlist and
SDC views, whose reference registers are new (see Views), and the boundary
exceptions, whose reason for the reset bound now names the sampling flip-flop.
The outlines, keep-out, pins and abstract geometry do not change, so the chip
floorplan takes the block as it is.

Timing against release 1.4
--------------------------

The tables compare the clock insertion and the port timing of the 1.5 views
(run r41) with those of 1.4 (run r35), both with ``core_clk`` at 6.2375 ns.
Each figure is defined as under Clocks and Port timing. Moves over 0.1 ns are
in bold, and the chip must re-time each of them with the release 1.5 views.

.. list-table:: Clock insertion delay, release 1.4 -> release 1.5 (difference), ns
   :header-rows: 1

   * - outline
     - clock
     - corner
     - mean
     - earliest
     - latest
     - spread
   * - base
     - ``core_clk``
     - slow
     - 2.143 -> 2.206 (+0.063)
     - 2.072 -> 2.135 (+0.063)
     - 2.268 -> 2.328 (+0.060)
     - 0.195 -> 0.193 (-0.002)
   * - base
     - ``core_clk``
     - typical
     - 1.324 -> 1.370 (+0.046)
     - 1.273 -> 1.315 (+0.042)
     - 1.428 -> 1.450 (+0.022)
     - 0.155 -> 0.134 (-0.021)
   * - base
     - ``core_clk``
     - fast
     - 0.859 -> 0.896 (+0.037)
     - 0.819 -> 0.852 (+0.033)
     - 0.948 -> 0.950 (+0.002)
     - 0.129 -> 0.098 (-0.031)
   * - base
     - ``apb_clk``
     - slow
     - 0.567 -> 0.563 (-0.004)
     - 0.560 -> 0.559 (-0.001)
     - 0.580 -> 0.573 (-0.007)
     - 0.021 -> 0.013 (-0.008)
   * - base
     - ``apb_clk``
     - typical
     - 0.349 -> 0.349 (+0.000)
     - 0.345 -> 0.348 (+0.003)
     - 0.358 -> 0.353 (-0.005)
     - 0.013 -> 0.006 (-0.007)
   * - base
     - ``apb_clk``
     - fast
     - 0.226 -> 0.227 (+0.001)
     - 0.223 -> 0.225 (+0.002)
     - 0.232 -> 0.229 (-0.003)
     - 0.010 -> 0.003 (-0.007)
   * - narrow
     - ``core_clk``
     - slow
     - 2.108 -> 2.031 (-0.077)
     - 2.022 -> 1.951 (-0.071)
     - 2.215 -> 2.146 (-0.069)
     - 0.193 -> 0.195 (+0.002)
   * - narrow
     - ``core_clk``
     - typical
     - 1.316 -> 1.265 (-0.051)
     - 1.259 -> 1.199 (-0.060)
     - 1.397 -> 1.356 (-0.041)
     - 0.137 -> 0.156 (+0.019)
   * - narrow
     - ``core_clk``
     - fast
     - 0.863 -> 0.835 (-0.028)
     - 0.823 -> 0.776 (-0.047)
     - 0.933 -> 0.906 (-0.027)
     - 0.109 -> 0.130 (+0.021)
   * - narrow
     - ``apb_clk``
     - slow
     - 0.595 -> 0.506 (-0.089)
     - 0.586 -> 0.497 (-0.089)
     - **0.614 -> 0.512 (-0.102)**
     - 0.028 -> 0.015 (-0.013)
   * - narrow
     - ``apb_clk``
     - typical
     - 0.368 -> 0.325 (-0.043)
     - 0.364 -> 0.322 (-0.042)
     - 0.376 -> 0.328 (-0.048)
     - 0.012 -> 0.006 (-0.006)
   * - narrow
     - ``apb_clk``
     - fast
     - 0.237 -> 0.225 (-0.012)
     - 0.234 -> 0.224 (-0.010)
     - 0.240 -> 0.226 (-0.014)
     - 0.006 -> 0.003 (-0.003)

.. list-table:: Port timing, release 1.4 -> release 1.5 (difference), ns after the edge at the clock pin
   :header-rows: 1

   * - outline
     - ports
     - figure
     - slow
     - typical
     - fast
   * - base
     - ``in_*``
     - latest arrival
     - **6.506 -> 6.787 (+0.281)**
     - **6.354 -> 6.481 (+0.127)**
     - 6.232 -> 6.311 (+0.079)
   * - base
     - ``in_*``
     - earliest arrival
     - 1.337 -> 1.411 (+0.074)
     - 0.848 -> 0.884 (+0.036)
     - 0.564 -> 0.586 (+0.022)
   * - base
     - APB inputs
     - latest arrival
     - 17.565 -> 17.663 (+0.098)
     - 18.413 -> 18.486 (+0.073)
     - 18.913 -> 18.953 (+0.040)
   * - base
     - APB inputs
     - earliest arrival
     - 0.184 -> 0.170 (-0.014)
     - 0.136 -> 0.132 (-0.004)
     - 0.099 -> 0.097 (-0.002)
   * - base
     - ``out_*``, ``status_*``
     - valid after
     - **3.828 -> 4.014 (+0.186)**
     - **2.321 -> 2.438 (+0.117)**
     - 1.478 -> 1.570 (+0.092)
   * - base
     - ``out_*``, ``status_*``
     - held until
     - **2.752 -> 2.946 (+0.194)**
     - **1.683 -> 1.825 (+0.142)**
     - **1.084 -> 1.190 (+0.106)**
   * - base
     - APB outputs
     - valid after
     - 2.902 -> 2.920 (+0.018)
     - 1.712 -> 1.724 (+0.012)
     - 1.040 -> 1.045 (+0.005)
   * - base
     - APB outputs
     - held until
     - 1.046 -> 1.012 (-0.034)
     - 0.642 -> 0.627 (-0.015)
     - 0.417 -> 0.410 (-0.007)
   * - narrow
     - ``in_*``
     - latest arrival
     - **6.228 -> 6.473 (+0.245)**
     - 6.216 -> 6.305 (+0.089)
     - 6.198 -> 6.213 (+0.015)
   * - narrow
     - ``in_*``
     - earliest arrival
     - **1.450 -> 1.233 (-0.217)**
     - **0.923 -> 0.788 (-0.135)**
     - 0.622 -> 0.540 (-0.082)
   * - narrow
     - APB inputs
     - latest arrival
     - **17.458 -> 17.908 (+0.450)**
     - **18.394 -> 18.661 (+0.267)**
     - **18.904 -> 19.092 (+0.188)**
   * - narrow
     - APB inputs
     - earliest arrival
     - 0.202 -> 0.110 (-0.092)
     - 0.150 -> 0.109 (-0.041)
     - 0.108 -> 0.099 (-0.009)
   * - narrow
     - ``out_*``, ``status_*``
     - valid after
     - 3.836 -> 3.828 (-0.008)
     - 2.337 -> 2.323 (-0.014)
     - 1.485 -> 1.451 (-0.034)
   * - narrow
     - ``out_*``, ``status_*``
     - held until
     - **2.887 -> 2.515 (-0.372)**
     - **1.784 -> 1.552 (-0.232)**
     - **1.159 -> 1.018 (-0.141)**
   * - narrow
     - APB outputs
     - valid after
     - **2.856 -> 2.632 (-0.224)**
     - **1.690 -> 1.574 (-0.116)**
     - 1.028 -> 0.976 (-0.052)
   * - narrow
     - APB outputs
     - held until
     - **1.078 -> 0.950 (-0.128)**
     - 0.663 -> 0.598 (-0.065)
     - 0.428 -> 0.402 (-0.026)

These moves are:

- The narrow outline's ``apb_clk`` insertion delay is 0.102 ns earlier at the
  latest flip-flop at the slow corner, and 0.089 ns earlier at the mean. Every
  other insertion delay moves by less than 0.1 ns.
- The base's lane outputs are valid 0.186 and 0.117 ns later at the slow and
  typical corners, which tightens the chip's setup at those outputs by as much.
- The narrow outline's lane outputs are held until 0.372, 0.232 and 0.141 ns
  earlier at the slow, typical and fast corners, and its APB outputs until
  0.128 ns earlier at the slow corner, which tightens the chip's hold at those
  outputs by as much.
- The other moves over 0.1 ns give the chip more room. The base's lane inputs
  are due 0.281 and 0.127 ns later at the slow and typical corners, and its lane
  outputs are held 0.194, 0.142 and 0.106 ns longer. The narrow outline's lane
  inputs are due 0.245 ns later at the slow corner and may arrive 0.217 and
  0.135 ns earlier at the slow and typical corners, its APB inputs are due
  0.450, 0.267 and 0.188 ns later, and its APB outputs are valid 0.224 and
  0.116 ns earlier at the slow and typical corners.

Fill
====

The block draws no metal or Activ fill beyond its fill cells, so sign-off's DRC
does not check the density rules. The chip fills over the block in its own
chip-level fill, on every layer, and we reserve no fill blockage in the block.

Fill adds capacitance to the block's signal wires, which neither sign-off nor
the views see. The slow-corner views already carry 1.12 times the nominal
capacitance, and keep +0.445 ns of setup slack at 6.2375 ns in the base and
+0.360 ns in the narrow outline. We read the views again with 5, 10 and 20% more
capacitance on every net at the slow and fast corners (r41).

.. list-table:: Setup slack at the slow corner and hold slack at the fast corner, views of each outline
   :header-rows: 1

   * - capacitance added by fill
     - base setup (ns)
     - base hold (ns)
     - narrow setup (ns)
     - narrow hold (ns)
   * - none
     - +0.445
     - +0.106
     - +0.360
     - +0.091
   * - 5%
     - +0.420
     - +0.106
     - +0.356
     - +0.093
   * - 10%
     - +0.386
     - +0.106
     - +0.352
     - +0.094
   * - 20%
     - +0.173
     - +0.106
     - +0.212
     - +0.094

Hold hardly moves. Setup falls faster with each step, and at 20% the base keeps
only +0.173 ns and the narrow outline +0.212 ns. The flow repairs setup on the
routed database to a margin of 0.25 ns against 1.232 times the nominal
capacitance, which is the 10% line. We allow fill to add at most 10% to the
capacitance of any of the block's signal nets, which leaves +0.386 ns in the
base and +0.352 ns in the narrow outline. The chip must show this bound for its
fill, for example by keeping fill apart from signal wires as its fill rules
allow.

Not checked
===========

The sign-off figures in these notes are the slack at 6.2375 ns, the power and
the static drop of run r41, and the power of run r42. Sign-off does not check:

- the density rules, since no metal or Activ fill is drawn,
- the inside of the SRAMs, which are black boxes to DRC and LVS,
- crossings beyond their structure, since Gray coding, pulse widths and data
  stability rest on the testbench,
- current density. ``checks/current_density`` checks that of the supply grid
  (Supply current density, above); signal and clock nets are not checked,
- the hand-off views, which sign-off does not read. It extracts its own
  parasitics and reads the project's constraints. The views are held to their
  build by the rebuilt check, and the LEF's keep-out by ``checks/lef_keepout``.

The figures of the clock, port and fill sections come from the views and the
flow's extraction (r41), not from sign-off's.

Generated tables
================

Base outline
------------

.. include:: integration_base.inc

Narrow outline
--------------

.. include:: integration_narrow.inc
