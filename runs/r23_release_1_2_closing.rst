r23: release 1.2, power, tree, routed setup, overflow and skew
===================================================================

Release 1.2 as built in r20 to r22 missed four targets of release 1.1 and its own exit criterion:
power within 3% of release 1.1, the clock tree within 0.5 mW of release 1.1's, the narrow
outline's setup within 0.05 ns of release 1.1's, and zero global-route overflow (6 tracks in the
narrow outline). This record finds the cause of each in the r21 layouts and reports, and judges
each change at the stage it acts on, with ``signoff run --only`` on the layouts of each step
(8 layout threads, both outlines). Runs r23a to r23h are those steps.

Clock tree power
----------------

Sign-off's power per instance (``flow/power_groups.py`` and a count by cell) gives the tree of
release 1.1 (r17) and of r21 in the base outline:

==========================  ===================  ===================
tree buffers (base)         1.1 (r17)            1.2 (r21)
==========================  ===================  ===================
``sg13g2_buf_16``           65, 1.902 mW         131, 2.834 mW
``sg13g2_buf_8``            247, 2.665 mW        712, 4.969 mW
``sg13g2_buf_4``            809, 3.172 mW        416, 1.945 mW
``sg13g2_buf_2``            478, 1.152 mW        347, 0.970 mW
``sg13g2_buf_1``            126, 0.231 mW        408, 0.542 mW
==========================  ===================  ===================

Size 1 counts the balance's 273 delay cells of r21 too. The tree builder itself gives about 800 buffers of size 8 and 116 of size 16 (tree stage of r21,
counted right after ``clock_tree_synthesis``). In release 1.1 the repairs after the tree resized
every cell together, the tree's among them, and made many of these smaller; release 1.2 keeps the
tree's cells from the repairs, so the builder's sizes stayed. At the slow corner on the tree
stage's estimates, the leaves of size 8 switched their pins in 45 ps (median), where those of
size 4 took 68 ps and the clock-pin limit is 150 ps at the typical corner.

The tree stage now sizes each tree buffer, leaves first, to the smallest size that keeps every pin
on its net within a slew target at the slow corner and no smaller than its net's length asks for
(``flow/cts.tcl``, section TREE SIZING). Targets were compared on the base tree stage with the
layout tool's power report (its own default activity, so only the differences count): the clock
group drew 16.3 mW unsized, 14.4 mW at 0.08 ns, 13.6 mW at 0.10 ns, 12.9 mW at 0.12 ns and
12.8 mW at 0.14 ns (balance window 0.13 ns), with the sequential group at 25.4 to 25.7 mW. The target is 0.12 ns. Sized
before the SRAM taps, bank 0's SRAM could only be hung 0.456 ns ahead, since the taps need a
driver of size 4 or more; the sizing therefore follows the taps, and the SRAMs came 0.56 to
0.72 ns ahead at that stage.

Routed setup of the narrow outline
----------------------------------

The narrow outline's worst sign-off path in r21 (+0.400 ns) ran from an SRAM of bank 0 through
the read mux (``sg13g2_a22oi_1``) that drives 104 fF with a slew of 1.37 ns to the read-word
register outside the channel. The routed stage repaired setup to 0.1 ns on 1.232 times the
extracted capacitance, where that outline read +0.179 ns. A margin of 0.3 ns reached +0.445 ns
there with 694 buffers on 17 endpoints; the margin is 0.25 ns (``flow/settings.tcl``).

r23a, commit a20163f (both changes above, balance window 0.16 ns), sign-off ``--only
slack,clocks,power``:

========================================  ===============  ===============
figure (sign-off)                         base             narrow
========================================  ===============  ===============
power in the traffic window               40.890 mW        41.314 mW
clock tree power in the window            8.818 mW         8.705 mW
setup, hold                               +0.600, +0.102   +0.552, +0.114
``core_clk`` skew, latency                0.212, 2.314 ns  0.248, 2.027 ns
global-route overflow, last route         2 tracks         5 tracks
========================================  ===============  ===============

Global-route overflow
---------------------

In r23a the base outline's two tracks lay on Metal2 at x = 2,138.4 um beside bank 5's lower SRAM,
and the narrow outline's five on Metal2 at x = 2,109.6 to 2,145.6 um round the south-east corner of
bank 4's lower SRAM, all beside the east SRAM column's east edge. The gcell grid of the narrow
outline's last route shows Metal2 and Metal4 full from x = 2,110 to 2,240 um there, and 350
vertical wires across y = 734.4 um in that span (116 write words of banks 4 to 6 going north
to their channels, 43 read words, 58 of the readout's crossing towers, the rest logic, clock and
ties). A TopMetal1 strap crosses that span at x = 2,140.08 um. In the gcell columns under the
straps, each rail's via stack to TopMetal1 takes about 8 Metal4 and 4 Metal2 tracks: away from
the block, at y = 100 to 137 um, Metal4 reads 10 or 11 of 15 tracks used in the strap columns
(x = 2,138.4, 2,210.4 and 2,289.6 um) against 2 to 5 in the columns beside them.

================================================  ==========  ==========  ======
try                                               base        narrow      kept
================================================  ==========  ==========  ======
r23a, as above                                    2           5
capacity cut in the strip beside the column       141         235         no
r23b, stacks off from 60 um below the block up    0           3           no
r23c, stacks off over the straps' whole length    0           1           yes
r23d, tie cells of the SRAMs fenced               0           0           yes
================================================  ==========  ==========  ======

The capacity cut took 0.6 of Metal2 and 0.2 of Metal4 in the strip beside the east column, so
that the router would spread its wires further east; the router left the cut tracks over, and
the grid counts them. r23b and r23c take the rails' stacks off the straps within 40 um of a
column's side.

The straps that lose their rails' stacks (``flow/grid.tcl``) are VDD at x = 1,315.08 um in the
column gap and VSS at x = 2,140.08 um. Each rail keeps the other straps of its net, which the grid
stage checks; at a width of 60 um, which takes both VDD straps of the gap, that check failed with
67 rails left without a stack. In r23c the narrow outline's last track lay on Metal4 at the
south-east corner of bank 4's lower SRAM, where three of the 20 wires across the edge were tie
nets of SRAM pins in the channel above, driven from tie cells below the block. The channel fence
of the placement stage only held cells that global placement had left inside the channel; tie
cells whose every load is a pin of the channel's SRAMs now join the fence wherever they lie
(80 in the base outline, 122 in the narrow one).

Skew
----

r23d (commit 4636988) sign-off ``--only slack,clocks,power,grid,ir,routing``: power 41.137 and
41.278 mW, setup +0.546 and +0.785 ns, hold +0.101 and +0.113 ns, static drop 0.130% and 0.188%,
but ``core_clk`` skew 0.233 ns (base) and 0.263 ns (narrow), the narrow outline's over the
0.260 ns target. A balance window of 0.14 ns (r23e) gave 0.186 and 0.261 ns. In r23e the narrow
outline's arrivals at sign-off lay 0.138 ns (mean) after the tree stage's estimates, with a
standard deviation of 0.027 ns and a range of 0.073 to 0.206 ns: branches whose delay lies in
their wires rose most (the readout's crossing towers, 2.146 to 2.349 ns) and those padded with
delay cells least (the split unit's contribution energies, 2.008 to 2.089 ns). On the routed
extraction that the routed stage times (1.232 times the capacitance), the arrivals followed
sign-off's within 0.017 ns (one standard deviation, mean 0.014 ns later at sign-off).

The routed stage therefore balances again: where the ``core_clk`` flip-flops spread more than
0.02 ns over a window on its extraction, each branch that ends wholly before the window gets
delay cells at its highest tree pin, as in the tree stage, and the round routes them
(``flow/eco.tcl``).

==========================================  ================  ================  ================
step (sign-off ``--only``)                  skew, ns          power, mW         tree, mW
==========================================  ================  ================  ================
r23e, tree window 0.14 ns                   0.186, 0.261      41.320, 41.327    9.049, 8.974
r23f, tree 0.14 ns, routed window 0.16 ns   0.174, 0.216      41.396, 41.471    9.097, 9.105
r23g, tree 0.16 ns, routed window 0.16 ns   0.185, 0.184      41.359, 41.580    9.085, 9.094
r23h, tree 0.16 ns, routed window 0.19 ns   0.212, 0.222      41.188, 41.395    8.981, 8.912
==========================================  ================  ================  ================

Each cell gives the base outline first. Power is that of the traffic window. r23f and r23g
brought the skew down, but the narrow outline's power to within 0.031 mW of its target and then
over it, and its tree more than 0.5 mW over release 1.1's: in r23g the routed stage took two
rounds and 188 delay cells there, where r23h took one round with 43 (base) and 55 (narrow).
r23h is the committed flow (commit 5743a22). In r23h sign-off's skew came out 0.018 ns (base)
and 0.032 ns (narrow) above the spread that the routed stage timed after its round (0.194 and
0.190 ns).

Spare clock gates
-----------------

The spare flip-flops draw 0.666 mW with their gates' functional enable tied high. To see whether
the enable could be tied low, as the plan had it, a copy of the r23g narrow DEF with each spare
gate's GATE moved to its island's tie-low net ran sign-off's ``constrained`` and ``clocks``
checks: clocks passed, constrained failed in both modes with 46 endpoints unconstrained, the
scan inputs of the registers that follow the spare flip-flops in their chains. The enable stays
tied high.

r23h figures
------------

========================================  ===============  ===============  ===============  ===============
figure                                    base 1.1 (r17)   base r23h        narrow 1.1       narrow r23h
========================================  ===============  ===============  ===============  ===============
power in the traffic window               40.627 mW        41.188 mW        40.293 mW        41.395 mW
target, 1.1 + 3%                          41.846 mW                         41.502 mW
clock tree power in the window            9.123 mW         8.981 mW         8.572 mW         8.912 mW
setup slack, func, slow                   +0.401 ns        +0.547 ns        +0.521 ns        +0.784 ns
hold slack, worst of both modes           +0.114 ns        +0.101 ns        +0.125 ns        +0.113 ns
``core_clk`` skew                         0.385 ns         0.212 ns         0.296 ns         0.222 ns
``core_clk`` latency                      1.794 ns         1.985 ns         1.874 ns         2.224 ns
global-route overflow, last route         1,096 tracks     none             202 tracks       none
========================================  ===============  ===============  ===============  ===============

Not run or not checked
----------------------

- The steps r23a to r23h ran sign-off's slack, clocks and power checks only (with grid, drop and
  routing for r23d and drop and routing for r23f); the whole sign-off of the committed flow is
  r24.
- The tree-sizing targets were compared on the layout tool's power report with its default
  activity, not on sign-off's; sign-off's power was measured for the chosen target only.
