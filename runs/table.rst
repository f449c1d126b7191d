Runs
====

One row per run that decided something. Setup is the worst slack in func mode at
slow_1p08V_125C and hold the worst at fast_1p32V_m40C where it was timed, from the flow for r01
to r03 and r05 and from sign-off for r04 and r06. Overflow is the global
router's, DRC the detailed router's count, and area the standard-cell area without fill.

.. csv-table::
   :header: Run, Commit, Stage reached, WNS (ns), TNS (ns), Hold (ns), Overflow, DRC, Area (um2), Record
   :widths: 5, 8, 22, 7, 7, 7, 8, 6, 9, 21

   r01, ce48cd2, "synthesis, N = 8 and 4", n/a, n/a, n/a, n/a, n/a, "719,695", r01_trial_synthesis.rst
   r02a, ce48cd2, "placement, base, N = 8", +0.53, 0, not timed, not run, n/a, "846,020", r02_first_placement.rst
   r02b, ce48cd2, "placement, narrow, N = 8", +0.77, 0, not timed, not run, n/a, "861,468", r02_first_placement.rst
   r02c, ce48cd2, "placement, base, N = 4", +0.58, 0, not timed, not run, n/a, "784,082", r02_first_placement.rst
   r03, cfb6e24, "routed, base 2,400 x 1,720 um", +0.430, 0, +0.065, "1,966 tracks", 0, "846,922", r03_first_full_pass.rst
   r04a, 62a4a49, "whole sign-off, base, frozen outline", +0.669, 0, +0.065, "2,105 tracks", 0, "850,533", r04_signoff_base.rst
   r04, d030b97, "whole sign-off, base: SIGNOFF PASS", +0.668, 0, +0.065, "2,105 tracks", 0, "850,562", r04_signoff_base.rst
   r05, 1bfe525, "routed, narrow 2,460 x 1,548 um", +0.757, 0, +0.100, "1,454 tracks", 0, "860,960", r05_narrow_trial.rst
   r06, 57107e9, "make signoff, clean checkout: SIGNOFF PASS", +0.668, 0, +0.065, "2,105 tracks", 0, "850,562", r04_signoff_base.rst
