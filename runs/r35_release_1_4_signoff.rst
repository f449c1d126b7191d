r35: whole sign-off of the 1.4 layouts in the working tree
==========================================================

The layouts of r34, unchanged (commit 149c8bd; the rebuilt final DEFs have the committed
fingerprints), were signed off in the working tree before ``make signoff`` from a clean checkout:
the base outline by a whole run, the narrow one by the checks that its slack run of r34 left out
and that could differ from the base (frozen, power, drop, rebuilt, routing, antennas, placement,
grid). The views were built and read for the integration notes, and the power at the operating
clock was taken from the power check alone (``make power-operating``).

Sign-off
--------

The base run passed 28 checks and failed four, all from the configuration, not the layout:

::

    ERROR power        error run: power.workload is plusargs, or one of the bench's runs:
                       test=workload,period_ns=6.2375, test=conflicts, ...
    ERROR ir           (the same)
    ERROR goals        error power_mw: this run measured no figure power_mw
    FAIL  record       fail period_ns: 6.2375, recorded as 7.1286 (within 0.143)

The configurations named the workload as ``test=workload +period_ns=6.2375``, while sign-off names
a run by its plusargs joined with commas. With ``test=workload,period_ns=6.2375`` (commit
382183e) the power and drop checks passed in separate runs of both outlines. The record check
fails until the figures of the grade are recorded, which ``make signoff SIGNOFF_FLAGS=--record``
does (r36).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - base 1.4
     - narrow 1.4
     - 1.3 (r31), base and narrow
   * - setup, hold at 6.2375 ns (r34)
     - +0.658, +0.103 ns
     - +0.574, +0.096 ns
     - -0.344, +0.101 and -0.107, +0.113 ns (r33)
   * - power, grade window at 6.2375 ns (goal)
     - 46.232 mW (48.49)
     - 47.272 mW (48.73)
     - 41.190 and 41.398 mW at 7.1286 ns
   * - power at 7.1286 ns, its own window
     - 40.981 mW
     - 41.904 mW
     - 41.190 and 41.398 mW
   * - clock power in the grade window
     - 11.191 mW
     - 11.793 mW
     -
   * - static IR drop
     - 0.129% (1.54 mV)
     - 0.219% (2.62 mV)
     - 0.130% and 0.188%
   * - ``core_clk`` skew, latency
     - 0.240 ns, 2.200 ns
     - r36
     - 0.212 and 0.222 ns
   * - DRC, LVS, antennas
     - 0, clean, 0
     - antennas 0 (DRC and LVS in r36)
     - 0, clean, 0
   * - coverage, mutants, faults
     - 100% and 98.8%; 29 of 30 and 20 of 20; 12 of 12
     - same RTL and bench
     - the same
   * - placed cells, wire length
     - 56,444, 4,988 mm
     - 5,069 mm
     - 56,478 and 57,312 cells; 5,189 and 5,169 mm

Power at the grade rose by 12.2% (base) and 14.2% (narrow) over 1.3's at 7.1286 ns, against
the 17.7% that the goal allows (8/7 times 1.03). At 7.1286 ns in its own window the base draws
40.981 mW, 0.5% below 1.3's, with 3.8% less wire, and the narrow outline 41.904 mW, 1.2% above
1.3's, with 1.9% less wire.

The skew of 0.240 ns is within the clock check's 0.260 ns but 0.028 ns above 1.3's; the tree
stage's balance window is 1.3's.

Project checks
--------------

Every project check passed on both layouts: the abstract against 1.3's and its damaged copy,
spare cells, keep-out of the abstract, overflow, floorplan with the cell area, scan shift
through all 12 chains, the four-state reset, the pin comparison of narrow against base and the
outline equivalence. ``make floorplan-area-fault`` failed the floorplan check on its cell area
item in both outlines with a budget of 1,000 um2, as it should. ``make equiv-release
RELEASE_REF=9ee5e7c`` proved the RTL equal to release
1.3's patched RTL. CI (``.ci/run`` on a clean clone of 149c8bd, empty HOME) passed 7 of 7 steps
in 9 minutes.

Not checked in this run: the narrow outline's DRC, LVS, bench, gate simulation and the other
function checks, which r36 runs.
