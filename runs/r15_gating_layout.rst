r14 and r15: the gated RTL, its clock tree and its timing margin
=================================================================

r14: function checks before layout
----------------------------------

Each version of the gated RTL went through sign-off's function checks, with an output folder of
its own, before it was laid out::

    signoff run signoff/akialoa_ctr.toml --only design,bench,coverage,mutants -j 6 --out build/signoff/func-gated3

============================  ========  =====  ========  ========  ========
RTL                           bench     lines  branches  mutants   control
============================  ========  =====  ========  ========  ========
release 1.0 (r10)             15 of 15  100%   98.7%     28 of 30  18 of 20
first gates (func-gated)      15 of 15  100%   98.8%     29 of 30  19 of 20
final gates (func-gated3)     15 of 15  100%   98.8%     29 of 30  19 of 20
240-bit buffer (func-gated4)  15 of 15  100%   98.8%     29 of 30  18 of 20
============================  ========  =====  ========  ========  ========

The first gates had the 1.0 lane buffer. func-gated3 ran on commit 576c6f2, with the lane
buffers read in place, and func-gated4 on commit 8055352.

The survivors are those of release 1.0: ``lane_in.codes_s1`` without its reset (the codes are
read only behind a registered valid) and an inverted acknowledge term of the APB access state.
In func-gated4 a third one, a stuck read select of one SRAM of bank 4, stayed a survivor where
the earlier runs had set it aside by the RAM rule. Its proof ended with "Property proved" after
10 s in func-gated3 and was still searching when its time ran out in func-gated4, which shared
the machine with two layouts. The whole sign-off of r16 gave the same survivor. No mutant of a
new gate or of the new lane logic survived in any run. The testbench is the locked one and was not changed.

An independent reading of the gated RTL against the requirements and the plan reported five
findings (rows R21 to R25 of the review table). Two changed the RTL before layout: the S3 gates
took their enable from the grant logic, and the secondary shares' gates from the map's
selection by data cycle, which had failed setup by 0.556 ns before repair in the first layout.
The S3 gates now open on the bank's registered requests, and each secondary share shares its
lane's gate.

r15: clock tree and margins
---------------------------

All layouts below start from one placement of the gated RTL in the base outline and differ from
the clock tree on, built with 4 threads in folders of their own. Power is sign-off's over the
traffic window. Slack and the fill margin are from the views' extraction at the slow corner
(``make integration``), whose figures release 1.0 gave as +0.647 ns and +0.355 ns.

=================================  =====  ======  ======  ======  ======  ===============
layout                             tree   leaves  power   setup   fill    SRAMs ahead
..                                 cells          (mW)    (ns)    10%     (ns)
=================================  =====  ======  ======  ======  ======  ===============
release 1.0 (r13)                  2,678  2,119   55.045  +0.647  +0.355  0.549-0.700
a: first gates, 1.0 lane buffer    2,891  2,255   47.539  n/a     n/a     -0.155 (bank 0)
b: final RTL, wider tap search     2,515  1,902   41.036  +0.213  -0.033  0.522-0.710
c: b with 120 um clusters          1,844  1,284   40.280  +0.274  +0.068  0.540-0.748
d: b, routed repair margin 0.55    2,515  1,902   n/a     +0.467  +0.247  n/a
e: d, tree repair margin 0.25      2,515  1,902   n/a     +0.477  +0.317  n/a
=================================  =====  ======  ======  ======  ======  ===============

Tree cells and leaves are the tree builder's counts for ``core_clk``.

Layout a had the first gates, 60 um clusters and SRAM taps on each leaf's own branch only. Its
116 new subtrees left the offset loop of the SRAM clocks no tap:
its candidates were the nets on each SRAM leaf's own branch, and none had room under the fanout
limit, so banks 0 and 2 were clocked 0.155 and 0.082 ns after the flip-flops and bank 0's read
became the worst path. The loop now also takes every ungated net of the tree within 550 um of
the SRAM clock pin, and banks were 0.35 to 0.52 ns ahead in b.

The tree of release 1.0 had leaves of 2.9 clock pins on average against the limit of 8, because
the placement spreads the flip-flops over the whole band and a cluster could span only 60 um.
With 120 um (layout c) the leaves hold 4.8 clock pins, the tree has 27% fewer cells, and the
window's power falls by 0.76 mW, 0.75 of it in the clock tree. On the first gated RTL, 200 um
clusters gave 1,801 tree cells and 14 levels, against 1,878 and 10 at 120 um, with a latency
about 0.2 ns longer, and were not taken further. A
``-useful_skew`` of 0.15 ns left the tree unchanged, since the tree builder's own reserve for
routing already fills the 0.15 ns skew bound.

With the gates in, the worst paths end on gated registers whose clocks arrive 0.14 to 0.26 ns
before those of the ungated registers that launch them (S2 requests into the S3 port energies,
S3 valids into the pre-sums, pre-sums into the sums). At the routed repair margin of 0.3 ns the
slack left under 10% more capacitance was -0.033 ns (b). Repairing to 0.55 ns on the routed
database (d), and to 0.25 ns behind the tree (e), brought it to +0.247 and +0.317 ns. The flow
now uses c's clusters with e's margins. The layout of record is in r16.

The global route of c, d and e ended 294, 343 and 343 tracks over the router's adjusted
capacity, against 4 in release 1.0, all with free tracks left.

Not run
-------

Layouts d and e were not given to sign-off's power check, and none of a to e to a whole
sign-off. The narrow outline was laid out only with the chosen settings.
