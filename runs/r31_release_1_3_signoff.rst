r31: sign-off of releases 1.2 and 1.3 from a clean checkout
============================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of commit 7574473 with an empty
build folder, on 8 threads. It rebuilt both outlines of release 1.2 from the RTL and release
1.3 on them, signed off the four configurations one after the other and ran every project step.
The release runs of the two 1.3 configurations (``signoff run --release``) followed in the
working tree, whose layouts equal the clone's (r32).

Builds
------

The rebuilt 1.2 layouts of both outlines have the committed fingerprints, so the 1.3 start
stages passed. Each outline's ten plans gave the register block slacks of r30, and the same
plans were kept (base 0,5, narrow 2,0); the tables of used spares, the fingerprints, the timing
models and the spare tables equal the committed ones (sign-off's rebuilt check).

Sign-off
--------

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - configuration
     - base 1.2
     - narrow 1.2
     - base 1.3
     - narrow 1.3
   * - verdict
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 31 passed
     - SIGNOFF PASS, 30 passed
   * - setup, hold (ns)
     - +0.547, +0.101
     - +0.784, +0.113
     - +0.547, +0.101
     - +0.784, +0.113
   * - power (mW)
     - 41.188
     - 41.395
     - 41.190
     - 41.398
   * - skew, IR drop
     - 0.212 ns, 0.130%
     - 0.222 ns, 0.188%
     - 0.212 ns, 0.130%
     - 0.222 ns, 0.188%
   * - DRC, LVS, antennas
     - 0, clean, 0
     - 0, clean, 0
     - 0, clean, 0
     - 0, clean, 0
   * - frozen: cells added, removed, moved, resized; nets rerouted
     - n/a
     - logic and pin order of the base
     - 0, 0, 0, 0; 28
     - 0, 0, 0, 0; 29
   * - gatesim, faults
     - 22 of 22, none listed
     - 22 of 22, none listed
     - 24 of 24, 12 of 12
     - 24 of 24, none listed
   * - mutants
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20

The goals of the 1.3 configurations (setup at least 1.2's less 0.02 ns, hold the same, power at
most 1.2's plus 0.5%, and the locked ones) passed, and so did the frozen check's layers (Via4,
Metal5, TopVia1, TopMetal1), base layers, pins, outline and clock tree, and the rebuilt check of
the 1.3 timing models, spare tables and fingerprints and of 1.2's abstract against the built 1.3
one.

Excerpts, base outline of 1.3::

    PASS  frozen       8 of 8 items passed, 163 s
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed, 1683 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       12 of 12 items passed, 340 s
    SIGNOFF PASS akialoa_ctr_eco: 31 passed; not applicable: lock, levels, record

The lock check is not applicable in the clone, which has no locked files beside it; it passed in
the working tree (runs r30, r32). The record check wrote ``runs/signoff.csv`` and compared
nothing, as ``--record`` asks.

Project steps
-------------

Every project step passed: the equivalence of the two outlines' final netlists in 1.2 and in
1.3 (the latter with the used spare flops paired by role), the pin comparison of narrow against
base in both releases and of 1.3 against 1.2 in both outlines (every pin equal), and on each of
the four layouts the scan shift through every chain (the used spare flop in its chain), the
four-state reset check (on 1.3 with the patched RTL), the floorplan and scan check, the spare
check (on 1.3 with its table of used spares), the abstract's keep-out and the global-route
overflow (none on every layout)::

    STEP PASS equiv-outlines-1.3
    STEP PASS pin-same-base
    STEP PASS pin-same-narrow
    STEP PASS scan-shift-narrow-1.3
    STEP PASS spare-check-narrow-1.3
    STEP PASS overflow-narrow-1.3

Outside ``make signoff``, on the same layouts in the working tree:

- ``make equiv-outlines-1.3-fault``: the proof of the two 1.3 netlists without the pairing by
  role fails (on ``spare_0_flop0`` and ``irq_core``), and with the pairing fails on a copy with
  a gate input moved, as it should.
- ``make OUTLINE=base RELEASE=1.3 spare-check-used-fault`` and the same for the narrow outline:
  the layout passes with its table of used spares, fails without it (the used flop's reset and
  the used mux's select off their ties) and fails on a table with one connection moved
  (``FAIL used: spare_0_mux0/A0`` and ``spare_6_mux0/A0``).
- ``.ci/run`` on clean clones of commits e039668 and 7574473 with an empty home folder: 9
  passed, 0 failed each time, the 1.3 configuration's lock, design, bench, coverage and mutants
  among them.

Release runs (r32)
------------------

``signoff run --release`` on the two 1.3 configurations, in the working tree, whose layouts,
views and ``runs/signoff.csv`` equal the clone's. At a release sign-off drops the kit's extra DRC
rules, as at 1.2:

- base: SIGNOFF PASS, 33 passed (lock and record among them; faults 12 of 12); mutant 3 (the
  lane input codes' reset) the one survivor, mutant 105 set aside by the RAM rule.
- narrow: SIGNOFF PASS, 32 passed (lock and record among them); the same survivor and set-aside mutant.

Not checked
-----------

- The lock check, in the clone (above).
- The density rules, since no fill is drawn; the inside of the SRAMs.
- The fill margin of the integration notes was not measured again for 1.3.
