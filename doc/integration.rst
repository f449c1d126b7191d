===============================
Akialoa-CTR integration notes
===============================

Akialoa-CTR is one flat hardened block, ``akialoa_ctr``, delivered in two
outlines from one netlist. The ``base`` outline is for the engineering run and
the ``narrow`` outline for production. The function, clocking and floorplan are
in the specification and the ports and registers in the interface document.
These notes give what the chip needs to place, supply, time and fill the block.

Figures name the run that made them. Run r16 built both outlines of release
1.1 and their views, and the figures of these notes come from it. The release
1.0 figures (run r08, commit 673ff91) are kept only where a table compares them.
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

.. list-table:: Reference registers of the SDC views (r16)
   :header-rows: 1

   * - outline
     - clock
     - reference register clock pin
   * - base
     - ``core_clk``
     - ``crossbar.port_energies[147]$_DFF_PP0_/CLK``
   * - base
     - ``apb_clk``
     - ``registers.apb_prdata[18]$_DFF_PP0_/CLK``
   * - narrow
     - ``core_clk``
     - ``banks[5].accum.towers[2].presum[11]$_DFF_PP0_/CLK``
   * - narrow
     - ``apb_clk``
     - ``registers.apb_prdata[8]$_DFF_PP0_/CLK``

Each Liberty view comes from a session that holds only its own corner's
libraries and parasitics, and is written from the ``func`` view without the port
drivers. The timing models carry no path exception at the ports. These are
listed, each with its reason, in ``akialoa_ctr_boundary.sdc`` and under Boundary
exceptions below.

Read back on the views alone, the functional timing of the base is +0.310 ns of
setup slack at the slow corner and +0.072 ns of hold slack at the fast corner.
The narrow outline gives +0.334 ns and +0.104 ns (both r16). Sign-off's own
extraction gives +0.401 ns and +0.114 ns in the base outline (run r16) and the
figures of the narrow outline in run r17.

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
     - 859,733
     - 849,740
   * - SRAMs (um2)
     - 807,826
     - 807,826
   * - utilization, keep-out excluded
     - 41.32%
     - 47.04%
   * - utilization over the whole core
     - 39.39%
     - 44.54%

All figures are of run r16. Utilization is the area of the standard cells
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
SRAM rows, and Metal1 followpins with via stacks to TopMetal1.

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
     - 0.154% (1.84 mV)
     - 40.63 mW, workload traffic
     - r16
   * - narrow
     - 1.5% (18 mV)
     - 0.205% (2.46 mV)
     - 40.29 mW, workload traffic
     - r17

Sign-off computes the drop with ideal supplies on the TopMetal1 pins (16 shapes
of VDD and 17 of VSS in the base outline), at the power of its simulated
workload at the signed-off period. From release 1.1 that power is taken over
the workload's traffic, from 6,475 to 16,598 ns of the run, where every lane is
valid. Over the whole run, map writes and register reads included, the block
draws 24.13 mW (base) and 24.02 mW (narrow) at the typical corner (run r16).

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
     - 1.732
     - 1.588
     - 1.999
     - 0.411
   * - base
     - ``core_clk``
     - typical
     - 1.090
     - 0.996
     - 1.230
     - 0.235
   * - base
     - ``core_clk``
     - fast
     - 0.728
     - 0.661
     - 0.799
     - 0.139
   * - base
     - ``apb_clk``
     - slow
     - 0.580
     - 0.576
     - 0.597
     - 0.020
   * - base
     - ``apb_clk``
     - typical
     - 0.360
     - 0.359
     - 0.366
     - 0.008
   * - base
     - ``apb_clk``
     - fast
     - 0.234
     - 0.233
     - 0.235
     - 0.002
   * - narrow
     - ``core_clk``
     - slow
     - 1.810
     - 1.701
     - 2.003
     - 0.302
   * - narrow
     - ``core_clk``
     - typical
     - 1.122
     - 1.058
     - 1.220
     - 0.161
   * - narrow
     - ``core_clk``
     - fast
     - 0.730
     - 0.689
     - 0.787
     - 0.098
   * - narrow
     - ``apb_clk``
     - slow
     - 0.696
     - 0.686
     - 0.700
     - 0.014
   * - narrow
     - ``apb_clk``
     - typical
     - 0.437
     - 0.431
     - 0.439
     - 0.009
   * - narrow
     - ``apb_clk``
     - fast
     - 0.293
     - 0.288
     - 0.295
     - 0.007

Figures of run r16. Both outlines have 6,172 flip-flops on ``core_clk`` and 73
on ``apb_clk``.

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
     - 1.066 to 1.425
     - 0.359
     - 0.307 to 0.666
   * - base
     - typical
     - 0.671 to 0.912
     - 0.241
     - 0.178 to 0.419
   * - base
     - fast
     - 0.453 to 0.620
     - 0.167
     - 0.108 to 0.274
   * - narrow
     - slow
     - 1.045 to 1.257
     - 0.212
     - 0.553 to 0.766
   * - narrow
     - typical
     - 0.640 to 0.786
     - 0.147
     - 0.336 to 0.483
   * - narrow
     - fast
     - 0.408 to 0.516
     - 0.108
     - 0.214 to 0.322

Figures of run r16.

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
     - 7.260 / 7.168 / 7.095
     - 1.039 / 0.681 / 0.473
   * - base
     - APB inputs
     - 10 ns, ``apb_clk``
     - 17.829 / 18.604 / 19.035
     - 0.197 / 0.149 / 0.109
   * - narrow
     - ``in_*``
     - 2.85 ns, ``core_clk``
     - 7.247 / 7.127 / 7.057
     - 0.987 / 0.642 / 0.439
   * - narrow
     - APB inputs
     - 10 ns, ``apb_clk``
     - 16.957 / 18.115 / 18.754
     - 0.142 / 0.124 / 0.118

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
     - 3.671 / 2.238 / 1.428
     - 2.126 / 1.330 / 0.884
   * - base
     - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``, ``irq_conflict``
     - 10 ns, ``apb_clk``
     - 2.639 / 1.568 / 0.958
     - 1.033 / 0.640 / 0.418
   * - narrow
     - ``out_*``, ``status_*``
     - 3.2 ns, ``core_clk``
     - 3.710 / 2.241 / 1.410
     - 2.216 / 1.364 / 0.899
   * - narrow
     - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``, ``irq_conflict``
     - 10 ns, ``apb_clk``
     - 3.128 / 1.853 / 1.134
     - 1.338 / 0.823 / 0.537

Figures of run r16. Against the budgets, the least setup slack at a port is
1.742 ns in the base and 1.788 ns in the narrow outline, both at the lane outputs
at the slow corner. The least hold slack is 0.072 ns in the base and 0.104 ns in
the narrow outline, both at the lane outputs at the fast corner.

In the ``shift`` mode every port but ``scan_mode`` has a 10 ns input or output
budget on its 20 ns clock, and ``scan_en`` is timed with it. The shift view gives
these, and the Liberty views do not cover that mode.

Changes from release 1.0
------------------------

The table compares the clock and port figures of release 1.0 (run r08) with
those of release 1.1 (run r16). The lane inputs are ``in_*`` and the lane
outputs ``out_*`` and ``status_*``.

.. list-table:: Release 1.0 -> release 1.1 (difference), ns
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
     - 1.877 -> 1.732 (-0.145)
     - 1.260 -> 1.039 (-0.221)
     - 7.355 -> 7.260 (-0.095)
     - 3.748 -> 3.671 (-0.077)
     - 2.465 -> 2.126 (-0.339)
     - 1.054 -> 1.033 (-0.021)
   * - base
     - typical
     - 1.152 -> 1.090 (-0.062)
     - 0.800 -> 0.681 (-0.119)
     - 7.222 -> 7.168 (-0.054)
     - 2.254 -> 2.238 (-0.016)
     - 1.505 -> 1.330 (-0.175)
     - 0.652 -> 0.640 (-0.012)
   * - base
     - fast
     - 0.741 -> 0.728 (-0.013)
     - 0.549 -> 0.473 (-0.076)
     - 7.159 -> 7.095 (-0.064)
     - 1.414 -> 1.428 (+0.014)
     - 0.971 -> 0.884 (-0.087)
     - 0.425 -> 0.418 (-0.007)
   * - narrow
     - slow
     - 1.893 -> 1.810 (-0.083)
     - 1.385 -> 0.987 (-0.398)
     - 7.242 -> 7.247 (+0.005)
     - 3.798 -> 3.710 (-0.088)
     - 2.385 -> 2.216 (-0.169)
     - 1.230 -> 1.338 (+0.108)
   * - narrow
     - typical
     - 1.178 -> 1.122 (-0.056)
     - 0.876 -> 0.642 (-0.234)
     - 7.175 -> 7.127 (-0.048)
     - 2.313 -> 2.241 (-0.072)
     - 1.491 -> 1.364 (-0.127)
     - 0.756 -> 0.823 (+0.067)
   * - narrow
     - fast
     - 0.769 -> 0.730 (-0.039)
     - 0.602 -> 0.439 (-0.163)
     - 7.143 -> 7.057 (-0.086)
     - 1.465 -> 1.410 (-0.055)
     - 0.969 -> 0.899 (-0.070)
     - 0.485 -> 0.537 (+0.052)

The chip must re-time every move over 0.1 ns with the release 1.1 views. These
moves are:

- The mean insertion delay of ``core_clk`` in the base fell by 0.145 ns at the
  slow corner.
- The earliest arrival at the lane inputs is 0.221 ns earlier at the slow and
  0.119 ns earlier at the typical corner in the base, and 0.398, 0.234 and
  0.163 ns earlier at the slow, typical and fast corners in the narrow outline.
  This eases the hold requirement at those inputs.
- The held-until time of the lane outputs is 0.339 ns earlier at the slow and
  0.175 ns earlier at the typical corner in the base, and 0.169 and 0.127 ns
  earlier at the same corners in the narrow outline. The chip's hold check on
  the lane outputs loses as much margin at these corners.
- The held-until time of the narrow outline's APB outputs is 0.108 ns later at
  the slow corner.

The gated branches and the new clock tree moved the flip-flops' clock arrivals,
and the lane outputs now come from a send register behind its own clock gate.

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

Inside the block the reset pins reach their clears within 0.947 ns at the slow
corner in the base and 1.443 ns in the narrow outline, against the bound of one
``core_clk`` period (r16). The clock crossings inside the block carry their own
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
tables. Both outlines have 561 flip-flops in each of chains 0, 1 and 4 to 9,
560 in chain 2, 562 in each of chains 3 and 10 and 73 in chain 11 (r16).

Fill
====

The block draws no metal or Activ fill beyond its fill cells, so sign-off's DRC
does not check the density rules. The chip fills over the block in its own
chip-level fill, on every layer, and we reserve no fill blockage in the block.

Fill adds capacitance to the block's signal wires, which neither sign-off nor
the views see. The slow-corner views already carry 1.12 times the nominal
capacitance, and keep +0.310 ns of setup slack in the base and +0.334 ns in the
narrow outline. We read the views again with 5, 10 and 20% more capacitance on
every net at the slow and fast corners (r16).

.. list-table:: Setup slack at the slow corner and hold slack at the fast corner, views of each outline
   :header-rows: 1

   * - capacitance added by fill
     - base setup (ns)
     - base hold (ns)
     - narrow setup (ns)
     - narrow hold (ns)
   * - none
     - +0.310
     - +0.072
     - +0.334
     - +0.104
   * - 5%
     - +0.271
     - +0.071
     - +0.285
     - +0.107
   * - 10%
     - +0.235
     - +0.071
     - +0.236
     - +0.109
   * - 20%
     - -0.006
     - +0.070
     - -0.088
     - +0.112

Hold hardly moves. Setup falls by less than 0.05 ns for each of the first two
steps and much faster beyond 10%, and at 20% both outlines fail setup, the base
by 0.006 ns and the narrow outline by 0.088 ns. In run r16 setup was repaired on
the routed database against 1.232 times the nominal capacitance, which is the
10% line. We therefore allow fill to add at most 10% to the capacitance of any
of the block's signal nets. That costs 0.075 ns of setup slack in the base and
0.098 ns in the narrow outline, leaving +0.235 ns and +0.236 ns. The chip must
show this bound for its fill, for example by keeping fill apart from signal
wires as its fill rules allow.

Not checked
===========

The sign-off runs of release 1.1 are in the record of run r16. Sign-off does
not check:

- the density rules, since no metal or Activ fill is drawn,
- the inside of the SRAMs, which are black boxes to DRC and LVS,
- crossings beyond their structure, since Gray coding, pulse widths and data
  stability rest on the testbench,
- the hand-off views, which sign-off does not read. It extracts its own
  parasitics and reads the project's constraints. The views are held to their
  build by the rebuilt check, and the LEF's keep-out by ``checks/lef_keepout``.

The figures of the clock, port and fill sections come from the views and the
flow's extraction (run r16), not from sign-off's.

Generated tables
================

Base outline
------------

.. include:: integration_base.inc

Narrow outline
--------------

.. include:: integration_narrow.inc
