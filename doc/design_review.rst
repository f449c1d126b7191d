=========================
Akialoa-CTR design review
=========================

The plan was reviewed against the requirements before design work, by reviewers
who had no part in it. They worked concrete cases through it and reported only
faults that they could show. The plan was then fixed. The table keeps one row
per finding.

The covering tests are being brought up. The table records which test or run
covers which case and claims no result. Bench runs are named by their run in
the testbench, and flow runs by the step that shows the case.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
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
   * - R2
     - A disable and enable during a readout restarted the parity, so the new
       frame was written into the SRAM being read, in the cycles of its reads.
     - high
     - Only the core reset restarts the parity, and a partial frame is written
       over in its own SRAM.
     - reenable
   * - R3
     - An APB reset with the request in the core's first synchroniser stage
       cleared the held address and data, so the core wrote 0 to address 0.
     - high
     - No reset clears the held address, write data, strobes, direction or
       read data. The interface gives the outcome of each reset.
     - resets
   * - R4
     - ``scan_en`` was held in both modes, so its net to every SE pin and
       clock-gate test enable was never timed and shift paths got no hold
       repair.
     - high
     - In ``shift`` only ``scan_mode`` is held, and ``scan_en`` is timed with the
       10 ns budget and left free in the flow.
     - shift-mode timing in sign-off, scan shift simulation
   * - R5
     - A crossing that lost a small cell compressed to the same 8-bit value, so
       the throughput figure still counted 48.
     - high
     - The counted phase keeps every tower sum below 32, which the output
       float carries exactly. A random full-range phase follows for power.
     - workload
   * - R6
     - The units add up to more than 32,000 cells even at four split-capable
       lanes, before the cells that layout adds.
     - high
     - SPLIT_CAPABLE is set within 4 to 8 from the first synthesis and
       placement, and the planned size is corrected to the measured figure if
       still off. Nothing is added or removed to reach a count.
     - first placement run (runs/)
   * - R7
     - The utilization was not defined, and 1.608 mm2 in 2,400 x 1,720 um is
       41.0% without the keep-out but 38.9% over the whole core.
     - high
     - The specification defines utilization without the keep-out and reports
       the whole-core figure beside it.
     - floorplan check in CI
   * - R8
     - A placement blockage alone left rows in the keep-out, so Metal1
       followpins and via stacks filled it.
     - medium
     - Rows are cut in the keep-out before the grid is built, and the check
       reads wires and vias as well as cells.
     - floorplan check in CI
   * - R9
     - Dropping a frame while a lane buffer was busy dropped every frame at the
       nominal 63-cycle hand-over.
     - medium
     - A frame is dropped only when it is handed over less than 58 cycles after
       the last accepted one.
     - overrun
   * - R10
     - A map write applied in the core at an edge that no port shows, so a
       testbench could not predict which crossing used the new entry.
     - medium
     - The interface gives the window in port terms, old before ``apb_psel``
       rises, new after ``apb_pready`` rises, either in between.
     - mapwin
   * - R11
     - All read words and the east column's write words, about 830 wires, ran
       down the east strip while the column gap carried 5.
     - medium
     - The gap is 150 um and carries the west column's read words, and the east
       strip is at least 340 um wide.
     - first placement run (runs/)
   * - R12
     - A dropout of a whole crossing pair shifts the lane assignment without
       setting the framing error.
     - high
     - Exactly one idle cycle must follow each sixth data cycle. A second
       consecutive idle or a missing idle sets the framing error.
     - framing

The review also recomputed the number formats, split conservation, sum widths,
bank skew and port count, crossbar priority, write latency, ping-pong
addressing and overwrite margin, readout schedule and lane order, the SRAM read
path, the port budgets and the static drop estimate, and found them consistent.
