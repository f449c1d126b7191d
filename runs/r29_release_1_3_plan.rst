r29: the plan of release 1.3's metal change
===========================================

Release 1.3 adds CTRL[2] OVERRUN_IRQ_ENABLE, the interrupt's overrun term and PARAM[7:4]
METAL_REVISION = 1 to both outlines of release 1.2, in metal only, on the spare cells of 1.2.
This record gives what the change has to build, from the patched RTL's synthesis and release
1.2's final netlists, before any route: the cones, the nets tapped, the spares and why, the
expected wire and the antenna plan. The layout runs follow in r30.

Cones of the patched RTL
------------------------

``make eco-synth`` synthesises the patched copy (``build/eco/src``) with the project's script:
44,259 cells, the 1.2 RTL's count plus the few gates below. In its netlist:

- ``registers.overrun_irq_enable`` is a flop with the core reset (the synchronised net that
  also clears IRQ_ENABLE); its D is an O21AI of its own Q inverted, the CTRL write enable
  (an AND2 shared with ENABLE and IRQ_ENABLE) and a NAND2 of that enable and
  ``registers.held_data[2]``: a load multiplexer.
- ``registers.irq_core``'s D is an inverter after an A22OI of OVERRUN and OVERRUN_IRQ_ENABLE,
  CONFLICT and IRQ_ENABLE.
- Read data bit 2 takes OVERRUN_IRQ_ENABLE at CTRL, and bit 4 a constant 1 at PARAM, both in
  the read multiplexer of ``registers.held_read_data``.

Nets tapped in release 1.2
--------------------------

``flow/eco_taps.py`` simulates the cones of 1.2's final netlist with the cells' Liberty
functions over 4,096 random states of the register outputs (a quarter with the held address at
CTRL, a quarter at PARAM) and takes a net only where it equals the wanted function in every one.
A net with wires from Via4 up is never tapped, since every tapped net is routed again up to
Metal4 and Via4 and Metal5 must not change.

=====================================  ========================  ========================
Signal of the RTL                      base                      narrow
=====================================  ========================  ========================
CTRL write enable                      ``_38581_`` (inverted)    ``_38581_`` (inverted)
CTRL decode (held address 0)           ``_03360_``               ``_03360_``
PARAM decode (held address 8)          AND of ``_01903_`` and    AND of ``_01903_`` and
                                       ``_03343_``               ``_03343_``
read load (access and not a write)     ``net4439``               ``_03183_``
``registers.irq_core``'s D             ``_38604_``               ``_38604_``
OVERRUN, held data bit 2               the registers' outputs    the registers' outputs
=====================================  ========================  ========================

The true CTRL write enable (``_38582_``) and the PARAM decode (``_03342_``) each exist as a net,
but carry Metal5 in release 1.2, so the complement and a pair of nets are taken instead. Of the
three pairs that make the PARAM decode in the base outline (two ANDs and a NOR), those with a
net in the fan-in of the CTRL write enable or decode are dropped, since a second tap on one path
adds its wire's delay twice; that leaves the AND of ``_01903_`` and ``_03343_`` in both outlines.
The read data bits list 6 and 39 (base) and 5 and 40 (narrow) points where the term can join:
single-load nets that set the bit when the register loads if forced to 0 or 1, and the flop's D
input, where the term is gated by the read load.

Spares
------

Each outline has 30 islands of spare cells (flow/spares.tcl); ``flow/metal_connect.tcl`` takes
the nearest free spare of each kind by the sum of Manhattan distances to the pins that it joins.
A tap of a net that changes with the held address weighs ten times its driver's weakness (one
over its drive strength), since every register access reads through those decodes, and any
other connection its driver's weakness. The flop's reset comes from a leaf of the synchronised
core reset tree (found from IRQ_ENABLE's reset pin up to the scan mux of
``core_reset_sync``) with fewer loads than the fanout limit of 8 and no Via4 or Metal5: net7057
(6 loads, 43 um from the flop) in the base outline and net8427 (4 loads, 37 um) in the narrow.

============================  ==================================  ==================================
Role                          base                                narrow
============================  ==================================  ==================================
OVERRUN_IRQ_ENABLE            ``spare_0_flop0``                   ``spare_6_flop1``
its load mux                  ``spare_0_mux0``                    ``spare_6_mux0``
interrupt AOI and inverter    island 0                            island 3
bit 2 decode, NAND and        island 0                            island 0
inverter
bit 2 join, inverter and NOR  islands 3 and 0                     islands 3 and 0
bit 4 decode, NAND and        island 2                            island 6
inverter
bit 4 join, inverter and NOR  island 2                            islands 2 and 6
============================  ==================================  ==================================

The full tables are ``views/base-1.3/used_spares.csv`` and ``views/narrow-1.3/used_spares.csv``.
Both outlines use 12 cells: 1 flop, 1 mux, 1 AOI, 2 NAND, 2 NOR and 5 inverters, in islands
0, 2 and 3 (base) and 0, 2, 3 and 6 (narrow). In the narrow outline the router could not reach
a pin of ``spare_0_mux0``, ``spare_0_inverter0`` and ``spare_6_inverter0`` past 1.2's wires
(DRT-0073), so those were set aside and the next nearest taken.

Expected wire
-------------

The half-perimeter of the changed nets' pins, which the route can only exceed, is 4.4 mm in the
base outline and 5.1 mm in the narrow one; nets of the CTRL and PARAM decodes and of the read
terms run 100 to 430 um from the read logic to the nearest islands, which lie 150 to 360 um
north of it. Release 1.2's margins on these paths, by sign-off's slack check, were 1.14 to
2.61 ns in the base outline and 1.68 to 3.62 ns in the narrow (read data bits 0 to 8, ENABLE
and IRQ_ENABLE), against a target of 1.2's worst slack less 0.02 ns (0.527 and 0.764 ns).

Antennas
--------

The router cures antennas on the new wires with metal bridges alone (``detailed_route
-bridge_antennas``), and the patch step stops on any violation that ``check_antennas`` finds on
the spliced layout. Each island has three free diodes (``sg13g2_antennanp``) for a net that a
bridge cannot cure; none was needed.
