r41 and r42: sign-off of release 1.5 from a clean checkout
==========================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of commit 01be21a with an empty
build folder, on 8 threads, in 110 minutes. It rebuilt both outlines from the RTL, signed them
off one after the other and ran every project step. The rebuilt views, timing models, spare
tables and fingerprints of both outlines equal the committed ones (sign-off's rebuilt check),
and the base outline's equal those of r40. ``runs/signoff.csv`` holds the recorded figures.

Sign-off
--------

::

    SIGNOFF PASS akialoa_ctr: 30 passed; not applicable: lock, frozen, levels, record
    SIGNOFF PASS akialoa_ctr_narrow: 30 passed; not applicable: lock, levels, faults, record

The lock check has no lock in a clone. ``signoff run --release`` was not run.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - base
     - narrow
   * - setup, hold (ns)
     - +0.699, +0.095
     - +0.445, +0.109
   * - power in the grade's window (goal)
     - 46.233 mW (48.49)
     - 46.609 mW (48.73)
   * - static IR drop
     - 0.206% (2.48 mV)
     - 0.359% (4.31 mV)
   * - ``core_clk`` latency, skew; port skew
     - 2.292, 0.214 ns; 0.130 ns
     - 2.125, 0.234 ns; 0.138 ns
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
     - 58,464; 44,185
     - 58,035; 44,185
   * - wire length
     - 5,039 mm
     - 5,123 mm

The mutant survivor is the one of every release (``lane_in.codes_s1`` without its reset), and
mutant 105 was set aside by sign-off's RAM rule and redrawn, as before. The mend moved no
mutant of the register block into the survivors.

Project steps
-------------

All 24 passed: the outline equivalence, the pin comparison of narrow against base, and on each
outline the abstract against 1.3's and its damaged copy, scan shift through the 12 chains, the
four-state reset, the floorplan check with the cell area, the spare check, the keep-out of the
abstract, the overflow check, and the supply current density with its bad inputs and scaled to
the fast corner.

::

    worst base: ratio 0.3209 on Metal1 of VDD at (1444.320, 1632.960)-(1448.450, 1632.960) (margin x3.12)
    worst narrow: ratio 0.2732 on Metal1 of VDD at (1014.830, 151.200)-(1014.850, 151.200) (margin x3.66)
    current density narrow-fast: currents x 1.2164: power 56.694 mW ... over 46.609 mW ...
    worst narrow-fast: ratio 0.3323 on Metal1 of VDD at (1014.830, 151.200)-(1014.850, 151.200) (margin x3.01)

The base outline's worst piece lies on a channel row of the east column beside the stack at
x = 1,465 um, and the fast corner scales it to 0.391. Nothing failed. Not checked: density (no
fill drawn), the inside of the SRAMs.

r42: power at the operating clock and the fast corner
-----------------------------------------------------

Sign-off's power check alone (``make power-operating``, ``power-fast-operating`` and
``power-fast``) on the same layouts, in the working tree:

.. list-table::
   :header-rows: 1

   * - power
     - base
     - narrow
   * - typical, 7.1286 ns, its own window (1.4, r35)
     - 40.988 mW (40.981)
     - 41.318 mW (41.904)
   * - fast corner, 7.1286 ns
     - 49.921 mW
     - 50.263 mW
   * - fast corner, 6.2375 ns
     - 56.303 mW
     - 56.694 mW

``make current-density-operating`` then scaled the currents of r41's drop runs by these powers
over the drop runs' own (46.233 and 46.609 mW):

::

    worst base-operating: ratio 0.2845 on Metal1 of VDD at (1444.320, 1632.960)-(1448.450, 1632.960) (margin x3.51)
    worst base-fast-operating: ratio 0.3465 on Metal1 of VDD at (1444.320, 1632.960)-(1448.450, 1632.960) (margin x2.89)
    worst narrow-operating: ratio 0.2422 on Metal1 of VDD at (1014.830, 151.200)-(1014.850, 151.200) (margin x4.13)
    worst narrow-fast-operating: ratio 0.2946 on Metal1 of VDD at (1014.830, 151.200)-(1014.850, 151.200) (margin x3.39)

All four passed. ``signoff run --release`` was not run for release 1.5.
