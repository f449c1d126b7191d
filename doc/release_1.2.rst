==========================
Akialoa-CTR release 1.2
==========================

Release 1.2 prepares both outlines of ``akialoa_ctr`` as production base layers, with the
function, outlines, pins, keep-out, layers and locked limits of release 1.1. It reworks the
placement of the SRAM channels and the supply stacks beside them for the global route, sizes and
balances the gated clock tree, adds spare cells for a later metal-only change, and keeps the
lane buffer's read within its width. The layouts and views come from commit 7b79039. Its flow is
that of commit c950569 (run r24) with an ECO step that adds 8 Metal2 patches at SRAM pins in the
narrow outline (run r26); its views and recorded sign-off figures equal r24's.

Release 1.2 is signed off in both outlines. ``make signoff`` from a clean clone of commit
7b79039 (run r27) gave SIGNOFF PASS for both outlines and passed every project check of both,
the global-route overflow and spare cell checks among them, and ``signoff run --release`` gave
SIGNOFF PASS on both configurations (run r28). Every recorded sign-off figure of r27 equals
r24's. Every other target of release 1.1 is held in both outlines.

What changed and why
====================

- SRAM channels. Global placement left logic of other banks and of the readout in the SRAM
  channels, and every wire of such a cell passed a channel mouth twice (1,096 tracks over the
  global router's adjusted capacity in release 1.1, run r19). The placement stage fences the
  cells joined to each channel's SRAM pins into the channel, tie cells of its SRAMs included
  wherever placement left them, and places the rest again. The column gap has no rows beside the
  lowest SRAMs and sparse logic below them, rows end 11 um below the SRAM block and 10 um from
  the keep-out, and the router routes every net alike.
- Supply stacks beside the SRAM columns. The words of the channels' mouths run north-south along
  the columns, and each rail's via stack under a TopMetal1 strap takes about 8 Metal4 and
  4 Metal2 tracks of the gcell column that it crosses. The two straps within 40 um of a column's
  side, and not over an SRAM, have no rail stacks; every rail keeps a stack on the other straps
  of its net (run r23). Both outlines' last global routes end with no overflow, which
  ``checks/overflow_check`` holds in ``make signoff``.
- Clock tree. The tree stage sizes each tree buffer to the smallest size that keeps its pins
  within 0.12 ns at the slow corner, balances on wire estimates from the extraction rules,
  sizes the drivers of long tree nets, and delays each early branch at its highest pin, the
  gate's clock pin where a whole gated branch is early. The routed stage balances again on its
  extraction, since branches whose delay lies in their wires came out later there than the
  estimates had them (run r23). The tree is kept from the repairs. Skew is 0.212 ns (base) and
  0.222 ns (narrow), every SRAM is clocked 0.59 to 0.79 ns ahead of the flip-flops at the slow
  corner, and the lane outputs hold longer than in release 1.0 at every corner.
- Routed setup. The routed stage repairs setup to 0.25 ns, in place of 0.1 ns, on 1.232 times the
  extracted capacitance; the narrow outline had lost 0.121 ns on an SRAM read mux that drives a
  long wire (run r23).
- Spare cells. Each outline carries 30 islands of 19 cells (integration notes, section Spare
  cells): two scan flip-flops behind a spare clock gate, nine logic cells, three antenna diodes and
  their tie cells. The flip-flops are clocked and on the scan chains, so full scan and the clock
  checks hold with them.
- SRAM pin notches. The SRAM's abstract ends each Metal2 pin 0.26 um inside the macro and
  leaves the band to its Metal2 obstruction at 0.52 um open, while its layout carries the pin's
  Metal2 on through it. In the narrow outline the router ended a tie-net wire in that band,
  0.11 um beside the layout's metal of a pin on the same net, at two SRAMs, which sign-off's DRC
  found as M2.b notches (run r24). The ECO stage now fills such gaps with patches of the net's
  own routing, from a list of the SRAM's metal outside its abstract that is read from the kit's
  abstract and layout, and stops on any other net's wire that close (8 patches in the narrow
  outline, none in the base; run r26). An abstract with the pins drawn as in the layout removed
  the notches too, but moved the placement, and the narrow outline's global route then ended
  5 tracks over, so it was not kept (run r26).
- RTL. The lane buffer's read shifts the buffer with zeros below it, within its 240 bits, which
  removes a synthesis warning. The 1.2 RTL is proved equal to 1.1's, and the bench's eleven runs
  are unchanged.

Figures
=======

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 16 12

   * - figure
     - base 1.1
     - base 1.2
     - narrow 1.1
     - narrow 1.2
     - runs
   * - global-route overflow, last route (target none)
     - 1,096 tracks
     - none
     - 202 tracks
     - none
     - r16, r27
   * - ``core_clk`` skew, sign-off (target 0.260 ns)
     - 0.385 ns
     - 0.212 ns
     - 0.296 ns
     - 0.222 ns
     - r16, r17, r27
   * - ``core_clk`` latency, sign-off
     - 1.794 ns
     - 1.985 ns
     - 1.874 ns
     - 2.224 ns
     - r16, r17, r27
   * - SRAM clocks ahead of the flip-flops, slow, views
     - 0.307 to 0.666 ns
     - 0.586 to 0.717 ns
     - 0.553 to 0.766 ns
     - 0.632 to 0.791 ns
     - r16, r27
   * - clock tree power in the window (target 1.1 + 0.5 mW)
     - 9.123 mW
     - 8.981 mW
     - 8.572 mW
     - 8.912 mW
     - r16, r27
   * - power in the traffic window (target 1.1 + 3%)
     - 40.627 mW
     - 41.188 mW (+1.4%)
     - 40.293 mW
     - 41.395 mW (+2.7%)
     - r16, r17, r27
   * - setup slack, func, slow (target 1.1 - 0.05 ns)
     - +0.401 ns
     - +0.547 ns
     - +0.521 ns
     - +0.784 ns
     - r16, r17, r27
   * - hold slack, worst of both modes (target 1.1 - 0.05 ns)
     - +0.114 ns
     - +0.101 ns
     - +0.125 ns
     - +0.113 ns
     - r16, r17, r27
   * - setup slack with 10% more capacitance, views (target 0 or above)
     - +0.235 ns
     - +0.436 ns
     - +0.236 ns
     - +0.622 ns
     - r16, r27
   * - utilization, keep-out excluded
     - 41.32%
     - 41.52%
     - 47.04%
     - 47.82%
     - r16, r27
   * - static IR drop at the window's power
     - 0.1535%
     - 0.130% (1.56 mV)
     - 0.205%
     - 0.188% (2.25 mV)
     - r16, r17, r27
   * - placed cells (spare cells)
     - 55,710
     - 56,478 (570)
     - 55,629
     - 57,312 (570)
     - r16, r17, r27
   * - mutants caught (all, control)
     - 29 of 30, 18 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 18 of 20
     - 29 of 30, 19 of 20
     - r16, r17, r27

The tree power counts the leaves, the upper levels and the balance's delay cells, from sign-off's
power per instance. The spare cells draw 0.666 mW of each outline's power.

What the chip must re-time
==========================

The clock and port timing of the views moved by more than 0.1 ns from release 1.1 in these places
(integration notes, section Changes from release 1.1):

- The ``core_clk`` mean insertion delay rose by 0.192 ns (base) and 0.327 ns (narrow) at the slow
  corner, and by up to 0.120 and 0.207 ns at the typical corner, as the balance delays the early
  branches to the latest ones.
- In the base outline the lane inputs' earliest arrival is up to 0.262 ns later, which tightens
  the chip's hold at those inputs, and their latest arrival up to 0.191 ns later. In the narrow
  outline the lane inputs' latest arrival is up to 0.317 ns earlier, which tightens the chip's
  setup at those inputs.
- The lane outputs are valid up to 0.582 ns (base) and 0.563 ns (narrow) later at the slow corner.
- The lane outputs hold longer in both outlines, by up to 0.828 ns (base) and 0.623 ns (narrow).
  Their held-until times are 0.17 to 0.49 ns above release 1.0's at every corner, so the hold
  margin that release 1.1 took from the chip is back in full.
- The narrow outline's APB outputs hold up to 0.389 ns longer.

The pins' places and layers and the keep-out are unchanged. Two TopMetal1 straps have no via
stacks to the rails below them, which the chip does not see; the straps themselves, the block's
supply pins, are unchanged. The LEF's antenna figures of the pins follow the new routing and
must be read again.

Listed misses
=============

Each of these is unmet or unchecked, and stands with its reason:

- The global route's margin in the narrow outline is thin round the south-east corner of
  bank 4's lower SRAM, where the strip beside the east column carries about 330 wires north: a
  layout whose placement moved ended 5 tracks over the adjusted capacity there (run r26).
- The SRAM's abstract still leaves its pins' band open. The ECO stage's patches mend the notches
  that the router leaves there, for nets joined to an SRAM pin; a wire of another net in the band
  is left to sign-off's DRC. A later metal-only change must run the patch step after its route.
- The ``core_clk`` insertion delay and the lane ports' timing moved by more than 0.1 ns from
  release 1.1 (above), which the chip must re-time.
- The spare clock gates' functional enable is tied high rather than low: tied low, sign-off's
  constrained check failed in both modes with 46 endpoints unconstrained behind the spare
  flip-flops (run r23). The spare cells therefore draw 0.666 mW in the traffic window. A change
  that needs a gated register can move the enable.
- Three islands stand in the column gap, whose rows no other site reaches within 150 um.
- The locked limits plan 64,000 cells and the requirement about 32,000. The block has 56,478
  placed cells in the base outline (run r27). Listed in ``signoff/pending``.
- No metal or Activ fill is drawn, so sign-off did not check the density rules. The chip fills
  over the block and may add at most 10% to its signal nets' capacitance.
- Two mutants survive the bench (29 of 30 and 19 of 20 caught), as in release 1.0: a missing
  reset of the lane input codes and an inverted acknowledge term of the APB access state. The
  third survivor of release 1.1, a stuck read select of bank 4's SRAM, was set aside by sign-off's
  RAM rule in both outlines' runs (r24, r27) and release runs (r28), so no better test is owed
  for it.
- The SRAMs are black boxes to DRC and LVS, and crossings are judged on structure only.
- The release runs leave out the kit's extra DRC rules, as sign-off does at a release of over
  10,000 cells.
- The clock, port and fill figures of the integration notes come from the views and the flow's
  extraction (run r24; the views of run r27 are the same files), not from sign-off's. The power
  over the whole workload run was not measured again for release 1.2.
