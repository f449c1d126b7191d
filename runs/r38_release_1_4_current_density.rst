r38 and r39: supply current density of release 1.4
==================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of commit e15b37e with an empty
build folder, on 8 threads, in 80 minutes (r38). It rebuilt both outlines from the RTL, signed
them off one after the other and ran every project step, the new supply current density check,
its bad inputs and its fast-corner scale included. The layouts did not change: the drop run's
current tables of both nets and both outlines are byte for byte those of r36, and sign-off's
rebuilt check found every committed view equal to the one built. The check was then hardened
(commit 649cca7: supply shapes it does not read and crashes now fail), and its three steps ran
again on r38's runs with equal output on both outlines. r39 gives the figures at the 140.28 MHz
operating clock (``make current-density-operating``, working tree at e15b37e).

Sign-off
--------

::

    SIGNOFF PASS akialoa_ctr: 30 passed; not applicable: lock, frozen, levels, record
    SIGNOFF PASS akialoa_ctr_narrow: 30 passed; not applicable: lock, levels, faults, record

The figures equal r36's (setup +0.658 and +0.574 ns, hold +0.103 and +0.096 ns, power 46.232 and
47.272 mW, drop 0.129% and 0.219%), so the record left ``runs/signoff.csv`` unchanged.

Project steps
-------------

All 26 passed: the 20 of r36, and on each outline ``current-density``,
``current-density-fault`` and ``current-density-fast``.

What a row of sign-off's current table is
-----------------------------------------

Sign-off's drop check writes ``ir/VDD.current.csv`` and ``ir/VSS.current.csv`` with the header
``Node0 Layer, Node0 X location, Node0 Y location, Node1 Layer, Node1 X location, Node1 Y
location, Current`` (um and A). Each row is one resistor of the drop solver's network, read from
the tables and the final DEF:

- Both nodes on one layer: a piece of that layer's metal between two adjacent nodes. On Metal4
  the pieces run along the SRAMs' supply pins, on Metal5 along the straps and on TopMetal1 along
  the straps that are the block's pins. On Metal1 the solver joins each followpin rail with the
  supply pins of the cells on it and puts nodes on the pins' fingers, up to about 1.9 um off the
  rail's centre line; a row may join a rail node to a finger node, or two finger nodes, and
  still carries the rail's current (up to 0.083 mA in base). The check judges every Metal1 row
  at the width of its rail.
- Nodes on two adjacent layers: one placed via array with all its cuts. Each cut layer has
  exactly as many rows as the net has placed arrays on it (base VDD: 2,506 on Via1 to Via3,
  5,770 on Via4, 2,810 on TopVia1). The solver joins an array to a node on each layer that may
  lie up to 2.4 um off the array along its strap, and a rail stack's TopVia1 array and a Metal5
  band strap's array 1.89 um apart share a TopMetal1 node; the check matches each row to one
  array and fails unless every array has exactly one row.
- Metal2 and Metal3 carry only via stacks, so they have no segment rows. The TopMetal1 rows
  carry no current, since the drop takes the pins as ideal supplies.

Output, base (typical corner, 6.2375 ns)
----------------------------------------

Each layer and net's worst row (the second worst of each is left out here)::

    current density base: currents x 1.0000
      a row is one resistor of sign-off's supply network: a piece of one layer's metal between two adjacent nodes (judged per um of drawn width), or one via array, all its cuts together (judged per cut)
      VDD: 327261 rows
      VSS: 317977 rows
    Metal1    VDD   301560 rows  worst 0.2058 mA/um of 1.00  ratio 0.2058  at (569.440, 703.080)-(570.020, 703.080)  0.0905 mA over 0.440 um (rail at y 703.08, 0.44 um)
    Via1      VDD     2506 rows  worst 0.0110 mA/cut of 0.40  ratio 0.0276  at (115.570, 408.240)-(115.080, 408.240)  0.1104 mA over 10 cuts (via1_2_4000_440_1_10_410_410 at 115.080, 408.240)
    Via2      VDD     2506 rows  worst 0.0110 mA/cut of 0.40  ratio 0.0276  at (115.080, 408.240)-(115.080, 408.240)  0.1104 mA over 10 cuts (via2_3_4000_440_1_10_410_410 at 115.080, 408.240)
    Via3      VDD     2506 rows  worst 0.0110 mA/cut of 0.40  ratio 0.0276  at (115.080, 408.240)-(115.080, 408.240)  0.1104 mA over 10 cuts (via3_4_4000_440_1_10_410_410 at 115.080, 408.240)
    Metal4    VDD     2752 rows  worst 0.0049 mA/um of 2.00  ratio 0.0025  at (415.065, 1159.567)-(415.065, 1165.120)  0.0139 mA over 2.810 um (RM_IHPSG13_1P_64x64_c2_bm_bist pin VDDARRAY!)
    Via4      VDD     5770 rows  worst 0.0110 mA/cut of 0.40  ratio 0.0276  at (115.080, 408.240)-(115.080, 408.240)  0.1104 mA over 10 cuts (via4_5_4000_440_1_10_410_410 at 115.080, 408.240)
    Metal5    VDD     3472 rows  worst 0.0077 mA/um of 2.00  ratio 0.0039  at (862.255, 1165.120)-(865.080, 1165.120)  0.0231 mA over 3.000 um (wire 3.00 um)
    TopVia1   VDD     2810 rows  worst 0.0276 mA/cut of 1.40  ratio 0.0197  at (115.080, 408.240)-(115.080, 406.120)  0.1104 mA over 4 cuts (via5_6_4000_440_1_4_840_840 at 115.080, 408.240)
    TopMetal1 VDD     3379 rows  worst 0.0000 mA/um of 15.00  ratio 0.0000  at (1465.080, 1736.120)-(1465.080, 1746.120)  0.0000 mA over 4.000 um (wire 4.00 um)
      VDD: 18730 Metal1 rows have a node on a cell pin's finger, off the rail's band; the largest current among them is 0.0826 mA at (99.290, 408.575)-(99.430, 407.500), judged at the rail's width
    Metal1    VSS   291100 rows  worst 0.2166 mA/um of 1.00  ratio 0.2166  at (1687.390, 1425.060)-(1690.080, 1425.060)  0.0953 mA over 0.440 um (rail at y 1425.06, 0.44 um)
    Via1      VSS     2597 rows  worst 0.0081 mA/cut of 0.40  ratio 0.0203  at (1690.080, 1425.060)-(1690.080, 1425.060)  0.0814 mA over 10 cuts (via1_2_4000_440_1_10_410_410 at 1690.080, 1425.060)
    Via2      VSS     2597 rows  worst 0.0081 mA/cut of 0.40  ratio 0.0203  at (1690.080, 1425.060)-(1690.080, 1425.060)  0.0814 mA over 10 cuts (via2_3_4000_440_1_10_410_410 at 1690.080, 1425.060)
    Via3      VSS     2597 rows  worst 0.0081 mA/cut of 0.40  ratio 0.0203  at (1690.080, 1425.060)-(1690.080, 1425.060)  0.0814 mA over 10 cuts (via3_4_4000_440_1_10_410_410 at 1690.080, 1425.060)
    Metal4    VSS     3264 rows  worst 0.0048 mA/um of 2.00  ratio 0.0024  at (342.005, 1175.120)-(342.005, 1182.300)  0.0136 mA over 2.810 um (RM_IHPSG13_1P_64x64_c2_bm_bist pin VSS!)
    Via4      VSS     5861 rows  worst 0.0081 mA/cut of 0.40  ratio 0.0203  at (1690.080, 1425.060)-(1690.080, 1425.060)  0.0814 mA over 10 cuts (via4_5_4000_440_1_10_410_410 at 1690.080, 1425.060)
    Metal5    VSS     3472 rows  worst 0.0049 mA/um of 2.00  ratio 0.0024  at (1390.080, 1582.640)-(1392.765, 1582.640)  0.0146 mA over 3.000 um (wire 3.00 um)
    TopVia1   VSS     2929 rows  worst 0.0203 mA/cut of 1.40  ratio 0.0145  at (1690.080, 1425.060)-(1690.080, 1425.060)  0.0814 mA over 4 cuts (via5_6_4000_440_1_4_840_840 at 1690.080, 1425.060)
    TopMetal1 VSS     3560 rows  worst 0.0000 mA/um of 15.00  ratio 0.0000  at (1690.080, 965.710)-(1690.080, 971.360)  0.0000 mA over 4.000 um (wire 4.00 um)
      VSS: 20188 Metal1 rows have a node on a cell pin's finger, off the rail's band; the largest current among them is 0.0563 mA at (309.160, 1454.805)-(309.300, 1455.740), judged at the rail's width
      not checked: signal and clock nets (alternating current; the technology LEF gives no limit for it)
    worst base: ratio 0.2166 on Metal1 of VSS at (1687.390, 1425.060)-(1690.080, 1425.060) (margin x4.62)
    PASS current density base

Output, narrow (typical corner, 6.2375 ns)
------------------------------------------

::

    current density narrow: currents x 1.0000
      a row is one resistor of sign-off's supply network: a piece of one layer's metal between two adjacent nodes (judged per um of drawn width), or one via array, all its cuts together (judged per cut)
      VDD: 310581 rows
      VSS: 301431 rows
    Metal1    VDD   287506 rows  worst 0.2058 mA/um of 1.00  ratio 0.2058  at (113.495, 408.240)-(113.750, 408.240)  0.0906 mA over 0.440 um (rail at y 408.24, 0.44 um)
    Via1      VDD     2086 rows  worst 0.0111 mA/cut of 0.40  ratio 0.0278  at (565.000, 1020.600)-(565.080, 1020.600)  0.1112 mA over 10 cuts (via1_2_4000_440_1_10_410_410 at 565.080, 1020.600)
    Via2      VDD     2086 rows  worst 0.0111 mA/cut of 0.40  ratio 0.0278  at (565.080, 1020.600)-(565.080, 1020.600)  0.1112 mA over 10 cuts (via2_3_4000_440_1_10_410_410 at 565.080, 1020.600)
    Via3      VDD     2086 rows  worst 0.0111 mA/cut of 0.40  ratio 0.0278  at (565.080, 1020.600)-(565.080, 1020.600)  0.1112 mA over 10 cuts (via3_4_4000_440_1_10_410_410 at 565.080, 1020.600)
    Metal4    VDD     2752 rows  worst 0.0049 mA/um of 2.00  ratio 0.0025  at (415.065, 947.887)-(415.065, 953.440)  0.0139 mA over 2.810 um (RM_IHPSG13_1P_64x64_c2_bm_bist pin VDDARRAY!)
    Via4      VDD     5350 rows  worst 0.0111 mA/cut of 0.40  ratio 0.0278  at (565.080, 1020.600)-(565.080, 1020.600)  0.1112 mA over 10 cuts (via4_5_4000_440_1_10_410_410 at 565.080, 1020.600)
    Metal5    VDD     3440 rows  worst 0.0077 mA/um of 2.00  ratio 0.0039  at (862.255, 953.440)-(865.080, 953.440)  0.0231 mA over 3.000 um (wire 3.00 um)
    TopVia1   VDD     2358 rows  worst 0.0278 mA/cut of 1.40  ratio 0.0199  at (565.080, 1020.600)-(565.080, 1020.600)  0.1112 mA over 4 cuts (via5_6_4000_440_1_4_840_840 at 565.080, 1020.600)
    TopMetal1 VDD     2917 rows  worst 0.0000 mA/um of 15.00  ratio 0.0000  at (1615.080, 1276.120)-(1615.080, 1281.560)  0.0000 mA over 4.000 um (wire 4.00 um)
      VDD: 21589 Metal1 rows have a node on a cell pin's finger, off the rail's band; the largest current among them is 0.0500 mA at (2064.890, 241.920)-(2064.910, 241.585), judged at the rail's width
    Metal1    VSS   277328 rows  worst 0.2210 mA/um of 1.00  ratio 0.2210  at (549.120, 1016.820)-(552.740, 1016.820)  0.0972 mA over 0.440 um (rail at y 1016.82, 0.44 um)
    Via1      VSS     2149 rows  worst 0.0099 mA/cut of 0.40  ratio 0.0248  at (1840.305, 1258.740)-(1840.080, 1258.740)  0.0994 mA over 10 cuts (via1_2_4000_440_1_10_410_410 at 1840.080, 1258.740)
    Via2      VSS     2149 rows  worst 0.0099 mA/cut of 0.40  ratio 0.0248  at (1840.080, 1258.740)-(1840.080, 1258.740)  0.0994 mA over 10 cuts (via2_3_4000_440_1_10_410_410 at 1840.080, 1258.740)
    Via3      VSS     2149 rows  worst 0.0099 mA/cut of 0.40  ratio 0.0248  at (1840.080, 1258.740)-(1840.080, 1258.740)  0.0994 mA over 10 cuts (via3_4_4000_440_1_10_410_410 at 1840.080, 1258.740)
    Metal4    VSS     3264 rows  worst 0.0048 mA/um of 2.00  ratio 0.0024  at (342.005, 963.440)-(342.005, 970.620)  0.0136 mA over 2.810 um (RM_IHPSG13_1P_64x64_c2_bm_bist pin VSS!)
    Via4      VSS     5413 rows  worst 0.0099 mA/cut of 0.40  ratio 0.0248  at (1840.080, 1258.740)-(1840.080, 1258.740)  0.0994 mA over 10 cuts (via4_5_4000_440_1_10_410_410 at 1840.080, 1258.740)
    Metal5    VSS     3440 rows  worst 0.0049 mA/um of 2.00  ratio 0.0024  at (1390.080, 1370.960)-(1392.765, 1370.960)  0.0146 mA over 3.000 um (wire 3.00 um)
    TopVia1   VSS     2447 rows  worst 0.0248 mA/cut of 1.40  ratio 0.0177  at (1840.080, 1258.740)-(1840.080, 1258.740)  0.0994 mA over 4 cuts (via5_6_4000_440_1_4_840_840 at 1840.080, 1258.740)
    TopMetal1 VSS     3092 rows  worst 0.0000 mA/um of 15.00  ratio 0.0000  at (1840.080, 1265.710)-(1840.080, 1271.560)  0.0000 mA over 4.000 um (wire 4.00 um)
      VSS: 22960 Metal1 rows have a node on a cell pin's finger, off the rail's band; the largest current among them is 0.0560 mA at (1991.805, 714.420)-(1991.850, 714.845), judged at the rail's width
      not checked: signal and clock nets (alternating current; the technology LEF gives no limit for it)
    worst narrow: ratio 0.2210 on Metal1 of VSS at (549.120, 1016.820)-(552.740, 1016.820) (margin x4.53)
    PASS current density narrow

Scale to the fast corner
------------------------

``make power-fast`` runs sign-off's power check alone on the final layout at the fast corner
(``fast_1p32V_m40C``, the SRAM's fast view at -55 C), with the same workload and window as the
drop run (``signoff/akialoa_ctr_fast.toml``). ``current-density-fast`` multiplies every current
by that power over the drop run's::

    current density base-fast: currents x 1.2180: power 56.313 mW (build/signoff/fast_base/report.json) over 46.232 mW (build/signoff/akialoa_ctr/report.json)
    worst base-fast: ratio 0.2638 on Metal1 of VSS at (1687.390, 1425.060)-(1690.080, 1425.060) (margin x3.79)
    PASS current density base-fast
    current density narrow-fast: currents x 1.2170: power 57.529 mW (build/signoff/fast_narrow/report.json) over 47.272 mW (build/signoff/akialoa_ctr_narrow/report.json)
    worst narrow-fast: ratio 0.2689 on Metal1 of VSS at (549.120, 1016.820)-(552.740, 1016.820) (margin x3.72)
    PASS current density narrow-fast

The currents grow by the power ratio. At 1.32 V the same power is a smaller current, so the true
scale is about 1.107 and these figures hold about 10% of margin beyond what they show.

r39: the operating clock
------------------------

``make OUTLINE=<outline> current-density-operating`` ran ``power-operating`` and
``power-fast-operating`` (sign-off's power check alone at 7.1286 ns, with its own window, at the
typical and the fast corner) and scaled the drop run's currents by each power over the drop
run's. The drop run read was r37's, whose tables equal r36's and r38's::

    current density base-operating: currents x 0.8864: power 40.981 mW ... over 46.232 mW ...
    worst base-operating: ratio 0.1920 on Metal1 of VSS at (1687.390, 1425.060)-(1690.080, 1425.060) (margin x5.21)
    current density base-fast-operating: currents x 1.0798: power 49.922 mW ... over 46.232 mW ...
    worst base-fast-operating: ratio 0.2339 on Metal1 of VSS at (1687.390, 1425.060)-(1690.080, 1425.060) (margin x4.28)
    current density narrow-operating: currents x 0.8864: power 41.904 mW ... over 47.272 mW ...
    worst narrow-operating: ratio 0.1959 on Metal1 of VSS at (549.120, 1016.820)-(552.740, 1016.820) (margin x5.11)
    current density narrow-fast-operating: currents x 1.0789: power 51.001 mW ... over 47.272 mW ...
    worst narrow-fast-operating: ratio 0.2384 on Metal1 of VSS at (549.120, 1016.820)-(552.740, 1016.820) (margin x4.19)

Bad inputs
----------

``current-density-fault`` on base (narrow fails the same five ways, with its own worst row)::

    FAIL over: Metal1 VSS row 188845 ratio 1.0199 (1.0199 mA/um) at (1687.390, 1425.060)-(1690.080, 1425.060)  0.4487 mA over 0.440 um (rail at y 1425.06, 0.44 um)
    FAIL over: Metal1 VSS row 188624 ratio 1.0199 (1.0199 mA/um) at (1685.280, 1425.060)-(1687.390, 1425.060)  0.4487 mA over 0.440 um (rail at y 1425.06, 0.44 um)
    FAIL current density short: build/base/checks/current_density_fault/short/ir/VDD.current.csv:1000: 4 fields, not 7: Metal1,21.3600,1368.3600,Metal1
    FAIL current density empty: build/base/checks/current_density_fault/empty/ir/VSS.current.csv: empty
    FAIL current density missing: build/base/checks/current_density_fault/missing/ir/VSS.current.csv: missing
    FAIL current density limit: VDD row 309080: layer Via4 has no DCCURRENTDENSITY in the technology LEF
    current-density-fault: the run passes, and each of the five bad inputs fails as it should

The scaled case multiplies the currents by 1.02 over the run's worst ratio, and the first row
over is the run's worst. A copy of the base DEF with a RECT in VDD's special wiring also failed
(commit 649cca7).

Not checked
-----------

- Signal and clock nets: they carry alternating current, and the technology LEF gives no limit
  for it.
- The cells' supply pin fingers on their own: they are the cell library's metal, and every
  Metal1 row is judged at its rail's width.
- Glitch power, which sign-off's power check leaves out of the currents.
- Temperature: the LEF gives its limits without one, and the figures compare with them as
  written.
- TopMetal1's own current, which comes from the chip's grid: the whole block's current at the
  fast corner's power (47.9 mA, narrow) is 0.80 of one 4 um strap's 60 mA.

Nothing was over its limit, so the grid needs no change and ``signoff/pending`` gains no row.
