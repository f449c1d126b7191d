=========================
Akialoa-CTR design review
=========================

The plan was reviewed against the requirements before design work. Every
finding came with a concrete failing case, and the plan was fixed for each. A
second reading of the plan added R12. The table keeps one row per finding.
The plan of release 1.1 (power recovery) was reviewed the same way before its
RTL changed (P1 to P5), and the gated RTL was read again against the
requirements and the plan before layout (R21 to R25). R26 and R27 came from the
first layouts of the gated RTL.

Bench runs are named by their run in the testbench (``+test=NAME``), and flow
runs by the step or run record that shows the case. The last column gives the
result as of the sign-off run r04 for R1 to R12, of runs r07 to r11 for
R13 to R20, and of runs r13 to r18 for P1 to P5 and R21 to R27. Release 1.1 was
read again as production base layers (L1 to L4), and the plan of release 1.2 was
reviewed against it (Q1 to Q4); their results are those of runs r19 to r22.
The plan of release 1.3, a metal-only change on the spares of 1.2, was reviewed
the same way (E1 to E4); their results are those of runs r30 and r31. The plan
of release 1.4, both outlines laid out again to close at 6.2375 ns, was reviewed
against the released 1.3, the locked bench and model and the SRAM's Liberty
(G1 to G5); their results are those of runs r33 to r37. The rows of E1 to E4
name the targets of commit 9ee5e7c; from release 1.4 on the metal change is
made with ``RELEASE=metal`` and proved with ``make equiv-outlines-metal``.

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
   * - P1
     - Sign-off's power took the whole workload run, in which every lane is
       valid at only 33% of the cycles, so a gate that saves nothing in
       traffic would still lower the figure.
     - high
     - Each outline's configuration sets a power window over the workload's
       traffic, and the goals come from release 1.0 measured over the same
       window.
     - runs r13, r16
     - release 1.0 55.045 and 56.100 mW in the window; release 1.1 40.627 and 40.293 mW, 26.2% and 28.2% lower
   * - P2
     - A listed power goal leaves the verdict open and fails the release,
       and a listed bench miss would ship a changed function.
     - high
     - Bench runs, gate simulation and equivalence are never listed. Only the
       power goal and the mutant bars may be, after three attempts, and the
       release is then stated as not signed off.
     - release runs
     - no item listed for the bench, gate simulation or equivalence; the power goals are met and the release runs pass (r18)
   * - P3
     - An enable stuck at 1 changes only power, which no port shows, and the
       proof that sets such a mutant aside may not finish.
     - medium
     - Enables come from registers of the stage before, one per group, and
       the function checks ran on the gated RTL before any layout.
     - run r14
     - 29 of 30 and 18 to 19 of 20 mutants caught in each run; no mutant of
       a gate survived
   * - P4
     - Gates at subtree roots and a new tree move the insertion delay, so the
       outputs switch earlier and the chip loses hold margin against tables it
       closed with.
     - medium
     - The clock and port tables of 1.1 are compared with 1.0 at each corner,
       and a move over 0.1 ns is stated in the release notes.
     - run r16, release notes
     - moves over 0.1 ns stated in the integration and release notes; the largest is the lane outputs' held-until time, 0.339 ns earlier in the base at the slow corner
   * - P5
     - Smaller clock leaves slow the edges and raise the flip-flops' internal
       power, the largest item.
     - medium
     - The tree's power was split into internal and switching first, and the
       change aims at fewer leaves and less wire, judged by sign-off's clock
       checks.
     - runs r13, r15, r16
     - tree power in the base window 12.732 to 9.123 mW, leaves 2,127 to 1,303, clock slew 64 to 66 ps; clock checks pass
   * - R21
     - With the gates' subtrees in, no net on an SRAM leaf's own branch had
       room under the fanout limit, so two banks' SRAMs were clocked after
       the flip-flops and bank 0's read became the worst path.
     - medium
     - The SRAM leaves may hang on any ungated tree net within 550 um of the
       SRAM clock pin.
     - run r15, integration tables
     - SRAMs 0.307 to 0.666 ns ahead (base) and 0.553 to 0.766 ns (narrow) at the slow corner; bank 3 of the base stays below 1.0's 0.549 ns
   * - R22
     - The S3 gates took their enable from the grant logic and the secondary
       shares' gates from the map selection, which failed setup by 0.556 ns
       before repair.
     - medium
     - The S3 gates open on the bank's registered requests, and a secondary
       share shares its lane's gate.
     - sign-off ``slack``
     - slack passes, +0.401 ns (base) and +0.521 ns (narrow)
   * - R23
     - The S2 and S3 gates leave stale values behind a cleared valid, so a
       mutant that holds such a gate open changes no port.
     - medium
     - None in the RTL: nothing reads a stale value. Such a mutant, if
       drawn, stays a listed survivor with this reason.
     - sign-off ``mutants``
     - none drawn in runs r14 and r16
   * - R24
     - The lane buffer read in place had no function run, and its reset no
       longer reaches a port.
     - medium
     - The function checks ran on each version of the RTL before layout. A
       mutant that drops the buffer's reset, if drawn, stays a listed
       survivor.
     - run r14
     - bench, coverage and mutants pass; none drawn
   * - R25
     - The specification still described the gates and the shifting lane
       buffer of 1.0.
     - low
     - The specification lists each gated group with its duty and enable,
       and the lane buffer read in place.
     - specification
     - updated with the RTL
   * - R26
     - With the repair margins of 1.0, the gated branches' early clocks left
       -0.033 ns of setup under 10% more capacitance in the base outline,
       and a weak cell on a long S3 wire lost 0.87 ns to it in the narrow one.
     - high
     - Setup is repaired behind the tree to 0.25 ns, and on the routed
       database against 1.232 times the extracted capacitance.
     - runs r15, r16, integration tables
     - +0.235 ns (base) and +0.236 ns (narrow) left under 10% more capacitance
   * - R27
     - Leaves of 2.9 clock pins on average made a tree of 2,678 cells for
       6,188 sinks, and the upper levels drove long wires to them.
     - medium
     - Leaf clusters span 120 um in place of 60.
     - runs r15, r16
     - 1,725 tree cells with 1,303 leaves in the base, 9.123 mW in the window
   * - L1
     - Global routing of release 1.1 ended 1,096 tracks (base) and 202 tracks
       (narrow) over the adjusted capacity, at the west mouths of the lowest
       SRAM channels, so the router's detours and the routed parasitics of a
       later change are hard to foresee.
     - high
     - Each channel keeps only the cells joined to its SRAM pins and the tie
       cells of its SRAMs, the foot of the column gap and a band below the
       SRAM block have no rows, the router routes every net alike, and the
       straps beside the SRAM columns have no rail stacks.
       ``checks/overflow_check`` fails on any overflow of the last global
       route.
     - runs r19, r23, ``make signoff``
     - no overflow in either outline (from 1,096 and 202 tracks); overflow check passes in ``make signoff`` (r24, r27)
   * - L2
     - The gated branches reached their registers up to 0.26 ns before the
       free registers that launch into them: skew 0.385 ns against 0.260 in
       1.0, bank 3's SRAM clocked only 0.307 ns ahead, the lane outputs held
       0.339 ns less.
     - high
     - The tree stage sizes each tree buffer to its load, reads the
       extraction rules, sizes the drivers of long tree nets and delays early
       branches at their highest pin, the gate's clock pin where a whole
       gated branch is early; the routed stage balances again on its
       extraction. The tree's cells are kept from later repairs. SRAM taps
       may lie 750 um from the clock pin.
     - runs r20, r23, r24
     - skew 0.212 ns (base) and 0.222 ns (narrow); SRAMs 0.586 to 0.791 ns ahead at the slow corner; lane outputs held 0.17 to 0.49 ns longer than in 1.0; tree power 8.981 and 8.912 mW against 9.123 and 8.572 in 1.1 (r24, r27)
   * - L3
     - Synthesis warned that the lane buffer's read could index past its 240
       bits.
     - low
     - The read shifts the buffer with 16 zero bits below it, within its
       width. The 1.2 RTL is proved equal to 1.1's (``make equiv-release``).
     - ``make equiv-release``, bench
     - warning gone; both proofs EQUIVALENT, 5,114 points; 15 of 15 bench items
   * - L4
     - A mutant (a stuck SRAM read select of bank 4) counted as a survivor on a
       proof that timed out while the machine ran two layouts.
     - medium
     - Decided on the 1.2 RTL within the whole sign-off runs. Its proof is
       bounded in CPU seconds, which ``patience`` does not lengthen, so
       ``patience`` is not set.
     - ``make signoff``, release runs
     - mutant 105 set aside by the RAM rule in the whole runs of both outlines; 29 of 30 and 19 of 20 (r21, r24, r27)
   * - Q1
     - Spare flip-flops with tied clocks would be unclocked for the flow's
       checks, off the scan chains, and a dont_touch flop stops the tree
       builder.
     - high
     - Each island's flops are clocked from ``core_clk`` through a spare clock
       gate with its test enable on ``scan_en``, their reset is held inactive
       and they are stitched into the chains. The gate's functional enable is
       tied high: tied low, sign-off's constrained check failed with 46
       endpoints unconstrained behind the spare flops in both modes (r23).
       They are kept from repairs except while the tree is built.
     - scan shift, floorplan check, ``checks/spare_check``, sign-off clocks and constrained
     - 60 spare flops on the chains, scan shift and scan coverage pass, sign-off clocks and constrained pass (r24, r27); enable tied high, listed
   * - Q2
     - A zero-overflow check and a listed fallback contradict, and the stage
       wrote its last route's report only when it repaired.
     - medium
     - The stage writes the last route's report in every case and the check
       reads it. Zero overflow is an exit criterion of release 1.2.
     - ``checks/overflow_check``, ``make overflow-check-fault``
     - the check fails on r16 (1,096 and 202 tracks) and on the damaged copy; r21: base passes, narrow fails; r24 and r27: both pass
   * - Q3
     - A metal-only change cannot add antenna diodes.
     - medium
     - Each island holds three unconnected antenna diodes, and the integration
       notes say how a metal-only change repairs antennas.
     - ``checks/spare_check``
     - 3 diodes in each of 30 islands, counted by the check (r21, r24, r27)
   * - Q4
     - The third mutant's verdict may flip between a quiet run and the runs
       that sign the release off.
     - medium
     - Decided within ``make signoff`` and the release runs; the proof's CPU
       bound was measured quiet and under load.
     - ``make signoff``, release runs
     - mutant 105 set aside in both outlines' runs of r21 and r24, in both release runs of r22, in the base release run of r25, in both outlines' runs of r27 and in both release runs of r28
   * - E1
     - The ECO's start is not tied to the released masks: a tool upgrade
       rebuilds 1.2, and a start with moved cells passes base_layers while
       the views cannot see it.
     - high
     - A fingerprint of each outline's 1.2 final DEF (cells, masters, places,
       orientations, each net's pins, wires, special wires, vias) is committed
       with its generator, held by the 1.2 configurations' rebuilt check, and
       the start stage stops where the rebuilt DEF differs.
     - ``flow/fingerprint.py``, the ``start`` stage of ``flow/metal.mk``
     - the stage stopped on a start with one cell moved by one site (r30);
       the rebuilt 1.2 layouts matched in r31
   * - E2
     - The mask and timing budgets were checked nowhere: new wires with
       Metal5 allowed and the router's moves change Via4, Metal5 or the clock
       wires and still pass.
     - high
     - ``[frozen]`` keeps base_layers, pins, outline and clock_tree and holds
       Via4, Metal5, TopVia1 and TopMetal1; goals bound setup and hold slack
       (1.2's less 0.02 ns) and power (1.2's plus 0.5%). The changed nets are
       routed on Metal2 to Metal4 with every other net's wires held, no net
       with Via4 or Metal5 is tapped, and the route stage fails where any
       other wire differs from 1.2's.
     - the 1.3 sign-off runs, ``flow/metal_compare.py``
     - the first route changed Via4 and Metal5 on 3 tapped nets and sign-off's
       frozen check failed (r30); the committed flow moves no other wire and
       passes frozen and the goals in both outlines (r31)
   * - E3
     - The proof between the outlines pairs unused spares: each outline takes
       its own nearest island, and the base's used flop pairs with the
       narrow outline's tied one.
     - medium
     - The outline equivalence of 1.3 pairs the used spare flops by role from
       the two tables of used spares, renaming the narrow island of each to
       the base island of the same role.
     - ``make equiv-outlines-1.3`` and ``equiv-outlines-1.3-fault``
     - without the pairing the proof fails on ``spare_0_flop0`` and
       ``irq_core``; with it, it passes, and fails on a damaged copy (r31)
   * - E4
     - The spare check fails on any used spare, and leaving it out leaves the
       other islands unchecked.
     - medium
     - ``checks/spare_check --used`` holds each used cell to its row of the
       table of used spares and every other spare to 1.2's rules.
     - ``make spare-check`` with ``RELEASE=1.3``, ``spare-check-used-fault``
     - passes on both 1.3 layouts; fails without the table and on a table
       with one connection moved (r31)

   * - G1
     - The locked model writes each crossing at edge 7 and times every
       ``out_valid``, so a register added in S1 to S6 or in the readout fails
       every run that writes a crossing, while 1.3's layouts timed at 6.2375 ns
       miss by 0.344 ns (base) and 0.107 ns (narrow).
     - high
     - No register is added. The paths close by placement, repair and the
       SRAM clock lead: every read register and its pair select are placed
       at their DOUT pins in the channel by the floorplan. The RTL is 1.3's.
     - the locked bench on the RTL and both final netlists;
       ``make equiv-release RELEASE_REF=9ee5e7c``
     - setup +0.658 and +0.574 ns at 6.2375 ns (r34); bench and gatesim pass,
       write latency 7 (r35); the RTL proved equal to 1.3's patched RTL
   * - G2
     - 319 of 360 pin entries of the abstract carry antenna figures from the
       routing, so a new layout fails sign-off's rebuilt check against 1.3's
       LEF by construction, and ``make views-commit`` would overwrite the
       reference.
     - high
     - ``checks/lef_compare`` holds the built LEF to 1.3's in size, pins,
       directions, uses, layers and rectangles, obstructions and supply
       pins, and skips only ANTENNA statements. 1.3's LEF stays in
       ``views/<outline>-1.3``, which nothing writes, and 1.4's is the view
       in ``views/<outline>``.
     - ``make lef-compare`` and ``lef-compare-fault`` in ``make signoff``
     - both 1.4 abstracts equal 1.3's but for their antenna figures; a copy
       with ``out_data[5]`` moved 3 um fails on its pin geometry (r35)
   * - G3
     - The power window of 6,475 to 16,598 ns was found at 7.1286 ns, and at
       6.2375 ns about 1,250 ns of it falls in the drain and idle, so power
       under-reads.
     - medium
     - The window is found again with ``flow/capture_duty.py`` on the
       workload at 6.2375 ns (5,954.2 to 14,936.9 ns, 1,441 edges) and stated
       in both configurations. The 140.28 MHz figure comes from the power
       check alone with the constraints, workload and window at 7.1286 ns
       (``signoff/akialoa_ctr_operating.toml``).
     - ``make capture-duty``, the configurations' power check,
       ``make power-operating``
     - the power figures of r35 at both clocks
   * - G4
     - The locked ceiling of 64,000 synthesised cells does not bound the
       growth of the layout, which the faster clock's sizing and buffering
       may bring past the utilization that the outlines allow.
     - medium
     - A standard-cell area budget at the final stage, 927,600 um2 (base)
       and 918,700 um2 (narrow), is the floorplan check's item
       ``cell_area``, and every run reports the area.
     - ``checks/floorplan_check`` in ``make signoff``,
       ``make floorplan-area-fault``, the run table
     - 867,828 and 878,355 um2 (r36); a budget of 1,000 um2 fails the check
       (r35)
   * - G5
     - At four times the bunch clock a bunch-locked source gives three data
       cycles and one idle per crossing, so FRAMING is set in every pair,
       which the bench at 6.2375 ns never shows.
     - medium
     - The specification (Speed grade) and the integration notes state that
       the screen drives the block's own cadence of six data cycles and one
       idle per pair at 160.32 MHz, that the bunch-locked cadence sets
       FRAMING under the unchanged function, and that scan capture at speed
       is not part of the grade.
     - the specification and integration notes; the bench's runs at
       ``+period_ns=6.2375``
     - the workload and the runs across clocks pass at 6.2375 ns (r35)
The review also recomputed the number formats, split conservation, sum widths,
bank skew and port count, crossbar priority, write latency, ping-pong
addressing and overwrite margin, readout schedule and lane order, the SRAM read
path, the port budgets and the static drop estimate, and found them consistent.
