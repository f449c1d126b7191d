r01: trial synthesis and the choice of SPLIT_CAPABLE
=====================================================

We synthesized the full RTL at the slow corner (slow_1p08V_125C) with the flow's synthesis
script, once with ``SPLIT_CAPABLE`` = 8 (the planned value) and once with 4, the lower end of
the accepted range. Both netlists were then placed on the base outline (see r02).

======================  =============  =============
Figure                  N = 8          N = 4
======================  =============  =============
Synthesized cells       49,342         45,446
of which buffers        4,511          not split out
Flip-flops              6,433          6,237
Cell area (um2)         719,695        669,668
Placed cells (r02)      55,119         49,522
======================  =============  =============

The plan expected about 36,600 cells before layout at N = 8 and 32,000 placed cells as the
target. Both settings are well above that. The lane buffers (1,536 flip-flops, each with a
load or shift select), the 24-to-1 energy muxes of the crossbar and about 4,500 buffers for
the fanout limit of 8 make up most of the difference. Nothing was removed or added to reach a
count.

Decision
--------

``SPLIT_CAPABLE`` is set to 4, which comes nearest 32,000 placed cells (49,522 against 55,119).
Throughput is unchanged, because the conflict-free map still places at most three of the 20
contributions of a cycle in any bank. The specification's planned size is corrected to the
measured figure of about 50,000 placed cells before the clock tree.

What was not run
----------------

The N = 4 netlist was built from a copy of the tree with only the parameter's default changed.
Timing at synthesis is the tool's own estimate with ideal clocks.
