r05: first routed narrow outline
================================

The narrow outline (2,460 x 1,548 um) was built from the base outline's stitched netlist with
the same scripts, to see whether it routes and closes before its own sign-off configuration is
written (commit 1bfe525). Figures are the flow's own.

==========================================  ================================
Figure                                      Routed narrow, 2,460 x 1,548 um
==========================================  ================================
Standard cells (buffers)                    58,170 (8,806)
Standard-cell area (um2)                    860,960
Utilization, keep-out excluded              47.43 %
Utilization over the whole core             44.90 %
Setup, func, slow (ns)                      +0.757
Setup, shift, slow (ns)                     +2.582
Hold, func, fast (ns)                       +0.100
Global-route overflow (adjusted capacity)   1,454 tracks on 953 gcell edges
Detailed-route violations                   0
Antenna violations                          0
Run time, stitched netlist to GDS           5 min 27 s on 8 threads
==========================================  ================================

``checks/pin_compare`` on the base and narrow final DEFs found every one of the 136 west,
102 east and 115 south pins at the same coordinates and layer, and the 5 north pins in the same
order, 210 um lower.

The worst func paths are the crossbar's port valid into the accumulator pre-sums (+0.76 ns).
The ECO stage ran one round for the capacitance and slew margins.

What was not run
----------------

The narrow final netlist was proved equal to the RTL in functional mode by the same
equivalence job that CI runs on the base (scan_en held at 0, scan outputs left out); it was not
compared with the base's final netlist directly. No sign-off run was made on the narrow
outline, and it has no sign-off configuration yet (with its frozen table on the base's netlist
and pin order).
