===============================
Akialoa-CTR integration notes
===============================

Akialoa-CTR is one flat hardened block, ``akialoa_ctr``, delivered in two
outlines from one netlist. The ``base`` outline is for the engineering run and
the ``narrow`` outline for production. The function, clocking and floorplan are
in the specification and the ports and registers in the interface document.
These notes give what the chip needs to place, supply, time and fill the block.

Figures name the run that made them. Release 1.4 lays out both outlines again
from commit 149c8bd, so that they close with ``core_clk`` at 6.2375 ns
(160.32 MHz) and keep the function of release 1.3. Run r34 timed both layouts
with sign-off at that period. Run r35 read their views for the clock, port and
fill figures of these notes and wrote the generated tables. Release 1.3 is a
metal-only change of release 1.2, so its clock insertion, port timing, pins and
abstract geometry are those of run r24 (commit c950569), and its sign-off
figures those of run r31. These notes give the figures of earlier releases
only where they compare them with 1.4, or where a figure was not measured
again for 1.4.

The head of main builds only release 1.4. Releases 1.2 and 1.3 build at commit
9ee5e7c, together with their views and the integration notes that cover them.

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

.. list-table:: Reference registers of the SDC views (r35)
   :header-rows: 1

   * - outline
     - clock
     - reference register clock pin
   * - base
     - ``core_clk``
     - ``banks[1].accum.towers[1].sum[18]$_DFF_PP0_/CLK``
   * - base
     - ``apb_clk``
     - ``registers.held_data[10]$_DFFE_PP_/CLK``
   * - narrow
     - ``core_clk``
     - ``lanes[0].lane_out.out_data[3]$_DFF_PP0_/CLK``
   * - narrow
     - ``apb_clk``
     - ``registers.apb_prdata[13]$_DFF_PP0_/CLK``

The ``func`` and ``shift`` views of an outline name the same registers. The
``func`` view times ``core_clk`` at the speed grade's period of 6.2375 ns.

Each Liberty view comes from a session that holds only its own corner's
libraries and parasitics, and is written from the ``func`` view without the port
drivers. The timing models carry no path exception at the ports. These are
listed, each with its reason, in ``akialoa_ctr_boundary.sdc`` and under Boundary
exceptions below.

Read back on the views alone at 6.2375 ns, the functional timing of the base is
+0.443 ns of setup slack at the slow corner and +0.094 ns of hold slack at the
fast corner. The narrow outline gives +0.436 ns and +0.111 ns (both r35).
Sign-off's own extraction gives +0.658 ns and +0.103 ns in the base outline and
+0.574 ns and +0.096 ns in the narrow one (run r34).

The LEF and the three Liberty views of each outline are also kept in the
repository, in ``views/base`` and ``views/narrow``. ``make OUTLINE=<outline>
views-commit`` copies them there, and sign-off's rebuilt check compares them
with the views just built. Each file says in its first line that it is
generated and by which make target. Release 1.3's abstract of each outline
stays in ``views/base-1.3`` and ``views/narrow-1.3`` as the reference of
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
     - 867,828
     - 878,355
   * - SRAMs (um2)
     - 807,826
     - 807,826
   * - utilization, keep-out excluded
     - 41.52%
     - 47.85%
   * - utilization over the whole core
     - 39.58%
     - 45.37%

Cell areas and utilization are the floorplan check's (over the core,
sign-off's), on the final layouts of run r36. Utilization is the area of the standard cells
(without fill and decap) and the SRAMs over the core area less the keep-out,
which takes 198,010 um2 of the core. The narrow outline gives the DAQ readout
buffer to the north a full-width strip of 210 um from our north edge. It is laid
out from the base's stitched netlist.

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
channels' words; every rail reaches TopMetal1 through the other straps of its
net.

The static drop limit is 3% per rail, 36 mV at 1.2 V, from the chip's supply to
the cells. The drops of the chip and the block add, so the limit is shared. The
block takes at most 1.5% (18 mV) from its TopMetal1 pins and leaves 1.5% to the
chip's grid down to the straps.

.. list-table::
   :header-rows: 1

   * - outline
     - block's share
     - measured drop, release 1.3 (r31)
     - measured drop, release 1.4
   * - base
     - 1.5% (18 mV)
     - 0.130% (1.56 mV)
     - 0.129% (1.54 mV) at 46.23 mW (r35)
   * - narrow
     - 1.5% (18 mV)
     - 0.188% (2.25 mV)
     - 0.219% (2.62 mV) at 47.27 mW (r35)

Sign-off computes the drop with ideal supplies on the TopMetal1 pins (16 shapes
of VDD and 17 of VSS in the base outline), at the power of its simulated
workload at the signed-off period of 6.2375 ns. That power is taken over the
workload's traffic, where every lane is valid. The window is in ns, so it
depends on the period. ``flow/capture_duty.py`` finds it from 5,954.2 to
14,936.9 ns on the workload run at 6.2375 ns, which is 1,441 ``core_clk``
edges, and from 6,475.8 to 16,597.5 ns on the run at 7.1286 ns. The power of
release 1.4 at both clocks is given under Release 1.4.

Over the whole run, map writes and register reads included, release 1.1 drew
24.13 mW (base) and 24.02 mW (narrow) at the typical corner (run r16). This was
not measured again for release 1.2 or later. The spare cells drew 0.666 mW of
each outline's power in the traffic window of release 1.2 (run r24), since
their flip-flops and gates are clocked in every mode. This was not measured
again for release 1.4.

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

.. list-table:: Worst current density over its limit, release 1.4 (r38 at 6.2375 ns, r39 at 7.1286 ns)
   :header-rows: 1

   * - outline
     - typical, 6.2375 ns
     - fast, 6.2375 ns
     - typical, 7.1286 ns
     - fast, 7.1286 ns
   * - base: current scale
     - 1 (46.232 mW)
     - 1.2180 (56.313 mW)
     - 0.8864 (40.981 mW)
     - 1.0798 (49.922 mW)
   * - base: worst ratio (margin)
     - 0.217 (x4.62)
     - 0.264 (x3.79)
     - 0.192 (x5.21)
     - 0.234 (x4.28)
   * - narrow: current scale
     - 1 (47.272 mW)
     - 1.2170 (57.529 mW)
     - 0.8864 (41.904 mW)
     - 1.0789 (51.001 mW)
   * - narrow: worst ratio (margin)
     - 0.221 (x4.53)
     - 0.269 (x3.72)
     - 0.196 (x5.11)
     - 0.238 (x4.19)

The scale is the block's power in that column over its power in the drop run
(typical corner, 6.2375 ns); each power is sign-off's power check on the
workload's traffic window at that clock (``make current-density-fast`` and
``make current-density-operating``). The margin is the limit over the worst
density: at the grade the grid keeps at least 3.7 times its current in both
outlines, and at the operating clock 4.2 times, at the fast corner's power.

The worst piece in both outlines is a Metal1 rail (0.44 um) beside the via stack
that feeds it, at 0.095 mA (base, VSS at x = 1,690 um, y = 1,425 um) and 0.097
mA (narrow, VSS at x = 551 um, y = 1,017 um). The via stacks from the rails to
TopMetal1 carry up to 0.11 mA, which is 0.028 of the limit on Via1 to Via4 (10
cuts) and 0.020 on TopVia1 (4 cuts). The Metal5 straps over the SRAMs reach
0.004 of their limit and the SRAMs' Metal4 supply pins 0.003. The currents in
the TopMetal1 straps are zero in the tables, since the straps are the block's
pins and the drop takes them as ideal supplies. Their current comes from the
chip's grid: even the whole block's current at the fast corner's power, 47.9 mA
in the narrow outline, in one 4 um strap would be 0.80 of its 60 mA limit. The
currents are scaled by the ratio of the powers. The supply current itself grows
less, since the same power is drawn at 1.32 V instead of 1.2 V, so the
fast-corner figures hold about 10% of margin beyond what they show. The LEF
gives its limits without a temperature, and the figures compare with them as
written; a chip whose rules derate the limits at its junction temperature scales
these margins by that derating.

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

.. list-table::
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
     - 2.143
     - 2.072
     - 2.268
     - 0.195
   * - base
     - ``core_clk``
     - typical
     - 1.324
     - 1.273
     - 1.428
     - 0.155
   * - base
     - ``core_clk``
     - fast
     - 0.859
     - 0.819
     - 0.948
     - 0.129
   * - base
     - ``apb_clk``
     - slow
     - 0.567
     - 0.560
     - 0.580
     - 0.021
   * - base
     - ``apb_clk``
     - typical
     - 0.349
     - 0.345
     - 0.358
     - 0.013
   * - base
     - ``apb_clk``
     - fast
     - 0.226
     - 0.223
     - 0.232
     - 0.010
   * - narrow
     - ``core_clk``
     - slow
     - 2.108
     - 2.022
     - 2.215
     - 0.193
   * - narrow
     - ``core_clk``
     - typical
     - 1.316
     - 1.259
     - 1.397
     - 0.137
   * - narrow
     - ``core_clk``
     - fast
     - 0.863
     - 0.823
     - 0.933
     - 0.109
   * - narrow
     - ``apb_clk``
     - slow
     - 0.595
     - 0.586
     - 0.614
     - 0.028
   * - narrow
     - ``apb_clk``
     - typical
     - 0.368
     - 0.364
     - 0.376
     - 0.012
   * - narrow
     - ``apb_clk``
     - fast
     - 0.237
     - 0.234
     - 0.240
     - 0.006

Figures of run r35. Both outlines have 6,233 flip-flops on ``core_clk``, 60 of
them spare, and 73 on ``apb_clk``. Release 1.3's OVERRUN_IRQ_ENABLE register,
a spare flip-flop in 1.3, is a flip-flop of the netlist in 1.4, so no spare
flip-flop is used.

The sixteen SRAM clock pins are clocked ahead of the flip-flops, as planned, so
that the read path gains time and the hold at the SRAM inputs is eased.

.. list-table::
   :header-rows: 1

   * - outline
     - corner
     - SRAM clock arrival (ns)
     - spread (ns)
     - ahead of the flip-flops' mean (ns)
   * - base
     - slow
     - 1.209 to 1.299
     - 0.091
     - 0.843 to 0.934
   * - base
     - typical
     - 0.750 to 0.810
     - 0.060
     - 0.513 to 0.574
   * - base
     - fast
     - 0.490 to 0.537
     - 0.047
     - 0.322 to 0.369
   * - narrow
     - slow
     - 1.191 to 1.291
     - 0.100
     - 0.817 to 0.917
   * - narrow
     - typical
     - 0.758 to 0.825
     - 0.068
     - 0.491 to 0.558
   * - narrow
     - fast
     - 0.507 to 0.556
     - 0.049
     - 0.306 to 0.356

Figures of run r35. These leads are taken between mean arrivals. The
specification (Speed grade) takes the lead with the 5% OCV on both clock paths,
and sign-off then puts it at 0.69 to 0.80 ns at the slow corner in the base
outline (run r34). The worst SRAM read path has +0.728 ns of setup slack in the
base and +0.702 ns in the narrow outline at 6.2375 ns (r34).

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

.. list-table:: Inputs, ns after the edge at the clock pin (slow / typical / fast)
   :header-rows: 1

   * - outline
     - ports
     - budget
     - latest arrival
     - earliest arrival
   * - base
     - ``in_*``
     - 2.85 ns, ``core_clk``
     - 6.506 / 6.354 / 6.232
     - 1.337 / 0.848 / 0.564
   * - base
     - APB inputs
     - 10 ns, ``apb_clk``
     - 17.565 / 18.413 / 18.913
     - 0.184 / 0.136 / 0.099
   * - narrow
     - ``in_*``
     - 2.85 ns, ``core_clk``
     - 6.228 / 6.216 / 6.198
     - 1.450 / 0.923 / 0.622
   * - narrow
     - APB inputs
     - 10 ns, ``apb_clk``
     - 17.458 / 18.394 / 18.904
     - 0.202 / 0.150 / 0.108

.. list-table:: Outputs, ns after the edge at the clock pin (slow / typical / fast)
   :header-rows: 1

   * - outline
     - ports
     - budget
     - valid after
     - held until
   * - base
     - ``out_*``, ``status_*``
     - 3.2 ns, ``core_clk``
     - 3.828 / 2.321 / 1.478
     - 2.752 / 1.683 / 1.084
   * - base
     - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``, ``irq_conflict``
     - 10 ns, ``apb_clk``
     - 2.902 / 1.712 / 1.040
     - 1.046 / 0.642 / 0.417
   * - narrow
     - ``out_*``, ``status_*``
     - 3.2 ns, ``core_clk``
     - 3.836 / 2.337 / 1.485
     - 2.887 / 1.784 / 1.159
   * - narrow
     - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``, ``irq_conflict``
     - 10 ns, ``apb_clk``
     - 2.856 / 1.690 / 1.028
     - 1.078 / 0.663 / 0.428

Figures of run r35, with ``core_clk`` at 6.2375 ns. The latest arrival of the
lane inputs counts to the next edge, so it lies 0.891 ns later when the chip
times the block at its operating period of 7.1286 ns. The other figures do not
depend on the period. Against the budgets, the least setup slack at a port is
1.046 ns in the base and 1.020 ns in the narrow outline, both at the lane
outputs at the slow corner. The least hold slack is 0.111 ns in the base and
0.114 ns in the narrow outline, both at the APB inputs at the fast corner.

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
     - both resets are asserted asynchronously and reach only the clears of
       their reset synchronisers (``core_rst_n`` also the one on the APB side),
       which take care of the release. The bound keeps the pin-to-clear wiring
       short.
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

Inside the block the reset pins reach their clears within 1.433 ns at the slow
corner in the base and 0.999 ns in the narrow outline, against the bound of one
``core_clk`` period of 6.2375 ns (r35). The clock crossings inside the block carry their own
bounds and need nothing at the chip.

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
each of chains 1, 4, 6, 7, 9 and 10, 565 in chain 2, 568 in chain 3 and 73 in
chain 11 (r35). The 60 spare flip-flops are on the ``core_clk`` chains.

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
with its cell, place and island (written by ``make views``).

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

The SRAM's abstract ends each Metal2 pin 0.26 um inside the macro, while its
layout carries the pin's Metal2 0.26 um further in. A route that ends a wire in
that band beside a pin of the same net leaves a Metal2 notch that the router
does not see; the ECO stage's patch step (``flow/sram_notches.tcl``) fills such
gaps and must run after the route of a metal-only change too.

Release 1.4
===========

Release 1.4 is a speed grade of release 1.3. Both outlines are laid out again,
as new base layers, so that they close at the slow corner with ``core_clk`` at
6.2375 ns (160.32 MHz), four times the bunch clock. The chip's production test
screens every part at that clock, so each part shipped keeps about 14% of
frequency margin at its 140.28 MHz operating clock. This is a new layout and
not a metal change, so every mask of the block changes.

.. list-table:: Sign-off slack at 6.2375 ns (r34)
   :header-rows: 1

   * - outline
     - setup (ns)
     - hold (ns)
     - worst SRAM read (ns)
   * - base
     - +0.658
     - +0.103
     - +0.728
   * - narrow
     - +0.574
     - +0.096
     - +0.702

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

The function is release 1.3's, so the firmware facts of 1.3 hold:

- CTRL[2] OVERRUN_IRQ_ENABLE is read and write, written with byte lane 0 and
  cleared by the core reset.
- ``irq_conflict`` is high while CONFLICT and IRQ_ENABLE are both 1, or OVERRUN
  and OVERRUN_IRQ_ENABLE are both 1. With CTRL[2] at 0 it behaves as in 1.2.
- PARAM reads 0x14 (METAL_REVISION 1), as in 1.3, and 0x04 in 1.2. Software can
  therefore tell 1.2 from the later releases, but not 1.3 from 1.4.

Abstract
--------

The outlines, the keep-out, the pins and the abstract geometry are those of
1.3, which are those of 1.2. ``checks/lef_compare`` holds each outline's 1.4
abstract (``views/<outline>/akialoa_ctr.lef``) to the committed 1.3 one
(``views/<outline>-1.3/akialoa_ctr.lef``). They are equal in size, pins (names,
directions, uses, layers and rectangles), obstructions and supply pins. Only
the ANTENNA statements differ, because they come from the new routing.

.. list-table:: ANTENNA statements in the abstract (r35)
   :header-rows: 1

   * - outline
     - release 1.3
     - release 1.4
   * - base
     - 1,897
     - 1,792
   * - narrow
     - 2,037
     - 1,960

The chip floorplan therefore takes the block unchanged, but the chip's antenna
check must read the new figures from the 1.4 abstract. The Liberty, SPEF,
netlist, SDC and GDS views are all new, and the SDC views refer to new
reference registers (see Views).

Timing against release 1.3
--------------------------

The tables compare the clock insertion and the port timing of the 1.4 views
(run r35, ``core_clk`` at 6.2375 ns) with those of 1.3, which are the figures
of run r24 at 7.1286 ns. Each figure is defined as under Clocks and Port
timing. Moves over 0.1 ns are in bold, and the chip must re-time each of them
with the release 1.4 views.

.. list-table:: Clock insertion delay, release 1.3 -> release 1.4 (difference), ns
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
     - **1.924 -> 2.143 (+0.219)**
     - **1.845 -> 2.072 (+0.227)**
     - **2.040 -> 2.268 (+0.228)**
     - 0.195 -> 0.195 (+0.000)
   * - base
     - ``core_clk``
     - typical
     - **1.210 -> 1.324 (+0.114)**
     - **1.150 -> 1.273 (+0.123)**
     - **1.290 -> 1.428 (+0.138)**
     - 0.140 -> 0.155 (+0.015)
   * - base
     - ``core_clk``
     - fast
     - 0.804 -> 0.859 (+0.055)
     - 0.754 -> 0.819 (+0.065)
     - 0.863 -> 0.948 (+0.085)
     - 0.109 -> 0.129 (+0.020)
   * - base
     - ``apb_clk``
     - slow
     - 0.595 -> 0.567 (-0.028)
     - 0.587 -> 0.560 (-0.027)
     - 0.611 -> 0.580 (-0.031)
     - 0.024 -> 0.021 (-0.003)
   * - base
     - ``apb_clk``
     - typical
     - 0.366 -> 0.349 (-0.017)
     - 0.361 -> 0.345 (-0.016)
     - 0.380 -> 0.358 (-0.022)
     - 0.020 -> 0.013 (-0.007)
   * - base
     - ``apb_clk``
     - fast
     - 0.234 -> 0.226 (-0.008)
     - 0.226 -> 0.223 (-0.003)
     - 0.249 -> 0.232 (-0.017)
     - 0.023 -> 0.010 (-0.013)
   * - narrow
     - ``core_clk``
     - slow
     - 2.137 -> 2.108 (-0.029)
     - 2.061 -> 2.022 (-0.039)
     - 2.252 -> 2.215 (-0.037)
     - 0.191 -> 0.193 (+0.002)
   * - narrow
     - ``core_clk``
     - typical
     - 1.329 -> 1.316 (-0.013)
     - 1.278 -> 1.259 (-0.019)
     - 1.413 -> 1.397 (-0.016)
     - 0.135 -> 0.137 (+0.002)
   * - narrow
     - ``core_clk``
     - fast
     - 0.872 -> 0.863 (-0.009)
     - 0.836 -> 0.823 (-0.013)
     - 0.934 -> 0.933 (-0.001)
     - 0.098 -> 0.109 (+0.011)
   * - narrow
     - ``apb_clk``
     - slow
     - **0.851 -> 0.595 (-0.256)**
     - **0.847 -> 0.586 (-0.261)**
     - **0.854 -> 0.614 (-0.240)**
     - 0.007 -> 0.028 (+0.021)
   * - narrow
     - ``apb_clk``
     - typical
     - **0.525 -> 0.368 (-0.157)**
     - **0.522 -> 0.364 (-0.158)**
     - **0.526 -> 0.376 (-0.150)**
     - 0.004 -> 0.012 (+0.008)
   * - narrow
     - ``apb_clk``
     - fast
     - **0.343 -> 0.237 (-0.106)**
     - **0.342 -> 0.234 (-0.108)**
     - **0.345 -> 0.240 (-0.105)**
     - 0.003 -> 0.006 (+0.003)

.. list-table:: Port timing, release 1.3 -> release 1.4 (difference), ns after the edge at the clock pin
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
     - **7.451 -> 6.506 (-0.945)**
     - **7.320 -> 6.354 (-0.966)**
     - **7.230 -> 6.232 (-0.998)**
   * - base
     - ``in_*``
     - earliest arrival
     - 1.301 -> 1.337 (+0.036)
     - 0.855 -> 0.848 (-0.007)
     - 0.594 -> 0.564 (-0.030)
   * - base
     - APB inputs
     - latest arrival
     - **17.691 -> 17.565 (-0.126)**
     - 18.499 -> 18.413 (-0.086)
     - 18.954 -> 18.913 (-0.041)
   * - base
     - APB inputs
     - earliest arrival
     - 0.214 -> 0.184 (-0.030)
     - 0.148 -> 0.136 (-0.012)
     - 0.098 -> 0.099 (+0.001)
   * - base
     - ``out_*``, ``status_*``
     - valid after
     - **4.253 -> 3.828 (-0.425)**
     - **2.561 -> 2.321 (-0.240)**
     - **1.701 -> 1.478 (-0.223)**
   * - base
     - ``out_*``, ``status_*``
     - held until
     - **2.954 -> 2.752 (-0.202)**
     - **1.846 -> 1.683 (-0.163)**
     - **1.227 -> 1.084 (-0.143)**
   * - base
     - APB outputs
     - valid after
     - **3.443 -> 2.902 (-0.541)**
     - **2.011 -> 1.712 (-0.299)**
     - **1.220 -> 1.040 (-0.180)**
   * - base
     - APB outputs
     - held until
     - 1.061 -> 1.046 (-0.015)
     - 0.652 -> 0.642 (-0.010)
     - 0.421 -> 0.417 (-0.004)
   * - narrow
     - ``in_*``
     - latest arrival
     - **6.930 -> 6.228 (-0.702)**
     - **6.953 -> 6.216 (-0.737)**
     - **6.946 -> 6.198 (-0.748)**
   * - narrow
     - ``in_*``
     - earliest arrival
     - **0.991 -> 1.450 (+0.459)**
     - **0.642 -> 0.923 (+0.281)**
     - **0.440 -> 0.622 (+0.182)**
   * - narrow
     - APB inputs
     - latest arrival
     - **16.056 -> 17.458 (+1.402)**
     - **17.627 -> 18.394 (+0.767)**
     - **18.473 -> 18.904 (+0.431)**
   * - narrow
     - APB inputs
     - earliest arrival
     - 0.223 -> 0.202 (-0.021)
     - 0.170 -> 0.150 (-0.020)
     - 0.143 -> 0.108 (-0.035)
   * - narrow
     - ``out_*``, ``status_*``
     - valid after
     - **4.273 -> 3.836 (-0.437)**
     - **2.593 -> 2.337 (-0.256)**
     - **1.647 -> 1.485 (-0.162)**
   * - narrow
     - ``out_*``, ``status_*``
     - held until
     - 2.839 -> 2.887 (+0.048)
     - 1.752 -> 1.784 (+0.032)
     - 1.142 -> 1.159 (+0.017)
   * - narrow
     - APB outputs
     - valid after
     - **3.634 -> 2.856 (-0.778)**
     - **2.141 -> 1.690 (-0.451)**
     - **1.298 -> 1.028 (-0.270)**
   * - narrow
     - APB outputs
     - held until
     - **1.727 -> 1.078 (-0.649)**
     - **1.039 -> 0.663 (-0.376)**
     - **0.665 -> 0.428 (-0.237)**

These moves are:

- The ``core_clk`` insertion delay of the base is later at the slow and
  typical corners, by 0.219 and 0.114 ns at the mean, 0.227 and 0.123 ns at
  the earliest flip-flop and 0.228 and 0.138 ns at the latest. In the narrow
  outline it moves by less than 0.04 ns at every corner.
- The ``apb_clk`` insertion delay of the narrow outline is earlier by 0.256,
  0.157 and 0.106 ns at the mean at the slow, typical and fast corners, and by
  as much within 0.02 ns at the earliest and latest flip-flops.
- The lane inputs' latest arrival is earlier by 0.945, 0.966 and 0.998 ns at
  the slow, typical and fast corners in the base and by 0.702, 0.737 and
  0.748 ns in the narrow outline, which tightens the chip's setup at those
  inputs by as much. Of each, 0.891 ns is the shorter period. At the operating
  period the base's lane inputs are due 0.054, 0.075 and 0.107 ns earlier than
  in 1.3, and the narrow outline's 0.189, 0.154 and 0.143 ns later.
- The base's APB inputs are due 0.126 ns earlier at the slow corner, which
  tightens the chip's setup there by as much. The narrow outline's are due
  1.402, 0.767 and 0.431 ns later.
- The narrow outline's lane inputs have their earliest arrival 0.459, 0.281
  and 0.182 ns later at the slow, typical and fast corners, which tightens the
  chip's hold at those inputs by as much.
- Every output is valid earlier. The lane outputs gain 0.425, 0.240 and
  0.223 ns at the slow, typical and fast corners in the base and 0.437, 0.256
  and 0.162 ns in the narrow outline. The APB outputs gain 0.541, 0.299 and
  0.180 ns in the base and 0.778, 0.451 and 0.270 ns in the narrow outline.
- The base's lane outputs are held until 0.202, 0.163 and 0.143 ns earlier,
  and the narrow outline's APB outputs until 0.649, 0.376 and 0.237 ns
  earlier, which tightens the chip's hold at those outputs by as much.

Power at both clocks
--------------------

.. list-table:: Power in the workload's traffic window (mW)
   :header-rows: 1

   * - outline
     - 160.32 MHz, grade window
     - 140.28 MHz, operating window
     - release 1.3, 140.28 MHz (r31)
   * - base
     - 46.232
     - 40.981
     - 41.190
   * - narrow
     - 47.272
     - 41.904
     - 41.398

The figure at 160.32 MHz is sign-off's, in the grade's window. Its goal is
release 1.3's figure times the clock ratio 8/7 plus 3% for sizing, which is
48.49 mW in the base and 48.73 mW in the narrow outline. The figure at
140.28 MHz comes from sign-off's power check alone on the same layouts, with
the constraints and the workload at 7.1286 ns and that period's window
(``make OUTLINE=<outline> power-operating``). All four 1.4 figures are of
run r35, on the layouts that r36 rebuilt unchanged. At the operating clock the
base draws 0.5% less than 1.3 and the narrow outline 1.2% more.

Spares
------

Release 1.4 is a new layout, so no spare cell is used and all 30 islands of
each outline hold their full set again, 570 spare cells in all.
``views/<outline>/spares.csv`` lists every one. A metal-only change of 1.4 starts
from the outline's 1.4 final database, whose fingerprint is committed in
``views/<outline>/fingerprint.txt``, and is built in ``build/<outline>-metal``
(``make RELEASE=metal``). These scripts were not run on release 1.4, and their
tap finder and connect script still hold release 1.3's change.

Standard-cell area
------------------

.. list-table:: Standard cells without fill and decap at the final stage (um2)
   :header-rows: 1

   * - outline
     - release 1.4
     - budget
   * - base
     - 867,828
     - 927,600
   * - narrow
     - 878,355
     - 918,700

The areas are the floorplan check's, on the final layouts (run r36). The budget is the area at which
utilization would reach its upper bound, 2 points over the planned 41% and
47%, and growth past it would need a new plan.

Fill
====

The block draws no metal or Activ fill beyond its fill cells, so sign-off's DRC
does not check the density rules. The chip fills over the block in its own
chip-level fill, on every layer, and we reserve no fill blockage in the block.

Fill adds capacitance to the block's signal wires, which neither sign-off nor
the views see. The slow-corner views already carry 1.12 times the nominal
capacitance, and keep +0.443 ns of setup slack at 6.2375 ns in the base and
+0.436 ns in the narrow outline. We read the views again with 5, 10 and 20% more
capacitance on every net at the slow and fast corners (r35).

.. list-table:: Setup slack at the slow corner and hold slack at the fast corner, views of each outline
   :header-rows: 1

   * - capacitance added by fill
     - base setup (ns)
     - base hold (ns)
     - narrow setup (ns)
     - narrow hold (ns)
   * - none
     - +0.443
     - +0.094
     - +0.436
     - +0.111
   * - 5%
     - +0.407
     - +0.093
     - +0.407
     - +0.112
   * - 10%
     - +0.372
     - +0.093
     - +0.356
     - +0.113
   * - 20%
     - +0.118
     - +0.093
     - +0.018
     - +0.115

Hold hardly moves. Setup falls faster with each step, and at 20% the base keeps
only +0.118 ns and the narrow outline +0.018 ns. The flow repaired setup on the
routed databases of release 1.4 to a margin of 0.25 ns against 1.232 times the
nominal capacitance, which is the 10% line. We allow fill to add at most 10% to
the capacitance of any of the block's signal nets, which leaves +0.372 ns in the
base and +0.356 ns in the narrow outline. The chip must show this bound for its
fill, for example by keeping fill apart from signal wires as its fill rules
allow.

Not checked
===========

The sign-off figures of release 1.4 in these notes are its slack at 6.2375 ns
(run r34), its power and its static drop. Sign-off does not check:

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
flow's extraction (run r35), not from sign-off's.

Generated tables
================

Base outline
------------

.. include:: integration_base.inc

Narrow outline
--------------

.. include:: integration_narrow.inc
