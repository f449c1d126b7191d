==========================
Akialoa-CTR release 1.0
==========================

Release 1.0 hands the block ``akialoa_ctr`` to chip integration in two outlines built from one
netlist: base (2,460 x 1,758 um) for the engineering run and narrow (2,460 x 1,548 um) for
production. The RTL is frozen. Both layouts come from commit 673ff91 (run r08); ``make signoff``
and ``signoff run --release`` were run on a clean checkout of commit b782426 (runs r11 and r12),
and every figure below names the run that measured it.

Views
=====

``make final views`` writes these for each outline in ``build/<outline>/views``:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - view
     - notes
   * - GDS
     - the routed block with the cells' and SRAMs' layouts merged; no metal or Activ fill
   * - LEF
     - pins, obstructions of every used layer, Metal1 to Metal4 open over the keep-out, and
       the L-shaped footprint as OVERLAP geometry; committed in ``views/<outline>``
   * - Liberty
     - slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C, each written in a session of its
       own; committed in ``views/<outline>``
   * - netlist
     - the routed netlist with the twelve scan chains
   * - SPEF
     - one per corner
   * - SDC
     - ``func`` and ``shift`` with resolved port budgets, and the boundary exceptions with
       their reasons in ``akialoa_ctr_boundary.sdc``
   * - integration notes
     - ``doc/integration.rst``, with the pin, supply and chain tables of each outline

Sign-off's rebuilt check holds the committed LEF and Liberty to the views that make writes
from the layout.

Figures
=======

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - base
     - narrow
     - runs
   * - setup slack, func, slow
     - +0.760 ns
     - +0.689 ns
     - r10, r09
   * - hold slack, fast, worst of both modes
     - +0.092 ns
     - +0.049 ns
     - r10, r09
   * - utilization, keep-out excluded
     - 41.13%
     - 47.19%
     - r08
   * - static IR drop at the workload's power
     - 0.132% (1.58 mV) at 40.66 mW
     - 0.236% (2.83 mV) at 41.23 mW
     - r10, r09
   * - placed cells
     - 56,026
     - 56,286
     - r10, r09
   * - DRC markers, LVS
     - 0 DRC markers, LVS clean
     - 0 DRC markers, LVS clean
     - r11, r09
   * - whole sign-off
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS, 32 checks
     - r11
   * - release run (``signoff run --release``)
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS, 32 checks
     - r12

Listed misses
=============

Each of these is unmet or unchecked, and stands with its reason:

- Global routing ends 4 tracks (base) and 6 tracks (narrow) over the router's adjusted
  capacity, none over the full capacity. Three changes at the cause took it from 2,105 and
  1,454 tracks (run r07); detailed routing closes both with no violation.
- The locked limits plan 64,000 cells and the requirement about 32,000. The block has 56,026
  placed cells in the base outline with ``SPLIT_CAPABLE`` = 4 (run r10).
- No metal or Activ fill is drawn, so sign-off did not check the density rules. The chip fills
  over the block and may add at most 10% to its signal nets' capacitance (integration notes).
- Four mutants survive the bench: two registers whose missing reset the ports cannot show, an
  APB access that lands one core cycle later within the allowed window, and a clock-gate enable
  held open, which changes power only (run r04).
- The SRAMs are black boxes to DRC and LVS, and crossings are judged on structure only.
- The release runs leave out the kit's extra DRC rules, as sign-off does at a release of over
  10,000 cells; the whole runs of r11 included them and found no marker.
- The clock, port and fill figures of the integration notes come from the views and the flow's
  extraction (run r08), not from sign-off's.
