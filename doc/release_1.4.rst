==========================
Akialoa-CTR release 1.4
==========================

Release 1.4 is a 160.32 MHz speed grade of release 1.3. The chip's production test screens
every part at four times the bunch clock, so that each part shipped keeps about 14% of frequency
margin at its 140.28 MHz operating clock. Both outlines are laid out again, as new base layers,
and close at the slow corner with ``core_clk`` at 6.2375 ns, with release 1.3's function, the
outlines, keep-out, pins and abstract geometry of 1.3 and every other target of the
specification held.

Release 1.4 is signed off in both outlines. ``make signoff`` from a clean clone of commit
382183e (run r36) gave SIGNOFF PASS for both outlines and passed every project step, and
``signoff run --release`` gave SIGNOFF PASS on both configurations (run r37). The layouts and
views come from that commit. No RTL changed, every target of the grade and of release 1.3 is
held, and the misses that stand are listed at the end. The hand-off adds the supply grid's
current density (section Hand-off addition), checked in ``make signoff`` from a clean clone of
commit e15b37e (run r38).

The grade
=========

- ``core_clk`` is 6.2375 ns in ``func``, in the locked limits. ``apb_clk`` and the shift mode
  stay at 20 ns, the uncertainty at 210 and 50 ps, the OCV at 5% and the port budgets at 1.3's
  (input 2.85 ns, output 3.2 ns, APB 10 ns, from the mean arrival). The crossings' and resets'
  maximum delay follows the ``core_clk`` period.
- The screen is functional, through the ports, at the block's own cadence of six data cycles
  and one idle cycle per pair. A cadence locked to the bunch clock (three data cycles and one
  idle per crossing) sets FRAMING in every pair under the unchanged function. Scan shift stays
  at 50 MHz and scan capture at speed is not part of the grade. The specification (Speed grade)
  and the integration notes say so.
- The function is 1.3's, PARAM included (0x14).

What changed
============

Sources
-------

The patches of release 1.3 are folded into ``rtl/``, ``model/``, ``tb/`` and ``design.json``,
and ``eco/`` is empty. The bench, model and maps are the locked ones of 1.3. ``design.json``
gives ``core_clk`` 6.2375 ns, and the workload and the runs that cross between clocks
(``reenable``, ``resets``, ``apb``, ``metal``) run at ``+period_ns=6.2375``. The other seven runs
keep their arguments. No RTL line changed in 1.4, so every path from pin to pin keeps 1.3's
number of registers, and ``make equiv-release RELEASE_REF=9ee5e7c`` proves the RTL equal to
1.3's patched RTL (run r35).

Floorplan
---------

At 6.2375 ns release 1.3's layouts missed setup by 0.344 ns (base) and 0.107 ns (narrow), on
SRAM read paths whose read register the placer had left outside the channel (run r33). The
floorplan now places each bit's pair select and read register in the three rows at the middle
of its pair's channel, at the x of that bit's DOUT pins, found by query from the DOUT pins to the
first register (1,587 cells). They stay fixed through global placement, and the scan flop swap
keeps their places. Everything else of the floorplan is 1.3's.

Clock
-----

The SRAM clock lead is a setting, 0.6 ns ahead of the mean flip-flop arrival at the slow corner,
derived in the specification from the read side (which no longer asks for a lead), the write
side (A_ADDR, A_MEN and A_WEN setup) and DIN hold at the fast corner. The tree's structure,
sizing and balance are 1.3's.

Flow and checks
---------------

- Every stage times and repairs at 6.2375 ns. The power window was found again on the workload
  at 6.2375 ns (``flow/capture_duty.py``, 5,954.2 to 14,936.9 ns) and both configurations take
  power over it, with goals of 1.3's power times 8/7 plus 3% (48.49 and 48.73 mW).
- ``checks/lef_compare`` holds each outline's built abstract to 1.3's committed one in everything
  but the ANTENNA statements, and ``make lef-compare-fault`` shows it failing on a moved pin.
  Release 1.3's abstracts stay in ``views/<outline>-1.3``, and 1.4's are the views in
  ``views/<outline>``.
- The floorplan check bounds the standard-cell area at the final stage to 927,600 um2 (base)
  and 918,700 um2 (narrow), and ``make floorplan-area-fault`` shows it failing.
- ``signoff/akialoa_ctr_operating.toml`` and ``make power-operating`` give the power at the
  140.28 MHz operating clock from sign-off's power check alone.
- The head of main builds release 1.4 only. Releases 1.2 and 1.3, their configurations and views
  build and sign off at commit 9ee5e7c. The metal-change scripts stay for a metal change on 1.4
  (``make RELEASE=metal``, from 1.4's final database and committed fingerprint). They were not
  run on 1.4, and their tap finder and connect script still hold the change of 1.3.

Figures
=======

Sign-off's figures of both outlines in run r36 (``make signoff`` from a clean checkout of
commit 382183e), beside release 1.3's (run r31, at 7.1286 ns). Power at the operating clock is
from the power check alone (run r35), and the fill margin from the views (r35).

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 16

   * - figure (target)
     - base 1.3
     - base 1.4
     - narrow 1.3
     - narrow 1.4
   * - setup slack, func, slow, at 6.2375 ns (0 or more)
     - -0.344 ns (r33)
     - +0.658 ns
     - -0.107 ns (r33)
     - +0.574 ns
   * - least SRAM read slack at 6.2375 ns
     - -0.344 ns (r33)
     - +0.728 ns
     - -0.107 ns (r33)
     - +0.702 ns
   * - hold slack, worst of both modes (0 or more)
     - +0.101 ns
     - +0.103 ns
     - +0.113 ns
     - +0.096 ns
   * - fill margin, setup with 10% more capacitance (0 or more)
     - +0.436 ns (1.2, r27)
     - +0.372 ns
     - +0.622 ns (1.2, r27)
     - +0.356 ns
   * - power in the traffic window at 6.2375 ns (48.49, 48.73 mW)
     - 41.190 mW at 7.1286 ns
     - 46.232 mW
     - 41.398 mW at 7.1286 ns
     - 47.272 mW
   * - power at 7.1286 ns in its own window
     - 41.190 mW
     - 40.981 mW
     - 41.398 mW
     - 41.904 mW
   * - ``core_clk`` skew (0.260 ns at most)
     - 0.212 ns
     - 0.240 ns
     - 0.222 ns
     - 0.224 ns
   * - SRAM clocks ahead of the flip-flops' mean, slow
     - 0.586 to 0.717 ns
     - 0.689 to 0.799 ns
     - 0.632 to 0.791 ns
     - 0.682 to 0.795 ns
   * - static IR drop (1.5%)
     - 0.130%
     - 0.129%
     - 0.188%
     - 0.219%
   * - standard-cell area (927,600 and 918,700 um2)
     - 868,281 um2
     - 867,828 um2
     - 875,408 um2
     - 878,355 um2
   * - utilization, keep-out excluded
     - 41.52%
     - 41.52%
     - 47.82%
     - 47.85%
   * - global-route overflow (none)
     - none
     - none
     - none
     - none
   * - DRC markers, LVS, antennas
     - 0, clean, 0
     - 0, clean, 0
     - 0, clean, 0
     - 0, clean, 0
   * - bench: throughput, write latency, conflicts
     - 48, 7, 1,296
     - 48, 7, 1,296
     - same netlist
     - same netlist
   * - coverage, mutants, hand mutants
     - 100%, 98.8%; 29 of 30, 20 of 20; 12 of 12
     - the same
     - same bench
     - same bench
   * - wire length
     - 5,189 mm
     - 4,988 mm
     - 5,169 mm
     - 5,069 mm

The clock insertion and port timing against 1.3, with every move over 0.1 ns, are in the
integration notes (section Release 1.4).

Hand-off addition: supply current density
==========================================

The hand-off now states the current density of each outline's supply grid beside its static
drop. ``checks/current_density`` reads the current of every segment and via array of VDD and VSS
from sign-off's drop run, finds each segment's drawn width and each array's cuts in the final
DEF, and compares them with the technology LEF's ``DCCURRENTDENSITY AVERAGE`` of the layer. It
fails on any piece over its limit and on any table, row, width, cut count or limit that it cannot
read or find, and ``make current-density-fault`` shows it failing on five bad inputs. ``make
signoff`` runs both on each outline after its sign-off run, and again with the currents scaled
to the fast corner by the ratio of the block's power there to its power at the typical corner,
from sign-off's power check alone (``signoff/akialoa_ctr_fast.toml``). The layouts, RTL and
views did not change.

.. list-table:: Worst current density over its limit (r38, r39)
   :header-rows: 1

   * - outline
     - typical, 6.2375 ns
     - fast, 6.2375 ns
     - typical, 7.1286 ns
     - fast, 7.1286 ns
   * - base
     - 0.217
     - 0.264
     - 0.192
     - 0.234
   * - narrow
     - 0.221
     - 0.269
     - 0.196
     - 0.238

The worst piece of both outlines is a Metal1 rail beside the via stack that feeds it; every via
array stays under 0.03 of its limit. No piece is over its limit, so the grid needs no change.
Signal and clock nets carry alternating current, for which the LEF gives no limit, and are not
checked. The integration notes (Power, Supply current density) give the figures, the corners
and scales, and what was not checked.

Listed misses
=============

Each of these is unmet or unchecked, and stands with its reason:

- One mutant survives the bench (as in releases 1.0 to 1.3): a missing reset of the lane input
  codes. The register is read only where its lane's valid bit, which is reset, is set, and it
  loads from the pins at the first edge after reset, so no run through the ports shows it.
- The four-state reset check does not show a missing reset of OVERRUN_IRQ_ENABLE, since nothing
  reads it in the first cycles after reset. Its reset is held by sign-off's equivalence.
- Clock insertion and port timing move by more than 0.1 ns against 1.3 in several places
  (integration notes, Release 1.4). The chip must re-time them with the 1.4 views.
- The twelve hand mutants of the 1.3 register logic run in the base configuration's fault check
  only. The narrow configuration has the same RTL and bench.
- No fill is drawn, so sign-off's DRC did not check the density rules. The SRAMs are black boxes
  to DRC and LVS, and crossings are judged on structure.
- The current density of signal and clock nets is not checked (alternating current, no limit in
  the LEF). The cells' supply pin fingers are judged at the width of their rail, and the
  currents leave out glitch power. ``make ci`` does not run the current density check, since it
  builds no routed layout.
- The SRAM abstract's open pin band (the patch step after each route mends the notches), the
  spare clock gates' enable tied high, and the planned size in ``signoff/pending`` stand from
  release 1.2.
