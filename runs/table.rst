Runs
====

One row per run that decided something. Setup is the worst slack in func mode at
slow_1p08V_125C and hold the worst at fast_1p32V_m40C where it was timed, from the flow for r01
to r03, r05, r07 and r08 and from sign-off for the others. Overflow is the global router's
against its adjusted capacity, DRC the detailed router's count up to r08 and sign-off's after,
and area the standard-cell area without fill.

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
   r07, a854f2c, "global route, ten placement and floorplan tries, base", +0.353 to +0.970, 0, +0.054 to +0.076, "2,234 to 0 tracks", n/a, n/a, r07_congestion.rst
   r08a, b20ba77, "whole sign-off, base, 60 um channels", +0.774, 0, +0.104, "1 track", 3, "871,106", r08_signoff_outlines.rst
   r08, 673ff91, "clean build, both outlines, rows clear of SRAMs", "+0.769, +0.960", 0, "+0.097, +0.101", "4 and 6 tracks", 0, "851,766 and 852,558", r08_signoff_outlines.rst
   r09, 673ff91, "whole sign-off, narrow: SIGNOFF PASS", +0.689, 0, +0.049, "6 tracks", 0, "852,656", r08_signoff_outlines.rst
   r10, 673ff91, "sign-off but drc, base, --record", +0.760, 0, +0.096, "4 tracks", not run, "851,864", r08_signoff_outlines.rst
   r11, b782426, "make signoff, clean checkout: SIGNOFF PASS, both outlines", "+0.760, +0.689", 0, "+0.096, +0.049", "4 and 6 tracks", 0, "851,864 and 852,656", r08_signoff_outlines.rst
   r12, b782426, "signoff --release, both outlines: SIGNOFF PASS", "+0.760, +0.689", 0, "+0.096, +0.049", "4 and 6 tracks", 0, "851,864 and 852,656", r08_signoff_outlines.rst
   r13, 03c3df9, "power of release 1.0, window and whole run, both outlines", "+0.760, +0.689", 0, "+0.092, +0.049", "4 and 6 tracks", 0, "851,864 and 852,656", r13_power_before.rst
   r14, 8055352, "function checks on each gated RTL", n/a, n/a, n/a, n/a, n/a, n/a, r15_gating_layout.rst
   r15, f25187b, "clock tree and repair margins, five base layouts to views", "+0.213 to +0.477", 0, not timed, "294 to 343 tracks (c to e)", n/a, n/a, r15_gating_layout.rst
   r16, 6703805, "both outlines; base whole sign-off: SIGNOFF PASS", "+0.401, +0.521", 0, "+0.114, +0.125", "1,096 and 202 tracks", 0, "859,733 and 849,740", r16_release_1_1.rst
   r17, 6703805, "make signoff, clean checkout: SIGNOFF PASS, both outlines", "+0.401, +0.521", 0, "+0.114, +0.125", "1,096 and 202 tracks", 0, "859,733 and 849,740", r16_release_1_1.rst
   r18, 1aaf9a7, "signoff --release, both outlines: SIGNOFF PASS", "+0.401, +0.521", 0, "+0.114, +0.125", "1,096 and 202 tracks", 0, "859,733 and 849,740", r16_release_1_1.rst
   r19, 068baa0 to cb00a46, "global route, nineteen placement and routing tries, base and narrow", "-0.591 to +0.521", 0, not timed, "3,819 to 0 tracks", n/a, n/a, r19_global_route.rst
   r20, cb00a46, "both outlines to views, release 1.2", "+0.484, +0.363 (views)", 0, "+0.096, +0.103 (views)", "0 and 6 tracks", 0, "866,240 and 864,683", r20_release_1_2.rst
   r21, 5f1921b, "make signoff, clean checkout: base SIGNOFF PASS, narrow SIGNOFF PASS; overflow check fails (narrow)", "+0.527, +0.400 ns", 0, "+0.105, +0.112 ns", "0 and 6 tracks", 0, "866,801 and 865,287", r20_release_1_2.rst
   r22, 5f1921b, "signoff --release, both outlines: SIGNOFF PASS", "+0.527, +0.400 ns", 0, "+0.105, +0.112 ns", "0 and 6 tracks", 0, "866,801 and 865,287", r20_release_1_2.rst
   r23a, a20163f, "tree sized to its loads, routed setup margin 0.25 ns; sign-off slack, clocks, power", "+0.600, +0.552", 0, "+0.102, +0.114", "2 and 5 tracks", not run, n/a, r23_release_1_2_closing.rst
   r23b, a20163f with stacks off from 60 um below the block, "global route, both outlines", not timed, n/a, not timed, "0 and 3 tracks", not run, n/a, r23_release_1_2_closing.rst
   r23c, 2179053, "global route, both outlines, stacks off over the straps' length", not timed, n/a, not timed, "0 and 1 tracks", not run, n/a, r23_release_1_2_closing.rst
   r23d, 4636988, "tie cells fenced; sign-off slack, clocks, power, grid, drop, routing", "+0.546, +0.785", 0, "+0.101, +0.113", "0 and 0 tracks", not run, n/a, r23_release_1_2_closing.rst
   r23e, 4636988 with tree window 0.14 ns, "sign-off slack, clocks, power; skew 0.186 and 0.261 ns", "+0.573, +0.711", 0, "+0.099, +0.112", "0 and 0 tracks", not run, n/a, r23_release_1_2_closing.rst
   r23f, r23e with routed balance at 0.16 ns, "sign-off slack, clocks, power, drop, routing; skew 0.174 and 0.216 ns", "+0.573, +0.673", 0, "+0.100, +0.105", "0 and 0 tracks", not run, n/a, r23_release_1_2_closing.rst
   r23g, r23f with tree window 0.16 ns, "sign-off slack, clocks, power; narrow power over its target", "+0.733, +0.653", 0, "+0.101, +0.113", "0 and 0 tracks", not run, n/a, r23_release_1_2_closing.rst
   r23h, 5743a22, "committed flow, routed window 0.19 ns; sign-off slack, clocks, power", "+0.547, +0.784", 0, "+0.101, +0.113", "0 and 0 tracks", not run, n/a, r23_release_1_2_closing.rst
   r24, c950569, "make signoff, clean checkout: base SIGNOFF PASS, narrow SIGNOFF FAIL (DRC, 2 M2.b markers); every project step passed", "+0.547, +0.784 ns", 0, "+0.101, +0.113 ns", "0 and 0 tracks", "0 and 2", "868,281 and 875,408", r24_release_1_2_signoff.rst
   r25, 7e4862f, "signoff --release, base: SIGNOFF PASS; narrow not run (its DRC fails)", "+0.547 ns", 0, "+0.101 ns", "0 tracks", 0, "868,281", r24_release_1_2_signoff.rst
   r26, 9156f59 to 0e4ae21, "rebuild on a new machine (r24's two notches again); pin-drawn SRAM abstract (narrow 5 tracks over, not kept); ECO patches at SRAM pins, narrow --only drc", not timed, n/a, not timed, "0 and 0 tracks (0 and 5 with the pin-drawn abstract)", "0 (narrow, --only drc)", n/a, r26_release_1_2_notches.rst
   r27, 7b79039, "make signoff, clean checkout: SIGNOFF PASS, both outlines; every project step passed", "+0.547, +0.784 ns", 0, "+0.101, +0.113 ns", "0 and 0 tracks", 0, "868,281 and 875,408", r27_release_1_2_signoff.rst
   r28, 7b79039, "signoff --release, both outlines: SIGNOFF PASS", "+0.547, +0.784 ns", 0, "+0.101, +0.113 ns", "0 and 0 tracks", 0, "868,281 and 875,408", r27_release_1_2_signoff.rst
   r29, e039668, "release 1.3 plan: cones, taps, spares (no route)", n/a, n/a, n/a, n/a, n/a, n/a, r29_release_1_3_plan.rst
   r30a, 56ccc21 before, "1.3 base, incremental route of the changed nets: 12,296 other nets moved", not timed, n/a, not timed, not run, not run, "868,281", r30_release_1_3_eco.rst
   r30b, 56ccc21 before, "1.3 base, wires held; 3 tapped nets lost Via4 and Metal5 (frozen fails); read bit 2 -0.815 ns", -0.815, n/a, +0.101, not run, not run, "868,281", r30_release_1_3_eco.rst
   r30c, 56ccc21 before, "1.3 narrow, stacked decode taps: ENABLE -0.399 ns", -0.399, n/a, +0.113, not run, not run, "875,408", r30_release_1_3_eco.rst
   r30d, 7574473, "1.3, ten plans each, best kept; sign-off slack", "+0.547, +0.784", 0, "+0.101, +0.113", "0 and 0 tracks", not run, "868,281 and 875,408", r30_release_1_3_eco.rst
   r31, 7574473, "make signoff, clean checkout: SIGNOFF PASS, 1.2 and 1.3 of both outlines; every project step passed", "+0.547, +0.784 ns", 0, "+0.101, +0.113 ns", "0 and 0 tracks", 0, "868,281 and 875,408", r31_release_1_3_signoff.rst
   r32, 7574473, "signoff --release, 1.3 of both outlines: SIGNOFF PASS", "+0.547, +0.784 ns", 0, "+0.101, +0.113 ns", "0 and 0 tracks", 0, "868,281 and 875,408", r31_release_1_3_signoff.rst
   r33, 9ee5e7c, "release 1.3's layouts timed at 6.2375 ns, sign-off slack only", "-0.344, -0.107", "-11.32, -1.78", "+0.101, +0.113", not run, not run, "868,281 and 875,408", r33_release_1_4_before.rst
   r34, 98b8879, "1.4, read registers at the DOUT pins, both outlines to GDS; sign-off slack, electrical, clocks", "+0.658, +0.574", 0, "+0.103, +0.096", "0 and 0 tracks", not run, "867,828 and 878,355", r34_release_1_4_read_registers.rst
   r35, 149c8bd and 382183e, "1.4 base whole sign-off (power named wrongly, record not renewed); narrow frozen, power, drop, routing; project checks", "+0.658, +0.574", 0, "+0.103, +0.096", "0 and 0 tracks", "0 (base)", "867,828 and 878,355", r35_release_1_4_signoff.rst
   r36, 382183e, "make signoff, clean checkout: SIGNOFF PASS, both outlines; every project step passed", "+0.658, +0.574 ns", 0, "+0.103, +0.096 ns", "0 and 0 tracks", 0, "867,828 and 878,355", r36_release_1_4_make_signoff.rst
   r37, 3c41f22, "signoff --release, both outlines: SIGNOFF PASS", "+0.658, +0.574 ns", 0, "+0.103, +0.096 ns", "0 and 0 tracks", 0, "867,828 and 878,355", r36_release_1_4_make_signoff.rst
   r38, e15b37e, "make signoff, clean checkout: SIGNOFF PASS, both outlines; every project step passed, supply current density at 0.217 and 0.221 of the limit (0.264 and 0.269 at the fast corner's power)", "+0.658, +0.574 ns", 0, "+0.103, +0.096 ns", "0 and 0 tracks", 0, "867,828 and 878,355", r38_release_1_4_current_density.rst
   r39, e15b37e, "power at 7.1286 ns, typical and fast corner; supply current density at 0.192 and 0.196 (0.234 and 0.238 fast)", n/a, n/a, n/a, n/a, n/a, "867,828 and 878,355", r38_release_1_4_current_density.rst
   r40, dfa80b6 to 5e2e7bf, "1.5, make signoff from a clean clone: base SIGNOFF PASS; narrow overflow, eleven tries at the global route", "+0.699 (base)", 0, "+0.095 (base)", "0 and 1 track (0 in tries j and k)", "0 (base)", "881,677 (base)", r40_release_1_5_layouts.rst
   r41, 01be21a, "1.5, make signoff from a clean clone: SIGNOFF PASS, both outlines; every project step passed", "+0.699, +0.445 ns", 0, "+0.095, +0.109 ns", "0 and 0 tracks", 0, "881,677 and 877,921", r41_release_1_5_make_signoff.rst
   r42, 01be21a, "1.5, power at 7.1286 ns and at the fast corner, and current density at 7.1286 ns", n/a, n/a, n/a, n/a, n/a, "881,677 and 877,921", r41_release_1_5_make_signoff.rst
