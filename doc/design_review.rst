=========================
Akialoa-CTR design review
=========================

The plan was reviewed against the requirements before design work. Every
finding came with a concrete failing case, and the plan was fixed for each. A
second reading of the plan added R12. The table keeps one row per finding.

Bench runs are named by their run in the testbench (``+test=NAME``), and flow
runs by the step or run record that shows the case. The last column gives the
result as of the sign-off run r04 for R1 to R12, and of runs r07 to r11 for
R13 to R20.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 14 14

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
     - result
   * - R1
     - Counting started at the enable, which may land on any of the seven
       cycles of a pair, so crossings joined one bunch crossing to the next and
       no error was raised. One lane with a skewed valid slipped the count the
       same way.
     - high
     - A data cycle is a majority of five of eight valids, counting starts at
       the first data cycle after an idle cycle, and a misplaced idle sets the
       framing error.
     - framing
     - passes, 14 enables over the 7 phases and a skewed lane
   * - R2
     - A disable and enable during a readout restarted the parity, so the new
       frame was written into the SRAM being read, in the cycles of its reads.
     - high
     - Only the core reset restarts the parity, and a partial frame is written
       over in its own SRAM.
     - reenable
     - passes, six disable and enable pairs at r = 5 to 50
   * - R3
     - An APB reset with the request in the core's first synchroniser stage
       cleared the held address and data, so the core wrote 0 to address 0.
     - high
     - No reset clears the held address, write data, strobes, direction or
       read data. The interface gives the outcome of each reset.
     - resets
     - passes, each reset alone and both, at every apb_clk offset of a transfer
   * - R4
     - ``scan_en`` was held in both modes, so its net to every SE pin and
       clock-gate test enable was never timed and shift paths got no hold
       repair.
     - high
     - In ``shift`` only ``scan_mode`` is held, and ``scan_en`` is timed with the
       10 ns budget and left free in the flow.
     - shift-mode timing in sign-off, scan shift simulation
     - shift setup and hold met at every corner (r04); scan shift simulation passes through all 12 chains
   * - R5
     - A crossing that lost a small cell compressed to the same 8-bit value, so
       the throughput figure still counted 48.
     - high
     - The counted phase keeps every tower sum below 32, which the output
       float carries exactly. A random full-range phase follows for power.
     - workload
     - passes, FIGURE trigger_cells_per_crossing 48
   * - R6
     - The units add up to more than 32,000 cells even at four split-capable
       lanes, before the cells that layout adds.
     - high
     - SPLIT_CAPABLE is set within 4 to 8 from the first synthesis and
       placement, and the planned size is corrected to the measured figure if
       still off. Nothing is added or removed to reach a count.
     - first placement run (runs/)
     - r01, r02: N set to 4, planned size corrected to about 50,000 placed cells
   * - R7
     - The utilization was not defined, and 1.608 mm2 in 2,400 x 1,720 um is
       41.0% without the keep-out but 38.9% over the whole core.
     - high
     - The specification defines utilization without the keep-out and reports
       the whole-core figure beside it.
     - floorplan check in CI
     - 41.10% without the keep-out, 39.17% over the core (r04)
   * - R8
     - A placement blockage alone left rows in the keep-out, so Metal1
       followpins and via stacks filled it.
     - medium
     - Rows are cut in the keep-out before the grid is built, and the check
       reads wires and vias as well as cells.
     - floorplan check in CI
     - no cell, row, wire or via in the keep-out (r04); checks/floorplan_fault shows the check failing on a grid built across it
   * - R9
     - Dropping a frame while a lane buffer was busy dropped every frame at the
       nominal 63-cycle hand-over.
     - medium
     - A frame is dropped only when it is handed over less than 58 cycles after
       the last accepted one.
     - overrun
     - passes at 57 (dropped), 58 and 63 cycles
   * - R10
     - A map write applied in the core at an edge that no port shows, so a
       testbench could not predict which crossing used the new entry.
     - medium
     - The interface gives the window in port terms, old before ``apb_psel``
       rises, new after ``apb_pready`` rises, either in between.
     - mapwin
     - passes, 10 map writes and CTRL writes in traffic
   * - R11
     - All read words and the east column's write words, about 830 wires, ran
       down the east strip while the column gap carried 5.
     - medium
     - The gap is 150 um and carries the west column's read words, and the east
       strip is at least 340 um wide.
     - first placement run (runs/)
     - r02, r03: hot spot at the east column's lowest channel mouth, detailed routing clean
   * - R12
     - A dropout of a whole crossing pair shifts the lane assignment without
       setting the framing error.
     - high
     - Exactly one idle cycle must follow each sixth data cycle. A second
       consecutive idle or a missing idle sets the framing error.
     - framing
     - passes, a dropout of one pair and a missing idle
   * - R13
     - The narrow outline had no sign-off configuration, and the integration
       notes stated that the two final netlists were proved equivalent while
       no run compared them.
     - high
     - The narrow configuration freezes logic and pin order against the base
       outline's final database. The layout tool's repairs keep the logic, and
       ``make signoff`` proves the two final netlists equivalent.
     - narrow sign-off, ``equiv-outlines``
     - r09: SIGNOFF PASS of the narrow outline, frozen logic and pin order pass; the two final netlists proved equal (r11)
   * - R14
     - Global routing overflowed by 2,105 tracks (base) and 1,454 (narrow) at
       the foot of the column gap and the mouths of the lowest channels.
     - medium
     - Cells are padded and placed at their padded fill plus ten points, the
       gap is 210 um and kept free of placement, and the channels are 60 um.
     - r07, the congestion figures of ``make pictures``
     - r07, r08: 4 tracks (base) and 6 (narrow) left, none against the full capacity; listed in signoff/pending
   * - R15
     - The committed picture showed routing over every cell, so neither the
       spread of the logic nor the hot spots could be seen.
     - low
     - ``make pictures`` draws the placement by unit and the global router's
       congestion map of each outline beside the routed layout.
     - runs/ pictures
     - six pictures of r08 committed
   * - R16
     - The abstract obstructed Metal1 to Metal4 over the keep-out, where the
       chip places its monitor.
     - high
     - The abstract opens Metal1 to Metal4 over the keep-out and gives the
       L-shaped footprint as OVERLAP geometry.
     - ``lef-keepout``, ``lef-keepout-fault``
     - passes on both outlines' LEF (r11); the fault target fails two damaged copies
   * - R17
     - The handed-off constraints sourced a file of the installed sign-off
       command.
     - medium
     - The SDC views hold resolved budgets, and their make rule fails on a
       line that sources a file or names the installation.
     - ``make views``
     - both outlines' views written (r08)
   * - R18
     - The timing models dropped the point-to-point exceptions at the ports.
     - medium
     - Each boundary exception goes to the chip as an SDC line with its
       reason, in a view of its own.
     - ``make views``, integration notes
     - boundary SDC of both outlines written (r08)
   * - R19
     - No view was committed, so sign-off's rebuilt check had nothing to
       judge.
     - medium
     - The LEF and the three Liberty views of each outline are committed and
       named under rebuilt.
     - sign-off ``rebuilt``
     - rebuilt passes, 4 of 4 items in each outline (r09, r10)
   * - R20
     - Fill ownership, the margin for fill and the measured drop were not
       stated, and the power section contradicted a later one.
     - low
     - The integration notes give the chip the fill, with the capacitance it
       may add, and the measured drop of each outline.
     - integration notes
     - integration notes give the chip the fill within 10% more capacitance, and the drop of each outline (r09, r10)

The review also recomputed the number formats, split conservation, sum widths,
bank skew and port count, crossbar priority, write latency, ping-pong
addressing and overwrite margin, readout schedule and lane order, the SRAM read
path, the port budgets and the static drop estimate, and found them consistent.
