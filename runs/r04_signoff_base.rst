r04: whole sign-off of the frozen base outline
==============================================

The frozen RTL (``SPLIT_CAPABLE`` = 4) was built from synthesis to GDS on the base outline of
2,460 x 1,758 um and given to ``signoff run signoff/akialoa_ctr.toml``, every check, modes func
and shift, at slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C with sign-off's own
extraction. Two whole runs were made.

First run (r04a, commit 62a4a49, before the ECO margins)
--------------------------------------------------------

28 checks passed. Two failed::

    FAIL  electrical   17 of 19 items passed, 212 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst banks[2].sram_pair.srams[1].memory.macro/A_DOUT[45] 66.25 fF (at most 64)
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for akialoa_ctr: run once with --record, and commit it

The flow's own check had read that pin under its limit. Sign-off scales the nominal extraction
by 1.12 at the slow corner (``note: IHP_rcx_patterns.rules is nominal only: max and min RC are
its capacitance times 1.12 and 0.88``), and the flow's ECO stage compared against the limit
itself. The ECO stage now starts a round when a pin uses more than 88% of its capacitance limit
or 90% of its slew limit and repairs with those margins. On the routed base it ran one round and
buffered the pin. The record check needs one run with ``--record``.

Second run (r04, commit d030b97, after the ECO round, with --record)
--------------------------------------------------------------------

Every check passed or had nothing to judge::

    PASS  electrical   19 of 19 items passed, 209 s
    PASS  slack        42 of 42 items passed, 213 s
    PASS  lvs          10 of 10 items passed, 790 s
    PASS  drc          3 of 3 items passed, 2703 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS akialoa_ctr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``frozen``, ``rebuilt``, ``levels`` and ``faults`` have nothing to judge: the base outline
freezes nothing, no committed view is listed, the block has no hardened level below it and no
project fault is listed. ``record`` wrote ``runs/signoff.csv`` in this run.

=======================================  ==================  ==================
Figure                                   r04a                r04
=======================================  ==================  ==================
Setup slack, func, slow (ns)             +0.669              +0.668
Hold slack, fast (ns)                    +0.065              +0.065
Setup slack, shift, slow (ns)            +2.846              +2.846
Clock latency, core_clk, slow (ns)       1.851               1.851
Clock skew (ns)                          0.337               0.337
Port skew (ns)                           0.205               0.206
Clock slew, typical (ps)                 65                  65
Placed cells                             54,991              54,995
Cell area (um2)                          850,533             850,562
Wire length (mm)                         3,988               3,988
Power, workload (mW)                     39.97               39.97
Static IR drop                           0.195% (2.34 mV)    0.195% (2.34 mV)
DRC markers                              0                   0
Electrical items                         17 of 19            19 of 19
=======================================  ==================  ==================

The project's own checks on the final netlist and DEF passed: the scan shift simulation through
all twelve chains (lengths 561, 561, 560, 562, 561, 561, 561, 561, 561, 561, 562 and 73), the
four-state reset check (no unknown control output after reset), the floorplan check (41.10% of
the core less the keep-out, nothing in the keep-out, pins on their edges and layers, SRAM
orientations, layers, chains) and the pin comparison with the narrow outline of r05.

What was not checked
--------------------

- Density rules: sign-off's DRC notes ``density was not checked``, since no fill of Metal or
  Activ is drawn beyond the fill cells.
- The SRAMs are black boxes to DRC and LVS (the kit's macro).
- Crossings are judged on structure only; Gray coding, pulse widths and data stability rest on
  the bench.
- After this run the crossbar run of the bench gained a directed phase (see below). That bench
  was run again with ``--only bench,mutants,coverage`` and not in a whole run.

Surviving mutants
-----------------

In this run the mutants check passed with 26 of 30 over all modules and 18 of 20 in control
logic. Two survivors sat in the crossbar's prefix count of requests:

- ``banks[0].levels[2].positions[10].combine.low_three stuck at 0``
- ``banks[5].levels[2].positions[17].combine.high_two stuck at 0``

Each reads a bank's request count low when a cluster of requests is followed by an empty window
and then one more request, which would then get a port too many. The random maps of the
crossbar run had not drawn such a map. The run now starts with a directed phase: for every bank,
a cluster of two or three requests at every position, with a probe request right after the
cluster or one window further on, and every other contribution sent to the other banks. With it
the check gives 28 of 30 and 18 of 20 (``--only mutants,coverage``, coverage 100% of lines and
98.7% of branches), and the bench still runs in 7.9 s of simulation. The survivors left are:

- ``lane_in.codes_s1 is never reset``: the S1 trigger-cell codes are used only where the lane's
  valid, which is reset, marks them, so the ports cannot show it.
- ``crossbar.drop_counts is never reset``: the register is rewritten in every cycle, and during
  a reset of the specified length it takes zeros from the cleared S2 registers, so the ports
  cannot show it either.
- ``'~acknowledge' inverted in 'request_core & ~acknowledge'``: the register access then lands
  one core cycle later, still inside the window that the interface allows.
- ``'drop != 5'd0' stuck at 1`` in a drop counter's clock-gate enable: the gate then opens in
  every cycle, which changes power but no value.

make signoff from a clean checkout (r06, commit 57107e9)
--------------------------------------------------------

A fresh clone of commit 57107e9, with the bench's directed crossbar phase, ran ``make signoff``
to its end in 45 minutes: the base outline from synthesis to GDS and views, the whole sign-off,
then the project's own checks. The sign-off figures equal those of r04, and ``record`` now
compares them with ``runs/signoff.csv``::

    PASS  drc          3 of 3 items passed, 2071 s
    SIGNOFF PASS akialoa_ctr: 30 passed; not applicable: frozen, rebuilt, levels, faults
    STEP PASS signoff
    STEP PASS scan-shift
    STEP PASS reset-xcheck
    STEP PASS floorplan
    PIN COMPARE PASS
    STEP PASS pin-compare
