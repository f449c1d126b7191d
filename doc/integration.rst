===============================
Akialoa-CTR integration notes
===============================

Akialoa-CTR is one flat hardened block, ``akialoa_ctr``, delivered in two
outlines from one netlist. The ``base`` outline is for the engineering run and
the ``narrow`` outline for production. The function, clocking and floorplan are
in the specification and the ports and registers in the interface document.
These notes give what the chip needs to place, supply, time and fill the block.

Figures name the run that made them. Run r24 built both outlines of release
1.2 and their views from commit c950569, and the figures of these notes come
from it. Run r27 built the signed-off release from commit 7b79039, whose ECO
stage adds 8 Metal2 patches at SRAM pins of the narrow outline; its views are
the same files as r24's and its sign-off figures the same. The release 1.1 figures (run r16, commit 6703805) and the release 1.0 figures
(run r08, commit 673ff91) are kept only where a table compares them.
An earlier layout (run r04), before the SRAM channels were widened from 50 to
60 um and the gap between the SRAM columns from 150 to 210 um, is not the one
delivered.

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

.. list-table:: Reference registers of the SDC views (r24)
   :header-rows: 1

   * - outline
     - clock
     - reference register clock pin
   * - base
     - ``core_clk``
     - ``registers.drop_counters[5].count[11]$_DFF_PP0_/CLK``
   * - base
     - ``apb_clk``
     - ``registers.apb_prdata[15]$_DFF_PP0_/CLK``
   * - narrow
     - ``core_clk``
     - ``banks[0].accum.towers[0].sum[13]$_DFF_PP0_/CLK``
   * - narrow
     - ``apb_clk``
     - ``registers.state[1]$_DFFE_PP0P_/CLK``

Each Liberty view comes from a session that holds only its own corner's
libraries and parasitics, and is written from the ``func`` view without the port
drivers. The timing models carry no path exception at the ports. These are
listed, each with its reason, in ``akialoa_ctr_boundary.sdc`` and under Boundary
exceptions below.

Read back on the views alone, the functional timing of the base is +0.505 ns of
setup slack at the slow corner and +0.110 ns of hold slack at the fast corner.
The narrow outline gives +0.695 ns and +0.107 ns (both r24). Sign-off's own
extraction gives +0.547 ns and +0.101 ns in the base outline and +0.784 ns and
+0.113 ns in the narrow one (run r24).

The LEF and the three Liberty views of each outline are also kept in the
repository, in ``views/base`` and ``views/narrow``. ``make OUTLINE=<outline>
views-commit`` copies them there, and sign-off's rebuilt check compares them
with the views just built. Each file says in its first line that it is
generated and by which make target.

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
     - 868,281
     - 875,408
   * - SRAMs (um2)
     - 807,826
     - 807,826
   * - utilization, keep-out excluded
     - 41.52%
     - 47.82%
   * - utilization over the whole core
     - 39.58%
     - 45.27%

Cell areas are sign-off's and utilization the flow's (both run r24). Utilization is the area of the standard cells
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
     - measured drop
     - power
     - run
   * - base
     - 1.5% (18 mV)
     - 0.130% (1.56 mV)
     - 41.19 mW, workload traffic
     - r24
   * - narrow
     - 1.5% (18 mV)
     - 0.188% (2.25 mV)
     - 41.40 mW, workload traffic
     - r24

Sign-off computes the drop with ideal supplies on the TopMetal1 pins (16 shapes
of VDD and 17 of VSS in the base outline), at the power of its simulated
workload at the signed-off period. From release 1.1 that power is taken over
the workload's traffic, from 6,475 to 16,598 ns of the run, where every lane is
valid. Over the whole run, map writes and register reads included, release 1.1
drew 24.13 mW (base) and 24.02 mW (narrow) at the typical corner (run r16); this
was not measured again for release 1.2. The spare cells draw 0.666 mW of each
outline's power in the traffic window (r24), since their flip-flops and gates
are clocked in every mode.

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
     - 1.924
     - 1.845
     - 2.040
     - 0.195
   * - base
     - ``core_clk``
     - typical
     - 1.210
     - 1.150
     - 1.290
     - 0.140
   * - base
     - ``core_clk``
     - fast
     - 0.804
     - 0.754
     - 0.863
     - 0.109
   * - base
     - ``apb_clk``
     - slow
     - 0.595
     - 0.587
     - 0.611
     - 0.024
   * - base
     - ``apb_clk``
     - typical
     - 0.366
     - 0.361
     - 0.380
     - 0.020
   * - base
     - ``apb_clk``
     - fast
     - 0.234
     - 0.226
     - 0.249
     - 0.023
   * - narrow
     - ``core_clk``
     - slow
     - 2.137
     - 2.061
     - 2.252
     - 0.191
   * - narrow
     - ``core_clk``
     - typical
     - 1.329
     - 1.278
     - 1.413
     - 0.135
   * - narrow
     - ``core_clk``
     - fast
     - 0.872
     - 0.836
     - 0.934
     - 0.098
   * - narrow
     - ``apb_clk``
     - slow
     - 0.851
     - 0.847
     - 0.854
     - 0.007
   * - narrow
     - ``apb_clk``
     - typical
     - 0.525
     - 0.522
     - 0.526
     - 0.004
   * - narrow
     - ``apb_clk``
     - fast
     - 0.343
     - 0.342
     - 0.345
     - 0.003

Figures of run r24. Both outlines have 6,232 flip-flops on ``core_clk``, 60 of
them spare, and 73 on ``apb_clk``.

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
     - 1.207 to 1.339
     - 0.131
     - 0.586 to 0.717
   * - base
     - typical
     - 0.771 to 0.851
     - 0.079
     - 0.359 to 0.439
   * - base
     - fast
     - 0.523 to 0.574
     - 0.052
     - 0.229 to 0.281
   * - narrow
     - slow
     - 1.346 to 1.505
     - 0.159
     - 0.632 to 0.791
   * - narrow
     - typical
     - 0.843 to 0.944
     - 0.101
     - 0.384 to 0.486
   * - narrow
     - fast
     - 0.555 to 0.627
     - 0.072
     - 0.245 to 0.317

Figures of run r24.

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
     - 7.451 / 7.320 / 7.230
     - 1.301 / 0.855 / 0.594
   * - base
     - APB inputs
     - 10 ns, ``apb_clk``
     - 17.691 / 18.499 / 18.954
     - 0.214 / 0.148 / 0.098
   * - narrow
     - ``in_*``
     - 2.85 ns, ``core_clk``
     - 6.930 / 6.953 / 6.946
     - 0.991 / 0.642 / 0.440
   * - narrow
     - APB inputs
     - 10 ns, ``apb_clk``
     - 16.056 / 17.627 / 18.473
     - 0.223 / 0.170 / 0.143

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
     - 4.253 / 2.561 / 1.701
     - 2.954 / 1.846 / 1.227
   * - base
     - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``, ``irq_conflict``
     - 10 ns, ``apb_clk``
     - 3.443 / 2.011 / 1.220
     - 1.061 / 0.652 / 0.421
   * - narrow
     - ``out_*``, ``status_*``
     - 3.2 ns, ``core_clk``
     - 4.273 / 2.593 / 1.647
     - 2.839 / 1.752 / 1.142
   * - narrow
     - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``, ``irq_conflict``
     - 10 ns, ``apb_clk``
     - 3.634 / 2.141 / 1.298
     - 1.727 / 1.039 / 0.665

Figures of run r24. Against the budgets, the least setup slack at a port is
1.361 ns in the base and 1.499 ns in the narrow outline, both at the lane outputs
at the slow corner. The least hold slack is 0.117 ns in the base and 0.179 ns in
the narrow outline, both at the APB inputs at the fast corner.

In the ``shift`` mode every port but ``scan_mode`` has a 10 ns input or output
budget on its 20 ns clock, and ``scan_en`` is timed with it. The shift view gives
these, and the Liberty views do not cover that mode.

Changes from release 1.1
------------------------

The table compares the clock and port figures of release 1.1 (run r16) with
those of release 1.2 (run r24), and gives release 1.0's (run r08) beside them.
The lane inputs are ``in_*`` and the lane outputs ``out_*`` and ``status_*``.

.. list-table:: Release 1.1 -> release 1.2 (difference), and release 1.0, ns
   :header-rows: 1

   * - outline
     - corner
     - ``core_clk`` mean insertion delay
     - lane input earliest arrival
     - lane input latest arrival
     - lane output valid after
     - lane output held until
     - APB output held until
   * - base
     - slow
     - 1.732 -> 1.924 (+0.192), 1.0 1.877
     - 1.039 -> 1.301 (+0.262), 1.0 1.260
     - 7.260 -> 7.451 (+0.191), 1.0 7.355
     - 3.671 -> 4.253 (+0.582), 1.0 3.748
     - 2.126 -> 2.954 (+0.828), 1.0 2.465
     - 1.033 -> 1.061 (+0.028), 1.0 1.054
   * - base
     - typical
     - 1.090 -> 1.210 (+0.120), 1.0 1.152
     - 0.681 -> 0.855 (+0.174), 1.0 0.800
     - 7.168 -> 7.320 (+0.152), 1.0 7.222
     - 2.238 -> 2.561 (+0.323), 1.0 2.254
     - 1.330 -> 1.846 (+0.516), 1.0 1.505
     - 0.640 -> 0.652 (+0.012), 1.0 0.652
   * - base
     - fast
     - 0.728 -> 0.804 (+0.076), 1.0 0.741
     - 0.473 -> 0.594 (+0.121), 1.0 0.549
     - 7.095 -> 7.230 (+0.135), 1.0 7.159
     - 1.428 -> 1.701 (+0.273), 1.0 1.414
     - 0.884 -> 1.227 (+0.343), 1.0 0.971
     - 0.418 -> 0.421 (+0.003), 1.0 0.425
   * - narrow
     - slow
     - 1.810 -> 2.137 (+0.327), 1.0 1.893
     - 0.987 -> 0.991 (+0.004), 1.0 1.385
     - 7.247 -> 6.930 (-0.317), 1.0 7.242
     - 3.710 -> 4.273 (+0.563), 1.0 3.798
     - 2.216 -> 2.839 (+0.623), 1.0 2.385
     - 1.338 -> 1.727 (+0.389), 1.0 1.230
   * - narrow
     - typical
     - 1.122 -> 1.329 (+0.207), 1.0 1.178
     - 0.642 -> 0.642 (+0.000), 1.0 0.876
     - 7.127 -> 6.953 (-0.174), 1.0 7.175
     - 2.241 -> 2.593 (+0.352), 1.0 2.313
     - 1.364 -> 1.752 (+0.388), 1.0 1.491
     - 0.823 -> 1.039 (+0.216), 1.0 0.756
   * - narrow
     - fast
     - 0.730 -> 0.872 (+0.142), 1.0 0.769
     - 0.439 -> 0.440 (+0.001), 1.0 0.602
     - 7.057 -> 6.946 (-0.111), 1.0 7.143
     - 1.410 -> 1.647 (+0.237), 1.0 1.465
     - 0.899 -> 1.142 (+0.243), 1.0 0.969
     - 0.537 -> 0.665 (+0.128), 1.0 0.485

The chip must re-time every move over 0.1 ns with the release 1.2 views. These
moves are:

- The mean insertion delay of ``core_clk`` rose in the base by 0.192 and
  0.120 ns at the slow and typical corners, and in the narrow outline by 0.327,
  0.207 and 0.142 ns at the slow, typical and fast corners: the balanced tree
  delays its early branches to its latest ones.
- In the base, the lane inputs' earliest arrival is 0.262, 0.174 and 0.121 ns
  later at the slow, typical and fast corners, which tightens the chip's hold
  at those inputs by as much, and their latest arrival is 0.191, 0.152 and
  0.135 ns later. In the narrow outline the lane inputs' latest arrival is
  0.317, 0.174 and 0.111 ns earlier, which tightens the chip's setup at those
  inputs by as much.
- The lane outputs are valid later: 0.582, 0.323 and 0.273 ns at the slow,
  typical and fast corners in the base, and 0.563, 0.352 and 0.237 ns in the
  narrow outline.
- The lane outputs hold their value longer: 0.828, 0.516 and 0.343 ns in the
  base and 0.623, 0.388 and 0.243 ns in the narrow outline. Their held-until
  time is above release 1.0's at every corner of both outlines, so the hold
  margin that release 1.1 took from the chip is back, with 0.17 to 0.49 ns more.
- The narrow outline's APB outputs hold 0.389, 0.216 and 0.128 ns longer at
  the slow, typical and fast corners.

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
     - ``set_max_delay 7.1286 -ignore_clock_latency -from [get_ports {core_rst_n apb_rst_n}]``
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

Inside the block the reset pins reach their clears within 1.020 ns at the slow
corner in the base and 0.797 ns in the narrow outline, against the bound of one
``core_clk`` period (r24). The clock crossings inside the block carry their own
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
tables. Both outlines have 566 flip-flops in each of chains 0, 2, 4, 6 and 8,
567 in each of chains 1, 3, 5, 7, 9 and 10, and 73 in chain 11 (r24). The 60
spare flip-flops are on the ``core_clk`` chains.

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

Release 1.3
===========

Release 1.3 is a metal-only change of both outlines of release 1.2 (release
notes of 1.3, runs r29 to r31). Every cell, its place and orientation, the fill,
the pins, the outline, the clock tree and every shape from Via4 up are those of
1.2, so the chip reuses 1.2's base-layer masks and its Metal5 and TopMetal1
masks. Only the masks of Metal1 to Metal4 and Via1 to Via3 change.

For the firmware:

- CTRL[2] OVERRUN_IRQ_ENABLE is new, read and write, written with byte lane 0
  and cleared by the core reset.
- ``irq_conflict`` is high while CONFLICT and IRQ_ENABLE are both 1, or OVERRUN
  and OVERRUN_IRQ_ENABLE are both 1. With CTRL[2] at 0 it behaves as in 1.2.
- PARAM[7:4] METAL_REVISION reads 1 (0 in 1.2): PARAM reads 0x14 in 1.3 and
  0x04 in 1.2, which tells the two apart.

For the chip:

- The abstract of each outline is the same file as 1.2's (sign-off's rebuilt
  check holds the built 1.3 abstract to ``views/<outline>/akialoa_ctr.lef``).
- The pins, their shapes and layers, the supplies and the keep-out are
  unchanged (``checks/pin_compare --same`` on 1.2 and 1.3 of each outline).
- The timing models of 1.3 are in ``views/<outline>-1.3``. Against 1.2, no
  table of any arc moved by more than 0.02 ns but the setup constraint of
  ``apb_pwdata[2]`` at the slow corner, which rises by 0.034 ns (rise) and
  0.025 ns (fall) in the base outline and by 0.034 and 0.032 ns in the narrow
  (``flow/liberty_moves.py``). The typical and fast views moved by at most
  0.019 ns. The chip need re-time nothing else.
- The SPEF, netlist and GDS views change with the new wires. The SDC views of
  the base outline are those of 1.2. In the narrow outline's SDC views the
  ``apb_clk`` port budgets refer to ``registers.request`` in place of
  ``registers.state[1]``, the register whose clock arrival now lies nearest the
  mean; the budgets are otherwise the same.

Each outline uses 12 of its 570 spare cells, listed with their roles and
connections in ``views/<outline>-1.3/used_spares.csv``:

.. list-table:: Spares used by release 1.3
   :header-rows: 1

   * - role
     - base
     - narrow
   * - OVERRUN_IRQ_ENABLE and its load mux
     - ``spare_0_flop0``, ``spare_0_mux0``
     - ``spare_6_flop1``, ``spare_6_mux0``
   * - interrupt term (AOI, inverter)
     - island 0
     - island 3
   * - read data bit 2 (NAND, NOR, 2 inverters)
     - islands 0 and 3
     - islands 0 and 3
   * - read data bit 4 (NAND, NOR, 2 inverters)
     - island 2
     - islands 2 and 6

The used flop keeps its place in its scan chain, and its reset now comes from
a leaf of the synchronised core reset tree (``net7057`` in the base outline,
``net8427`` in the narrow). The remaining 558 spares of each outline keep the
connections of 1.2, which ``checks/spare_check`` holds together with the table
of used spares. Islands 0, 2, 3 and 6 have fewer free cells of the used kinds;
every island keeps its three diodes.

Fill
====

The block draws no metal or Activ fill beyond its fill cells, so sign-off's DRC
does not check the density rules. The chip fills over the block in its own
chip-level fill, on every layer, and we reserve no fill blockage in the block.

Fill adds capacitance to the block's signal wires, which neither sign-off nor
the views see. The slow-corner views already carry 1.12 times the nominal
capacitance, and keep +0.505 ns of setup slack in the base and +0.695 ns in the
narrow outline. We read the views again with 5, 10 and 20% more capacitance on
every net at the slow and fast corners (r24).

.. list-table:: Setup slack at the slow corner and hold slack at the fast corner, views of each outline
   :header-rows: 1

   * - capacitance added by fill
     - base setup (ns)
     - base hold (ns)
     - narrow setup (ns)
     - narrow hold (ns)
   * - none
     - +0.505
     - +0.110
     - +0.695
     - +0.107
   * - 5%
     - +0.470
     - +0.112
     - +0.662
     - +0.107
   * - 10%
     - +0.436
     - +0.115
     - +0.622
     - +0.106
   * - 20%
     - +0.111
     - +0.117
     - +0.335
     - +0.105

Hold hardly moves. Setup falls faster with each step: at 20% the base keeps
+0.111 ns and the narrow outline +0.335 ns. In run r24 setup was repaired on the
routed database to a margin of 0.25 ns against 1.232 times the nominal
capacitance, which is the 10% line. We allow fill to add at most 10% to the
capacitance of any of the block's signal nets, which leaves +0.436 ns in the
base and +0.622 ns in the narrow outline. The chip must show this bound for its
fill, for example by keeping fill apart from signal wires as its fill rules
allow.

Not checked
===========

The sign-off runs of release 1.2 are in the records of runs r20 to r25. Sign-off
does not check:

- the density rules, since no metal or Activ fill is drawn,
- the inside of the SRAMs, which are black boxes to DRC and LVS,
- crossings beyond their structure, since Gray coding, pulse widths and data
  stability rest on the testbench,
- the hand-off views, which sign-off does not read. It extracts its own
  parasitics and reads the project's constraints. The views are held to their
  build by the rebuilt check, and the LEF's keep-out by ``checks/lef_keepout``.

The figures of the clock, port and fill sections come from the views and the
flow's extraction (run r24), not from sign-off's.

Generated tables
================

Base outline
------------

.. include:: integration_base.inc

Narrow outline
--------------

.. include:: integration_narrow.inc
