r02: first placement of both outlines
=====================================

The stitched netlist was placed on the base outline (2,400 x 1,720 um) and on the narrow one
(210 um less height), timed in func mode at slow_1p08V_125C with 5% OCV, 210 ps setup
uncertainty, scan flip-flops and clock gates, with ideal clocks and placement parasitics.

=======================================  ===============  ===============  ===============
Figure                                   base, N = 8      narrow, N = 8    base, N = 4
=======================================  ===============  ===============  ===============
Placed cells (buffers)                   55,119 (6,600)   57,452 (5,849)   49,522 (4,962)
Standard-cell area (um2)                 846,020          861,468          784,082
Utilization, keep-out excluded           43.06 %          50.02 %          41.44 %
Utilization over the whole core          40.95 %          47.22 %          39.41 %
Worst setup slack, core_clk (ns)         +0.53            +0.77            +0.58
Total negative slack (ns)                0                0                0
Router's estimate, worst gcell           136 %            129 %            132 %
Estimated first-pass DRC                 1,062            424              893
=======================================  ===============  ===============  ===============

Worst paths
-----------

With N = 8 the worst core_clk paths ended in the accumulator banks: the pre-sum into the
24-bit loop (``banks[2].accum.towers[1].presum`` to ``sum[23]``, +0.53 ns) and the crossbar's
port eta into the pre-sum (+0.53 ns). With N = 4 the worst core_clk path is the SRAM read of bank 4
into its read register (``banks[4].sram_pair.read_word[31]``, +0.58 ns), the path that the
plan expected to bind (5.3 ns from A_CLK to A_DOUT at this corner). The reset's recovery check
into the accumulator flip-flops has +1.51 ns, through a chain of single-drive buffers that the
repair built on the reset net. No path needs an RTL change at this stage.

Congestion
----------

The tightest area lies at (1,267, 1,037) um, at the west end of the east SRAM column beside the
150 um gap, which carries the west column's read words (design review R11). About 1% of the die
asks for more than the router fills with ease. The east strip shows no hot spot. Whether the
gap needs widening is judged at global route.

What failed or went unchecked
-----------------------------

- The first CI path failed at stitching: the functional constraints cut ``scan_in`` with a false
  path, which left the first scan flip-flop of each chain as an unconstrained endpoint. The
  constraints now time ``scan_in`` with the lane inputs' budget.
- Three SRAM ``A_DOUT`` pins were above their 0.06 pF limit (0.07 pF) in the N = 8 run.
- pdngen refused Metal5 straps over the logic band (PDN-0179), so that band is fed from the
  TopMetal1 straps through via stacks only.
- The N = 8 figures come from the working tree just before commit ce48cd2, which still read the
  kit's own LEFs; the N = 4 figures come from ce48cd2 with the default changed to 4.
