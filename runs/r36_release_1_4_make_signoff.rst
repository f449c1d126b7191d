r36 and r37: sign-off of release 1.4 from a clean checkout and its release runs
==============================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of commit 382183e with an empty
build folder, on 8 threads, in 86 minutes. It rebuilt both outlines from the RTL, signed them
off one after the other and ran every project step. The rebuilt base final DEF is byte for
byte the working tree's of r34 and r35, and both outlines' fingerprints, views, timing models
and spare tables equal the committed ones (sign-off's rebuilt check). The release runs followed
in the working tree (r37).

Sign-off
--------

::

    SIGNOFF PASS akialoa_ctr: 30 passed; not applicable: lock, frozen, levels, record
    SIGNOFF PASS akialoa_ctr_narrow: 30 passed; not applicable: lock, levels, faults, record

The lock check has no lock in a clone, and passes in the working tree. The record check
recorded the grade's figures into ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - base
     - narrow
   * - setup, hold (ns)
     - +0.658, +0.103
     - +0.574, +0.096
   * - power in the grade's window (goal)
     - 46.232 mW (48.49)
     - 47.272 mW (48.73)
   * - static IR drop
     - 0.129% (1.54 mV)
     - 0.219% (2.62 mV)
   * - ``core_clk`` latency, skew; port skew
     - 2.200, 0.240 ns; 0.161 ns
     - 2.200, 0.224 ns; 0.140 ns
   * - DRC markers, LVS, antennas, router markers
     - 0, clean, 0, 0
     - 0, clean, 0, 0
   * - bench, gatesim
     - 16 of 16, 24 of 24
     - 16 of 16, 24 of 24
   * - coverage, mutants
     - 100%, 98.8%; 29 of 30, 20 of 20
     - the same
   * - hand mutants (faults)
     - 12 of 12
     - not run (base only)
   * - frozen (logic and pin order of the base)
     - n/a
     - pass
   * - placed cells, synthesised cells
     - 56,444; 44,409
     - 58,068; 44,409
   * - wire length
     - 4,988 mm
     - 5,069 mm

The mutant survivor is 1.3's (``lane_in.codes_s1`` without its reset), and mutant 105 was set
aside by sign-off's RAM rule and redrawn in both outlines, as in the earlier releases' runs
(review row Q4).

Project steps
-------------

All 20 passed: the outline equivalence, the pin comparison of narrow against base, and on each
outline the abstract against 1.3's and its damaged copy, scan shift through the 12 chains, the
four-state reset, the floorplan check with the cell area, the spare check, the keep-out of the
abstract and the overflow check (no edge over the adjusted capacity).

Nothing failed. Not checked: density (no fill drawn), the inside of the SRAMs.

r37: release runs
-----------------

``signoff run --release`` on both configurations in the working tree, whose layouts equal the
clone's (rebuilt check), after ``runs/signoff.csv`` was committed (3c41f22):

::

    SIGNOFF PASS akialoa_ctr: 32 passed; not applicable: frozen, levels
    SIGNOFF PASS akialoa_ctr_narrow: 32 passed; not applicable: levels, faults

The lock check passed against the locked files, the record check held every main figure to the
recorded one (18 of 18 in each), and the base run's 12 hand mutants failed the bench again.
