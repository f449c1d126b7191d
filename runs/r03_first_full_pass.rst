r03: first full pass to GDS and the frozen outline
==================================================

The base outline was taken through clock tree, global and detailed routing, the ECO round and
the GDS merge on the first outline (2,400 x 1,720 um), with ``SPLIT_CAPABLE`` = 4 and the
parity copy in each SRAM pair (commit cfb6e24). Figures are the flow's own, with its nominal
extraction, at slow_1p08V_125C for setup and fast_1p32V_m40C for hold.

==========================================  ================================
Figure                                      Routed base, 2,400 x 1,720 um
==========================================  ================================
Standard cells (buffers)                    54,989 (9,912)
Standard-cell area (um2)                    846,922
Utilization, keep-out excluded              43.08 %
Utilization over the whole core             40.97 %
Setup, func, slow (ns)                      +0.430
Setup, shift, slow (ns)                     +1.486
Hold, func and shift, fast (ns)             +0.065
Global-route overflow (adjusted capacity)   1,966 tracks on 932 gcell edges
Detailed-route violations                   0
Antenna violations                          0
Run time, synthesis to GDS                  5 min 41 s on 8 threads
==========================================  ================================

Worst paths
-----------

The worst func path at the slow corner runs from ``stage_control.write_address`` to the
overrun counter in the register block (+0.430 ns), 1.6 mm of wire with 3.3 ns of logic. Next
come the crossbar's port eta into the accumulator pre-sums (+0.62 to +0.75 ns, 4.3 to 4.8 ns of
logic) and the SRAM read into the read registers (+0.73 ns, of which 5.45 ns is the SRAM's
own read). The reset's recovery into bank 3 follows at +0.74 ns.

Congestion
----------

The global router ended with 1,966 tracks of overflow against its adjusted capacity, on edges
that still had free tracks, at the mouth of the east column's lowest channel near
(1,260 to 1,320, 1,015 to 1,030) um, where bank 4's read words and bank 5's write words cross
the clock trunk. Detailed routing closed it with no violation in 10 to 17 iterations, so no
change was made for it. Two earlier tries to reach zero overflow (lower layer adjustments, and
partial blockages at the channel mouths) were worse and were reverted.

Decision: the base outline
--------------------------

The routed area fixes the base outline at RTL freeze. For 41% of the core less the keep-out,
846,922 + 807,826 um2 need 4,036,000 um2, that is a core of about 4,234,000 um2. At about
1.4:1 this gives a die of 2,460 x 1,758 um. The narrow outline keeps the width and gives up a
210 um strip on the north edge, so it is 2,460 x 1,548 um, about 47%.

What failed or went unchecked
-----------------------------

- The global route did not reach zero overflow against the adjusted capacity before detailed
  routing started.
- The flow's extraction has one RC model, so its three corners share parasitics; sign-off
  extracts its own.
- A sign-off run of the timing and layout groups was made by the backend work on an earlier
  build with ``SPLIT_CAPABLE`` = 8: every item passed but one sdc item (no budget entry for
  ``scan_in`` in func, since added), with setup +0.351 ns and hold +0.071 ns. DRC and LVS
  passed on the build before that. None of these were repeated on this build.
