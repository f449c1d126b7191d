r30: release 1.3's metal change on both outlines
================================================

This record follows the layout runs of release 1.3's metal change (``make RELEASE=1.3``, plan in
r29) from the first route to the committed flow of commit 7574473, with 8 threads. Timing in the
tables is sign-off's slack check (``signoff run --only slack``) unless the flow's own timing is
named.

Steps
-----

- ``start``: the rebuilt 1.2 final DEF's fingerprint (``flow/fingerprint.py``) must equal
  ``views/OUTLINE/fingerprint.txt``. With the committed file taken from a copy of the base DEF
  in which ``spare_0_inverter0`` was moved one site, the stage stopped::

      FAIL cells: 256199, 4533ed21fd581566 (committed 256199, 6197b12efc64d616)
      PASS connections: 57334, cf1a7f32615355bb
      PASS wires: 975396, 13eb89f1c51a8a81
      FINGERPRINT FAIL build/base/final/akialoa_ctr.def against views/base/fingerprint.txt
      the rebuilt 1.2 database of the base outline differs from the released one

- ``taps``: ``flow/eco_taps.py`` lists the nets to tap and the points where each read term can
  join (r29).
- ``route``: ``flow/metal_plans.sh`` builds the first ten plans, each a rank of the bit 2 and the
  bit 4 read term: ``flow/metal_connect.tcl`` connects the spares on a copy of 1.2's final
  database and writes the table of used spares and the list of changed nets;
  ``flow/metal_route.tcl`` reads its DEF in a scratch session, routes every net globally with
  1.2's layer adjustments, turns every other net's wires into special wires, which the router
  neither moves nor routes again, and routes the changed nets on Metal2 to Metal4;
  ``flow/metal_splice.py`` puts their wires into the connected DEF; ``flow/metal_compare.py``
  fails where another net's wires, or a changed net's wires from Via4 up, differ from 1.2's; the
  plan is patched and timed with the flow's extraction at 1.12 times the nominal capacitance
  (``flow/metal_time.tcl``), and the best register block slack is kept.
- ``patch``: ``flow/metal_patch.tcl`` writes the kept plan's wires into the connected database
  with the wire encoder (its DEF equals the spliced one), checks antennas and runs the SRAM
  pin notch step on the changed nets.
- ``final``, GDS, views and ``groute`` (a global route of the final layout with 1.2's settings
  for the overflow check) as in release 1.2.

Tries
-----

.. list-table::
   :header-rows: 1
   :widths: 50 40 10

   * - try (base outline unless named)
     - result
     - kept
   * - incremental global route and detailed route of the changed nets on the connected database, top layer Metal4
     - 12,296 other nets moved (Metal5 too), 342 antenna violations
     - no
   * - the same with every other net dont_touch
     - the same 12,296
     - no
   * - other nets' wires held as special wires in a scratch session
     - no other net moved, 0 violations
     - yes
   * - the same, taps and spare flops with Metal5 allowed
     - 3 tapped nets lost Via4 and Metal5 (sign-off frozen fails)
     - no
   * - tapped nets' old wires kept and extended
     - the router changed their Metal5 anyway
     - no
   * - the read terms joined at the nearest point to the flop
     - setup -0.815 ns (read bit 2), -0.179 (bit 4)
     - no
   * - points chosen by placement-estimated timing trials
     - -0.089 ns by sign-off, 0.45 ns below the trial
     - no
   * - decode taps weighted by weakness, tap weight 4 (narrow)
     - ENABLE -0.399 ns
     - no
   * - address taps weighted 10, PARAM decode pairs in the fan-in of earlier taps dropped (narrow)
     - +0.784 ns
     - yes
   * - global route of the changed nets alone (narrow)
     - ``_01547_`` 714 um of Metal2 for a 150 um tap
     - no
   * - global route of every net, then detailed route (narrow)
     - guides follow the room
     - yes
   * - only nets with Via4 and up or clocks held (narrow)
     - 1,749 router violations, 9,540 nets moved
     - no
   * - the first ten plans routed and timed, best kept
     - base +0.547, narrow +0.784 ns
     - yes
   * - SRAM pin notch step on the whole 1.3 layout (narrow)
     - 16 patches on 1.2's tie nets
     - no
   * - the same step on the changed nets only
     - 0 patches, both outlines
     - yes

- Holding wires. The router loads the wires already in the design and moves them to make way,
  and with Metal4 as the top layer it routes again every net that has wire above it: 12,296 nets
  moved, Metal5 included. dont_touch changed nothing. In a scratch session read from the DEF,
  every other net's wires became special wires of the same shapes (314,255 shapes in the narrow
  outline), which the router takes as fixed metal; the changed nets' new wires are then spliced
  into the connected DEF, and ``flow/metal_compare.py`` found every other net's wires equal to
  1.2's in every plan of both outlines.
- Metal5. A tapped net is routed again up to Metal4, so a net that carries Metal5 or Via4 in 1.2
  loses those shapes: the first base route changed Via4 and Metal5 on ``_38582_``, ``_03342_``
  and ``net8659`` and sign-off's frozen check failed on layer/Via4 and layer/Metal5. Such nets
  are never tapped (the complement ``_38581_`` and a pair of decode nets are taken), and a spare
  flop whose chain wire has Metal5 is not free (``spare_6_flop0`` in the narrow outline).
- The read paths. The read data paths from the held address are timed against one
  ``core_clk`` period (7.1286 ns), and every island lies 150 to 360 um from the read logic. The
  first route joined bit 2's term at a NAND4 output that drove a 97 fF wire to island 2 and back
  (setup -0.815 ns). The decode taps slow every register access that reads through them: in
  the narrow outline the PARAM decode's tap of ``_01547_``, the CTRL decode's tap and the write
  enable's tap lay on one path and ENABLE's write ended at -0.399 ns, with those nets at 113, 105
  and 85 fF against 24, 26 and 12 fF in 1.2. Pairs with a net in the fan-in of an earlier tap
  are now dropped, and address taps weigh ten times their driver's weakness.
- The guides. Routed globally on their own, the changed nets saw the held wires as free tracks,
  and the router then ran ``_01547_`` (30 um in 1.2) over 714 um of Metal2 to reach an island
  150 um away in the narrow outline. Every net is now
  routed globally first with 1.2's layer adjustments, and only then turned special.
- Plans. The wire that the router's detours add decides how slow a plan is, so the cost ranks
  the plans and each of the first ten is built and timed:

  ====  ============================  ============================
  plan  base, register block (ns)     narrow, register block (ns)
  ====  ============================  ============================
  0,0   0.297                         0.539
  0,1   0.501                         0.559
  0,2   0.307                         0.585
  0,3   0.300                         0.515
  0,4   0.277                         0.558
  0,5   0.549 (kept)                  0.726
  0,6   0.270                         -0.552
  0,7   0.530                         0.399
  1,0   0.533                         0.470
  2,0   -0.558                        0.737 (kept)
  ====  ============================  ============================

  The flow's timing reads 0.1 to 0.2 ns below sign-off's on these paths; sign-off's slack check
  of the kept plans gives +0.547 ns (base) and +0.784 ns (narrow), 1.2's figures, with the read
  data bits at 0.74 to 1.16 ns and 0.87 to 2.59 ns.
- The SRAM pin notch step, run on the whole narrow layout, patched 1.2's tie nets again (its own
  8 patches and 8 beside them), so it now compares only the changed nets, which join no SRAM
  pin: 0 patches in both outlines.

Nets and layers changed
-----------------------

28 nets in the base outline (11 new, 8 that gained pins, 9 that lost one) and 29 in the narrow
(11, 8 and 10), with 6.38 mm and 8.36 mm of wire: Metal2 4.64 and 6.12 mm, Metal3 1.74 and 2.24
mm, Metal4 1 and 6 um, and Via1 to Via3. No other net's wires, no special wire and no shape
from Via4 up changed (``build/OUTLINE-1.3/route/reports/wires.txt``). The router's rule check
found 0 violations and ``check_antennas`` 0 in both outlines; no diode was needed.

Before and after
----------------

Sign-off's figures of the committed flow (run r31), release 1.2 against 1.3:

==============================  ===============  ===============  ===============  ===============
figure                          base 1.2         base 1.3         narrow 1.2       narrow 1.3
==============================  ===============  ===============  ===============  ===============
setup, func, slow               +0.547 ns        +0.547 ns        +0.784 ns        +0.784 ns
hold, worst                     +0.101 ns        +0.101 ns        +0.113 ns        +0.113 ns
least changed read path         1.14 ns          0.74 ns          1.68 ns          0.87 ns
power, traffic window           41.188 mW        41.190 mW        41.395 mW        41.398 mW
global-route overflow           none             none             none             none
DRC markers                     0                0                0                0
antenna violations              0                0                0                0
==============================  ===============  ===============  ===============  ===============

Failed or unchecked
-------------------

- The plans are timed with the flow's extraction, which reads 0.1 to 0.2 ns below sign-off on
  the read paths; only the kept plans were timed by sign-off.
- The first ten plans are built of each outline; a plan of later rank was not tried.
- The router's antenna cure (metal bridges) had nothing to do; the spare diodes were not used.
