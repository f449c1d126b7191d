==========================
Akialoa-CTR release 1.5
==========================

Release 1.5 is release 1.4 with one change in the APB register block: the APB side now takes
the core reset through a single flip-flop before any of its logic reads it. Both outlines are laid
out again with the new netlist, one netlist in both, at release 1.4's grade (``core_clk``
6.2375 ns) and with its outlines, keep-out, pins and abstract geometry. Every other port and
register behaves as in 1.4, and PARAM still reads 0x14, so software cannot tell 1.4 from 1.5 by
PARAM.

Release 1.5 is signed off in both outlines. ``make signoff`` from a clean clone of commit
01be21a (run r41) rebuilt both layouts and views equal to the committed ones, gave SIGNOFF PASS
for both outlines and passed every project step. ``signoff run --release`` was not run for 1.5.
The layouts and views come from that commit.

The change
==========

In release 1.4 the output of the APB side's core reset synchroniser fell as soon as
``core_rst_n`` did, and the D logic of the state machine, the request, the response, the read
data and the load of the held registers all read it. A core reset that asserted close to an
``apb_clk`` edge could therefore reach some of these flip-flops at that edge and the rest one edge
later. In the worst case a CTRL write was answered with PSLVERR, its request stayed high in the
idle state, the core performed the write after it left reset, and the acknowledge never fell, so
every later access waited for ever and only the APB reset freed the port.

In release 1.5 one flip-flop on ``apb_clk`` samples the synchroniser's output and every other APB
register reads that flip-flop, so they all act on the core reset at the same edge. The flip-flop
has no reset, so an APB reset leaves the APB side's view of the core as it was. A metastable
sample has a whole ``apb_clk`` period to settle.

.. list-table:: Outcomes at the APB port that moved
   :header-rows: 1

   * - case
     - release 1.4
     - release 1.5
   * - access waiting with ``apb_pready`` low when the core reset asserts
     - PSLVERR within two ``apb_clk`` cycles, or a split state machine
     - PSLVERR at the second ``apb_clk`` rising edge after ``core_rst_n`` falls (the third with a
       metastable sample), or OKAY at an earlier edge, the first (or the second with a metastable
       sample), if its acknowledge is seen there; the request low before the core leaves reset,
       no effect, no hang
   * - access after ``core_rst_n`` rises that may still end with PSLVERR
     - setup phase in the first three ``apb_clk`` edges
     - setup phase in the first four ``apb_clk`` edges
   * - minimum reset length
     - 80 ns
     - 80 ns, with 5.7 ns to spare for the core reset's handshake (74.3 ns)

The interface document (Resets during APB transfers) and the specification (Resets, Minimum reset
length) give the outcomes and the derivation. The SDC comment on the resets, the reason of the
reset crossing in ``signoff/timing.toml`` and the integration notes (Boundary exceptions) now say
that the core reset also reaches the D pin of that one flip-flop.

The locked top-level bench, model and maps are unchanged and pass. ``checks/apb_reset_split``
tests the change: it runs the register block twice, with the core reset asserted just before an
``apb_clk`` edge in one copy and just after it in the other, and gives a group of the first copy's
registers the second copy's values at that edge. Over every edge of a CTRL write and a PARAM
read, every group alone and every group left out, and 18 phases of ``core_clk`` (4,032 trials), it
checks the end of the access, the request at the end of the reset, that nothing is written after
the reset and that the next accesses end with OKAY. It passes on the RTL and fails on release
1.4's use of the synchroniser output (840 trials, among them the hung port). ``make ci`` runs both.

Layout
======

Both outlines are built from synthesis with the flow of release 1.4. The narrow outline's last
global route first ended one track over the adjusted capacity, and two settings of the narrow
outline clear it (run r40, specification Narrow outline): its logic band keeps the rails' via
stacks only under every second strap of each net, and its outer strips have no rows beside the
lowest SRAMs within 40 um of the block. The clock tree stage no longer puts an SRAM leaf back on a
net without room under the fanout limit. None of these acts on the base outline.

Figures
=======

Sign-off's figures of both outlines in run r41, beside release 1.4's (run r36). Power at the
operating clock is from the power check alone (run r42, 1.4: r35), and the fill margin from the
views (1.4: r35).

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 16

   * - figure (target)
     - base 1.4
     - base 1.5
     - narrow 1.4
     - narrow 1.5
   * - setup slack, func, slow, at 6.2375 ns (0 or more)
     - +0.658 ns
     - +0.699 ns
     - +0.574 ns
     - +0.445 ns
   * - hold slack, worst of both modes (0 or more)
     - +0.103 ns
     - +0.095 ns
     - +0.096 ns
     - +0.109 ns
   * - fill margin, setup with 10% more capacitance (0 or more)
     - +0.372 ns
     - +0.386 ns
     - +0.356 ns
     - +0.352 ns
   * - power in the traffic window at 6.2375 ns (48.49, 48.73 mW)
     - 46.232 mW
     - 46.233 mW
     - 47.272 mW
     - 46.609 mW
   * - power at 7.1286 ns in its own window
     - 40.981 mW
     - 40.988 mW
     - 41.904 mW
     - 41.318 mW
   * - ``core_clk`` skew (0.260 ns at most)
     - 0.240 ns
     - 0.214 ns
     - 0.224 ns
     - 0.234 ns
   * - static IR drop (1.5%)
     - 0.129%
     - 0.206%
     - 0.219%
     - 0.359%
   * - supply current density, worst over the limit, typical and fast
     - 0.217, 0.264
     - 0.321, 0.391
     - 0.221, 0.269
     - 0.273, 0.332
   * - standard-cell area (927,600 and 918,700 um2)
     - 867,828 um2
     - 881,677 um2
     - 878,355 um2
     - 877,921 um2
   * - utilization, keep-out excluded
     - 41.52%
     - 41.86%
     - 47.85%
     - 47.84%
   * - placed cells
     - 56,444
     - 58,464
     - 58,068
     - 58,035
   * - global-route overflow (none)
     - none
     - none
     - none
     - none
   * - DRC markers, LVS, antennas
     - 0, clean, 0
     - 0, clean, 0
     - 0, clean, 0
     - 0, clean, 0
   * - bench: throughput, write latency, conflicts
     - 48, 7, 1,296
     - 48, 7, 1,296
     - same netlist
     - same netlist
   * - coverage, mutants, hand mutants
     - 100%, 98.8%; 29 of 30, 20 of 20; 12 of 12
     - the same
     - same bench
     - same bench

The narrow outline's drop is higher than 1.4's, since its logic band feeds each rail every
300 um, and the worst current density of both outlines is higher too. Both stay far inside their
limits, and the worst piece of current density in both is a Metal1 rail beside the via stack
that feeds it. The clock insertion and port timing against
1.4, with every move over 0.1 ns, are in the integration notes (section Release 1.5).

Listed misses
=============

Each of these is unmet or unchecked, and stands with its reason:

- One mutant survives the bench, as in every release: a missing reset of the lane input codes.
  The register is read only where its lane's valid bit, which is reset, is set, and it loads from
  the pins at the first edge after reset, so no run through the ports shows it.
- The four-state reset check does not show a missing reset of OVERRUN_IRQ_ENABLE, since nothing
  reads it in the first cycles after reset. Its reset is held by sign-off's equivalence.
- The split check forces whole groups of registers (the 32 read-data bits, the held registers)
  at once, and judges the first copy only. Metastability itself is not simulated: a register
  takes either value at the edge, and a sample that has not settled by the next edge is left to
  the period's margin.
- Clock insertion and port timing move against 1.4 (integration notes, Release 1.5), and the
  chip must re-time them with the 1.5 views.
- No fill is drawn, so sign-off's DRC did not check the density rules. The SRAMs are black boxes
  to DRC and LVS, and crossings are judged on structure.
- The current density of signal and clock nets is not checked (alternating current, no limit in
  the technology LEF), and the currents leave out glitch power.
- The metal-change scripts (``make RELEASE=metal``) were not run on 1.4 or 1.5, and their tap
  finder and connect script still hold release 1.3's change.
- The SRAM abstract's open pin band (the patch step after each route mends the notches), the
  spare clock gates' enable tied high, and the planned size in ``signoff/pending`` stand from
  release 1.2.
