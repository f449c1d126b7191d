r13: where release 1.0 spends its power
========================================

Before any change for release 1.1 we measured release 1.0 as it stands. A clean clone of commit
03c3df9 was built with ``make OUTLINE=base final views`` and ``make OUTLINE=narrow final
views``, and sign-off's power check was run on each outline twice, once over the whole workload
run and once over the traffic window that the 1.1 configurations now set::

    signoff run signoff/akialoa_ctr.toml --only power -j 4 --out build/signoff/power-window
        note: activity is counted from 6475 to 16598 ns of the run's 20091
    figures: power_mw=55.045
    signoff run signoff/akialoa_ctr_narrow.toml --only power -j 4 --out build/signoff/power-window-narrow
    figures: power_mw=56.1
    (without [power] window)   base power_mw=40.661, narrow power_mw=41.229

The whole-run figures equal those of runs r10 and r09, so the clean build repeats the released
layouts.

Traffic window
--------------

The workload run sends traffic from 6,475.8 ns to 16,597.5 ns, the first and last ``core_clk``
edges at which every ``in_valid`` bit is set. This is 1,421 edges, 50% of the run's 20,091 ns.
The rest of the run writes the map, waits for the lanes to drain and reads the registers, with
every lane idle. The window includes the drain and register reads between the counted phase and
the full-range phase, so ``in_valid`` is all ones at 75% of its edges. ``flow/capture_duty.py``
finds the window in a VCD of the workload run on the RTL, which the simulator writes with
``-vcd``.

Power by cell class
-------------------

``flow/power_groups.py`` groups sign-off's ``power/instances.tsv`` by cell class. A clock tree
cell that drives another tree cell counts as an upper level, the rest as leaves. Figures in mW,
typical corner:

==========================  ======  ========================  ==========================
class                       cells   base, window (whole run)  narrow, window (whole run)
==========================  ======  ========================  ==========================
flip-flops                  6,245   28.649 (23.325)           28.830 (23.419)
clock tree, leaves          2,127   6.643 (5.995)             7.380 (6.368)
clock tree, upper levels    572     6.089 (5.191)             6.141 (5.247)
clock gates                 81      0.227 (0.201)             0.228 (0.202)
SRAMs                       16      5.844 (2.022)             5.841 (2.021)
data buffers and inverters  15,583  4.935 (2.552)             5.070 (2.622)
other logic                 30,655  2.658 (1.375)             2.610 (1.350)
all                                 55.045 (40.661)           56.100 (41.229)
==========================  ======  ========================  ==========================

The narrow outline has 2,079 leaves and 512 upper cells. In the base window the flip-flops'
power is 27.067 mW internal (clock pin) and 1.578 mW switching. The clock tree splits into
4.890 mW of cell internal power and 7.842 mW of load switching, of which the upper levels take
3.853 mW for 572 cells. The leaves hold 2.9 clock pins each on average, against the fanout limit
of 8.

Power by unit
-------------

Unnamed cells (synthesized logic, buffers and the clock tree) are shared out over the units of
the registers that they drive. Base outline, window, mW:

=============  ==========  ==========  =======  =====  ======
unit           flip-flops  clock tree  buffers  logic  total
=============  ==========  ==========  =======  =====  ======
accum_bank     9.978       4.350       0.864    0.879  16.112
lane_out       6.653       2.753       0.620    0.174  10.233
crossbar       4.332       1.583       2.168    0.717  8.799
sram_pair      0.897       1.015       0.126    0.032  7.940
split          4.154       1.321       0.384    0.679  6.537
lane_in        1.124       0.302       0.161    0.014  1.601
readout        0.843       0.504       0.106    0.146  1.602
apb_regs       0.406       0.347       0.010    0.006  0.790
tower_map      0.022       0.306       0.002    0.002  0.432
stage_control  0.224       0.112       0.007    0.001  0.345
=============  ==========  ==========  =======  =====  ======

The SRAMs' 5.844 mW is in ``sram_pair``'s total. The narrow outline's window has the same order
(accum_bank 16.453, lane_out 10.887, crossbar 8.907 mW).

Capture duty
------------

``flow/capture_duty.py`` reads the same VCD and counts, for each register group, the edges in
the window at which a register takes a new value. The unit duty is the mean over the group's
natural enable units, the any duty the share of edges at which any register of the group
changes. Release 1.0 RTL:

===============================  ==========  ============  =========  ========
group                            flip-flops  unit          unit duty  any duty
===============================  ==========  ============  =========  ========
lane input codes                 112         lane          76.0%      76.4%
split energies                   360         contribution  71.9%      76.4%
split etas                       40          contribution  64.5%      64.5%
split requests                   160         contribution  25.8%      75.3%
crossbar port energies and etas  480         port          60.9%      75.2%
crossbar port valids             24          bank          34.9%      75.2%
crossbar request counts          64          bank          34.9%      75.2%
crossbar drop counts             40          bank          0.0%       0.0%
tower pre-sums                   640         tower         54.5%      75.2%
tower sums                       768         tower         43.4%      64.4%
lane buffers                     1,536       lane          57.0%      70.4%
stage control                    34          block         75.6%      75.6%
===============================  ==========  ============  =========  ========

Every group but the lane buffers was clocked at every edge, and the lane buffers at every
sending edge. A flip-flop clocked at every edge cost 6.2 to 7.5 uW in the window, and one of the
gated write words 2.0 uW at a duty of 21%.

Diagnosis
---------

Two thirds of the window's power is clock: the flip-flops' clock pins and the trees that drive
them. The towers, the S2 and S3 data registers and the lane buffers hold 3,824 flip-flops that
capture at 43% to 72% of the edges, and 22.1 mW of the window goes to their clock pins and data
alone. The leaves of the tree are small and many, so the upper levels drive long wires to
about 2,100 leaf buffers. Release 1.1 therefore gates those groups at their own enables and then
looks at the tree (run r15).

Both scripts fail on input they cannot read. ``flow/power_groups.py`` on a table whose header
was cut printed ``FAIL power groups: ... unexpected header`` and exited 1, and
``flow/capture_duty.py`` on a VCD without ``in_valid`` printed ``FAIL capture duty:
core_clk or in_valid not in the VCD`` and exited 1.
