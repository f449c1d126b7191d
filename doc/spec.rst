=========================
Akialoa-CTR specification
=========================
Design
======

Akialoa-CTR is the coarse-tower summing and eta-phi reorder block of the
calorimeter trigger front-end serializer. The chip has one such block. It takes
48 trigger-cell energies every bunch crossing from eight input lanes of the link
aligner, sums them into 32 coarse towers, stores 18-crossing frames in a
ping-pong SRAM buffer and reads each frame out in eta-phi order on six
time-multiplexed output lanes to the serializer.

The block is one flat hardened level, ``akialoa_ctr``, in IHP SG13G2. It runs on
``core_clk`` at 140.28 MHz (3.5 times the 40.08 MHz bunch clock) and has an APB4
completer on its own 50 MHz ``apb_clk``, asynchronous to the core. From release
1.4 every part is screened at 160.32 MHz, so the layouts close at that speed
grade (see Speed grade). There is no
back-pressure. It contains about 50,000 placed cells before the clock tree
(measured, see Planned size) and sixteen
RM_IHPSG13_1P_64x64_c2_bm_bist SRAMs, and is delivered in two outlines with one
netlist: ``base`` for the engineering run and ``narrow`` for production.

The data path has five parts:

- decompression of each 7-bit float to an 18-bit linear energy,
- a 48-entry map in flip-flops, written over APB, that gives every trigger cell
  a primary tower and, for split-capable cells, a second tower and a split,
- a crossbar that brings up to 24 contributions per cycle to eight accumulator
  banks of three add ports each,
- a ping-pong frame buffer of one SRAM pair per bank,
- a readout that reads a frame without bank conflicts, reorders it and
  compresses every tower to an 8-bit float.

Ports and registers are specified in the interface document.

The RTL is frozen. A later RTL change needs a reason from a report, a review or
a failing test, and goes in with that reason.

Input cadence
-------------

Every bunch crossing has three data cycles. The core clock runs 3.5 times
faster than the bunch clock, so two crossings take seven cycles, six data
cycles and one idle cycle. We call these six data cycles and their idle cycle a
pair. A frame of 18 crossings is nine pairs, which is 63 cycles at the nominal
cadence.

Number formats
==============

Input lanes
-----------

Lane l (0 to 7) is ``in_data[16l+15:16l]`` with its valid ``in_valid[l]``. Slot 0
of the lane is ``in_data[16l+6:16l]`` and slot 1 is ``in_data[16l+13:16l+7]``.
Bits [15:14] of every lane are ignored.

Within a crossing, trigger cell i = 16d + 2l + s, where d is the data cycle of
the crossing (0 to 2), l the lane and s the slot.

Decompression
-------------

A 7-bit input float has exponent e = [6:3] and mantissa m = [2:0]. Its value is
m when e = 0 and (8 + m) << (e - 1) otherwise. The largest value is 245,760, so
linear energies are 18 bits wide.

Towers and banks
----------------

Tower t = 8 eta + phi, with eta 0 to 3 and phi 0 to 7. Tower t belongs to bank
b = (eta + phi) mod 8, so every bank holds exactly one tower of each eta. In
bank b the tower of eta e has phi = (b - e) mod 8 and occupies bits
[16e+15:16e] of the bank's 64-bit SRAM word.

Tower sums are exact in 24 bits (48 x 245,760 < 2^24). A sum is saturated to
65,535 when it is written into the SRAM word.

Output format
-------------

Every output tower is an 8-bit float with exponent [7:4] and mantissa [3:0],
made from the 16-bit saturated value v:

- when v < 16, e = 0 and m = v,
- otherwise, with the leading one of v at bit p, e = p - 3 and m = v[p-1:p-4].
  The lower bits are truncated.

Values below 32 are carried exactly.

Map and split
=============

Map entry i (0 to 47) belongs to trigger cell i. Every entry has a 5-bit
PRIMARY tower. An entry is split-capable when its cell is in slot 0 of a lane
l < N, that is i = 16d + 2l with l < N, where N is the parameter
``SPLIT_CAPABLE`` (legal range 4 to 8, set to 4 from the first synthesis and
placement, see Planned size). Only split-capable entries
have a 5-bit SECOND tower and a 2-bit SPLIT code. On every other entry those
fields do not exist and read 0. At most N contributions per cycle are
secondaries, and N sets most of the crossbar's size.

The split code gives the fraction of the energy E that stays with the primary
tower. The secondary share is computed first and the primary gets the rest, so
the energy of a crossing is conserved exactly.

.. list-table::
   :header-rows: 1

   * - SPLIT
     - primary keeps
     - secondary share
     - primary share
   * - 0
     - all
     - none
     - E
   * - 1
     - 3/4
     - E >> 2
     - E - (E >> 2)
   * - 2
     - 1/2
     - E >> 1
     - E - (E >> 1)
   * - 3
     - 1/4
     - E - (E >> 2)
     - E >> 2

Framing and counting
====================

Framing runs in the core domain on the registered lane valids (stage S1).

Data and idle cycles
--------------------

A cycle is a data cycle when at least five of the eight ``in_valid`` bits are 1.
Otherwise it is an idle cycle.

In every cycle while CTRL.ENABLE is 1, locked or not, a lane whose valid
differs from this majority decision sets the sticky MISALIGNED flag. Such a lane
contributes nothing in that cycle. In a data cycle its two trigger cells are
simply absent. We need the majority because a single lane with its valid skewed
by one cycle would otherwise fill the idle cycle and slip the count.

Locking
-------

While ENABLE is 0 nothing is counted, nothing contributes, and the framing
state is cleared (the block is not locked).

When ENABLE is 1 and the block is not locked, idle cycles are waited through.
The first data cycle that follows an idle cycle seen while enabled is data
cycle d = 0 of crossing j = 0 of a new frame, and the block is then locked. A
data cycle with no idle cycle before it since the enable is not counted. Because
the enable crosses from the APB clock and may land on any of the seven cycles of
a pair, counting must start after an idle cycle, which is always followed by
the first data cycle of a pair.

Counting while locked
---------------------

While locked, a position pos counts the data cycles of a pair from 0 to 5, and
pos = 6 means that an idle cycle is expected.

- A data cycle with pos < 6 is counted as data cycle d = pos mod 3, and pos
  advances. After d = 2 the crossing is complete and j advances, modulo 18.
- An idle cycle with pos = 6 is the expected idle. pos returns to 0 and no
  error is raised.
- An idle cycle with pos other than 6 (inside a pair, or a second consecutive
  idle after a pair) sets the sticky FRAMING flag. The idle cycle is otherwise
  ignored and pos is unchanged.
- A data cycle with pos = 6 (the expected idle is missing) sets the sticky
  FRAMING flag. The cycle is counted as d = 0 of the next pair and pos becomes
  1.

Exactly one idle cycle must therefore follow each sixth data cycle. A dropout
of a whole pair is eight idle cycles in a row, and it sets FRAMING on the
second of them. Counting goes on after a framing error. Software resynchronises
by disabling and enabling the block.

Crossings are numbered n = 18f + j from the enable, where f is the frame counted
from the enable.

Running status
--------------

``status_running`` is ENABLE and locked. It rises at the second ``core_clk``
rising edge after the first counted data cycle was at the west pins (the first
edge samples the pins). It falls when the disable takes effect.

Disable and enable
------------------

Data cycles are no longer counted from the cycle in which the disable takes
effect. A crossing whose last data cycle was already counted still completes
and is written, and a frame whose crossing 17 was counted is still handed over.
A crossing whose last data cycle was not counted is never written. The partial
frame is discarded, and the next frame after a new enable is written over it in
the same SRAM.

The frame parity is never changed by an enable or a disable. Only a hand-over
toggles it and only the core reset sets it (to 0). A new frame after an enable
so always goes into the SRAM that the readout is not using.

Contributions and crossbar
==========================

A trigger cell is present when its lane valid agrees with a counted data cycle.
Every present cell gives a primary contribution to its PRIMARY tower, whatever
its energy, zero included. A present cell with s = 0, l < N and a SPLIT code
other than 0 also gives a secondary contribution to its SECOND tower. There are
up to 16 + N contributions per cycle, 20 with N = 4, against the 24 add ports.

The contributions are ordered for the port grant:

- primaries 0 to 15, by 2l + s,
- secondaries 16 to 15 + N, by lane l.

Each bank takes the three lowest-ordered contributions that name one of its
towers. Every further contribution to that bank in the cycle is dropped and
counted in the bank's drop counter. A drop counter is 16 bits, saturates at
65,535 and can rise by up to 21 in one cycle. A drop also sets the sticky
CONFLICT flag. A primary and a secondary of one cell that fall in the same bank
are two contributions.

Accumulation
------------

Each bank adds the port energies that name each of its four towers (the
pre-sum) and accumulates them. A tower sum is loaded on d = 0 and added on
d = 1 and d = 2. A tower that no port names in a cycle gets zero for that
cycle. The sum is written, saturated to 16 bits, into the bank's SRAM word at
address j.

Pipeline and write latency
==========================

The pipeline has six register stages. The edge column counts ``core_clk``
rising edges from the one that samples a crossing's last data cycle at the west
pins (edge 1).

.. list-table::
   :header-rows: 1

   * - stage
     - edge
     - register contents
   * - S1, input
     - 1
     - lane data and valid, data cycle, crossing index
   * - S2, contribution
     - 2
     - 16 + N contributions (valid, tower, energy) after decompression, map
       selection by data cycle and split
   * - S3, port
     - 3
     - 8 banks x 3 add ports (valid, eta, energy), per-bank drop count
   * - S4, pre-sum
     - 4
     - 32 tower pre-sums of the ports that name them
   * - S5, accumulator
     - 5
     - 32 x 24-bit sums, loaded on d = 0 and added on d = 1 and 2
   * - S6, write word
     - 6
     - 8 x 64-bit saturated words and address, in each bank's SRAM channel
   * - SRAM write
     - 7
     - the SRAM writes the word

The write latency is the number of ``core_clk`` rising edges from edge 1 to the
edge at which the SRAM writes the word, both included. The design gives exactly
7 against the specification's bound of 8. The spare cycle is kept in reserve
and may be spent on one stage only if a path needs it.

S4 keeps the adder tree out of the accumulate loop. A tower can take
contributions on consecutive cycles, so S5 is a one-cycle loop of one 24-bit
add and a load select.

The latency is measured at the ports. ``status_write`` toggles at the same edge
as each crossing's SRAM write (edge 7), so the testbench counts from the edge
that samples the crossing's last data cycle to the toggle of ``status_write``.
``status_frame`` toggles at the edge of the write of crossing 17 of every frame,
read or dropped. We call that edge the hand-over edge H.

Frame buffer
============

Bank b owns one SRAM pair, ``ctr_sram_pair``, of two ``ctr_sram_64x64``. A frame
is written into the SRAM of every pair that the frame parity names, one 64-bit
word per crossing at address j (0 to 17). The parity toggles at every
hand-over, accepted or dropped, and the core reset sets it to 0. After the
hand-over the frame is read from its SRAM while the next frame fills the other
one.

Readout
=======

Schedule
--------

The readout reads all eight banks at one address in one cycle, so it has no
bank conflicts. Read cycle r = 0 is the cycle after the hand-over edge. At read
cycle r = 21q + k (q = 0 to 2, k = 0 to 5) it reads crossing 6q + k. The words
are captured at the DOUT pins in the next cycle, reordered and compressed in the
cycle after that, and loaded into the buffer of lane k, which sends them in 16
cycles. The exact edges are given in the interface document.

Lane order
----------

Lane k carries the crossings with j mod 6 = k. A frame holds 18 crossings, so
this is also n mod 6 = k, which is the back end's time multiplexing. In each of
its 16 cycles c = 0 to 15, a lane sends towers 2c and 2c + 1, so the towers come
out in t order. Each lane sends 16 cycles and idles 5, three times a frame, in
step with the 63-cycle frame of the nominal cadence.

Overrun bound
-------------

A hand-over is accepted when it is the first since the core reset, or when it
comes at least 58 ``core_clk`` cycles after the last accepted hand-over. The
bound follows from the lane buffers:

- the last send of lane k in a frame handed over at H starts at H + 46 + k and
  its sixteenth cycle ends at edge H + 62 + k,
- the first send of lane k in the next frame, handed over at H', starts at
  H' + 4 + k,
- the sends do not overlap when H' + 4 + k >= H + 62 + k, that is
  H' - H >= 58.

At the nominal cadence H' - H = 63. A shorter interval only comes from an input
that breaks the cadence. A frame handed over less than 58 cycles after the last
accepted one is dropped whole. It is never read, it is counted in OVERRUNS and
it sets the sticky OVERRUN flag. An accepted frame is always read out
completely.

Overwrite margin
----------------

Frame f is read from SRAM p at r = 0 to 47, and its last read is at r = 47.
Frame f + 1 goes into the other SRAM. The first write into SRAM p after the
hand-over is crossing 0 of frame f + 2, and it needs the 54 data cycles of
frame f + 1 and the three of that crossing. With no idle cycle at all, that
crossing's last data cycle is at the west pins 57 cycles after the last data
cycle of frame f, and its word is written at r = 56 at the earliest. The first
overwrite therefore comes after r = 54, nine cycles after the last read. The
margin holds for a dropped frame f + 1 too, because the parity toggles at
every hand-over. No frame is ever read while it is overwritten.

Clocks and clock gating
=======================

.. list-table::
   :header-rows: 1

   * - clock
     - func
     - shift
     - source
   * - ``core_clk``
     - 140.28 MHz (7.1286 ns), signed off at 160.32 MHz (6.2375 ns)
     - 50 MHz (20 ns)
     - south pin, own tree
   * - ``apb_clk``
     - 50 MHz (20 ns)
     - 50 MHz (20 ns)
     - south pin, own tree

The two clocks are asynchronous. Everything crosses between them through
``ctr_sync`` (two flip-flops) or ``ctr_reset_sync``:

- the APB request and its acknowledge, with the address, write data, strobes,
  direction and read data held stable in flip-flops while they cross (a
  qualified crossing),
- the interrupt register into ``apb_clk`` for ``irq_conflict``,
- the core reset into ``apb_clk``, followed by one flip-flop that samples it
  (section Resets).

Every crossing carries a maximum delay of one ``core_clk`` period and no hold
check.

Clock gates are instances of ``ctr_clock_gate`` (sg13g2_slgcp_1) only, with
their test enable SCE on ``scan_en``. They gate the map entries, the lane
buffers and their send registers, the read registers, the write words, the
counters and, from release 1.1, the data path registers of S2 to S4.

Release 1.1 gates the data path because the clock pins of flip-flops that hold
their value were most of the block's power. In release 1.0 the flip-flops took
57% of the workload's power and the clock trees 28%, and the registers of S1 to
S5 were clocked in every cycle. Each group below has one enable, formed in its
own cycle from registers of the stage before it, so no stage is added, the
write latency stays at seven edges and the accumulate loop keeps its one-cycle
add. The capture duty is the share of ``core_clk`` edges in the workload's
traffic at which a register of the group takes a new value, measured on the
release 1.0 RTL.

.. list-table::
   :header-rows: 1

   * - registers
     - flip-flops
     - capture duty
     - gate and enable
   * - S2 contribution etas and energies
     - 400
     - 72% a contribution
     - one a lane, open while the lane is present; the lane's secondary share
       shares it
   * - S3 port etas and energies
     - 480
     - 61% a port
     - one a bank, open while any S2 request names the bank
   * - S4 drop register
     - 40
     - 0% in the workload
     - one a bank, open on a drop or while the register is not zero
   * - S4 tower pre-sums
     - 640
     - 55% a tower
     - one a tower, open on a port hit or while the pre-sum is not zero
   * - S5 tower sums
     - 768
     - 43% a tower
     - one a tower, open on a load or while the pre-sum is not zero
   * - lane buffers
     - 1,536
     - 57% a lane
     - one a lane, open only at the load (see below)

The pre-sum, sum and drop gates are exact. A closed gate only skips an edge at
which the register would have taken the value that it already holds. The S2
and S3 gates may leave a stale eta and energy behind a request or port valid
that is 0, and nothing reads them there. The S2 request bits, the S3 port
valids and request counts, the lane input registers and the stage control stay
ungated, because they must clear in the idle cycle or have no earlier qualifier
than the input pins.

In release 1.0 each lane buffer shifted its 256 bits by 16 in every sending
cycle. In 1.1 the buffer is written once a crossing and read in place by a
4-bit beat count into a 16-bit output register, which drives ``out_data``. The
lanes send the same values in the same cycles, and the lane buffer is clocked
at 1 of 21 cycles at the nominal cadence instead of 16. The buffer keeps 240
bits, since the first 16 go straight to the output register at the load. It is
read as one 256-bit word with 16 zero bits below it, shifted by 16 bits a beat,
because synthesis warned that an indexed read could pass the end of the 240
bits.

The SRAM clock pins are hung 0.6 ns ahead of the mean flip-flop arrival at the
slow corner. Once the tree is sized and balanced they come out 0.51 to 0.81 ns
ahead in the flow's report of late arrivals with the 5% derate (base outline,
run r41), and 0.67 to 0.95 ns between the mean arrivals of the views (r41). The
lead is derived under Speed grade from the read side, the write side and the DIN
hold, and every one of these leads lies inside its bounds.

The tree builder balances the gated branches against the free ones only
coarsely, and its buffers are larger than their loads need. The clock tree
stage therefore sizes each tree buffer to the smallest size that keeps its pins
within 0.12 ns at the slow corner, estimates wires with the extraction rules,
gives each long tree net a driver sized for its length, and delays every branch
that ends wholly early at its highest tree pin, which is the gate's clock pin
where a whole gated branch is early, so that the registers arrive within
0.16 ns of the latest at placement. The routed stage balances again on its
extraction to within 0.19 ns. The tree is kept from the later repairs.

Resets
======

``core_rst_n`` and ``apb_rst_n`` are active low, asserted asynchronously and
released synchronously in their own clock by ``ctr_reset_sync`` (two flip-flops
with asynchronous clear). Every flip-flop has an asynchronous reset from its own
domain's reset synchroniser, except the handshake's held address, write data,
strobes, direction and read data and the APB side's sample of the core reset,
which no reset clears. In ``scan_mode`` every
reset synchroniser passes its pin straight through.

The core reset clears the pipeline, the counters, the framing and frame state
(parity 0), the map, the registers and the status outputs. It acts as soon as
``core_rst_n`` falls, without a clock edge, so ``status_*`` and ``out_valid`` are
0 within the clear's own delay. The clock gates are held open while their
domain's reset is asserted, so that every gated flip-flop also sees clock edges
during the reset. The APB reset clears
only the APB side, which is its state machine, the request, the acknowledge
synchroniser and ``irq_conflict``.

The APB side also takes the core reset, through a reset synchroniser clocked by
``apb_clk`` with ``core_rst_n`` on its asynchronous clear. The synchroniser's
output falls as soon as ``core_rst_n`` does, at any instant against
``apb_clk``, so exactly one flip-flop samples it, and the state machine, the
request, the response and the held registers read only that flip-flop. They
all act on the core reset at the same edge, the second ``apb_clk`` rising edge
after the assertion. A metastable sample has a whole ``apb_clk`` period to
settle, and at worst delays that edge by one. The release comes through the
synchroniser's two stages and the sampling flip-flop, so the APB side sees the
core leave reset at the third ``apb_clk`` rising edge after ``core_rst_n``
rises (the fourth with a metastable first stage). The sampling flip-flop has no
reset, so an APB reset keeps the APB side's view of the core. The outcome of
each reset at the ports is given in the interface document.

Minimum reset length
--------------------

Each reset must stay asserted for at least four ``apb_clk`` periods (80 ns), with
both clocks running. The length comes from the handshake's round trip:

- A core reset during an access. The APB side needs up to three ``apb_clk``
  edges (60 ns) to end the access and lower the request: one for the sampling
  flip-flop, one more if it goes metastable, and one for the state machine.
  The request must be low at the core's request synchroniser, through its two
  ``core_clk`` edges (14.3 ns), before the core leaves reset, or the core would
  start the access again. Together that is 74.3 ns.
- An APB reset during an access. A request already in the core's first
  synchroniser stage completes in the core and its acknowledge must fall before
  the APB side leaves reset. The core sees the request, performs the access,
  raises the acknowledge, sees the request low and lowers the acknowledge in at
  most six ``core_clk`` edges (42.8 ns).

Four ``apb_clk`` periods cover both, with 5.7 ns to spare for the first, and
they cover the two-flop reset synchronisers of either clock.

Scan
====

The block has full scan in 12 chains. Chains 0 to 10 are in the core domain and
chain 11 in the APB domain. Every chain stays within one domain, the core chains
are balanced, and no chain ends on the first stage of a synchroniser. The
synthesized netlist has 6,247 flip-flops (run r41), of which 74 are in the APB
domain, and the layout adds 60 spare flip-flops to the core chains. All scan
ports are on the south edge.

In ``scan_mode`` the reset synchronisers pass the reset pins through, so the
resets are controlled from the pins. In the ``shift`` mode only ``scan_mode`` is
held (at 1) by case analysis. ``scan_en`` is timed there with the shift budget,
because it reaches every SE pin and every clock gate's test enable and must
settle within one 20 ns cycle at the change from shift to capture. The flow
leaves it free, so that its buffer tree is built and the shift paths get hold
repair. In the ``func`` mode ``scan_en`` and ``scan_mode`` are held at 0.

The RTL declares ``scan_in`` and ``scan_out`` and drives ``scan_out`` to 0. The
flow swaps the flip-flops for scan flip-flops after the floorplan, stitches the
chains by location after the first global placement and writes the stitched
netlist, which both outlines use.

Timing budgets
==============

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - clock
     - budget
   * - ``in_*``
     - func
     - ``core_clk``
     - input 2.85 ns
   * - ``out_*``, ``status_*``
     - func
     - ``core_clk``
     - output 3.2 ns
   * - ``apb_*``, ``irq_conflict``
     - func
     - ``apb_clk``
     - input and output 10 ns
   * - every port but ``scan_mode``, ``scan_en`` included
     - shift
     - its own 20 ns clock
     - input and output 10 ns
   * - every port
     - all
     -
     - driven by sg13g2_buf_4, 20 fF load

Budgets count from the mean clock arrival at the registers (the sign-off's
``at_mean_arrival``). The setup uncertainty is 210 ps and the hold uncertainty
50 ps, in every mode. Timing is checked with 5% OCV at the slow (1.08 V,
125 C), typical and fast corners, with hold also at the fast corner.

The lane inputs are registered next to their pins before any logic (S1), and the
APB inputs reach the APB state machine's registers through its decode. Every
output except ``scan_out`` comes straight from a flip-flop. In ``func`` mode
``scan_out`` has a false path because the chains only shift in ``shift``, and
``scan_in`` has no path.

Speed grade
-----------

The chip's production test runs every part at 160.32 MHz, four times the bunch
clock, so that each part shipped keeps about 14% of frequency margin at its
140.28 MHz operating clock. From release 1.4 both outlines close at the slow
corner with ``core_clk`` at 6.2375 ns in ``func``. Every other clock, budget and
derate stays as above, and the crossings' maximum delay follows the
``core_clk`` period. The function is release 1.3's, so every port event keeps
its cycle and every path from pin to pin keeps its number of registers.

The screen is functional, through the ports. The tester drives the block's own
cadence at 160.32 MHz, six data cycles and one idle cycle per pair of
crossings. A cadence locked to the bunch clock at four times its rate has three
data cycles and one idle cycle per crossing, so its first idle comes at
position 3 and sets FRAMING in every pair under the unchanged function
(see Counting while locked). Scan shift stays at 50 MHz, and scan capture at
speed is not part of the grade.

The SRAM read sets the grade. A_CLK to A_DOUT is 5.15 to 5.46 ns at the slow
corner, about 5.5 ns with the late derate, against 6.0275 ns of period less
the setup uncertainty. Each read register and its pair select are therefore
placed by the floorplan in the middle rows of the pair's channel, at the DOUT
pins of their bit, so that the DOUT wire is tens of microns long. The select
(sg13g2_a22oi_1 and sg13g2_inv_1, or three NAND gates) takes about 0.18 ns
and the register's setup 0.32 ns. The read word then crosses from the channel
to the readout in the next stage, whose paths are timed with it.

The lead L of the SRAM clock over the register clocks is bounded by three
paths, measured on the base outline's routed layout (run r34):

.. list-table::
   :header-rows: 1

   * - path
     - corner
     - slack at the built lead
     - bound on L
   * - A_DOUT to the read register
     - slow
     - +0.728 ns at L = 0.64 ns
     - L >= -0.09 ns
   * - A_ADDR, A_MEN, A_WEN setup
     - slow
     - +1.109, +1.297, +1.468 ns at L = 0.69 to 0.80 ns
     - L <= 1.8 ns
   * - A_DIN hold
     - fast
     - +0.132 ns at L = 0.27 ns
     - L >= 0.14 ns at the fast corner

L is taken with the OCV on both clock paths, and each slack moves one for one
with it. The fast corner's lead is about 0.4 times the slow one's, so DIN hold
asks for about 0.35 ns at the slow corner. With the read registers at the
pins, the read side no longer asks for any lead, and 0.6 ns keeps more than
0.2 ns above the hold bound and 1 ns below the write bound. The narrow outline
gives +0.702, +0.951 (A_ADDR) and +0.163 ns on the same paths.

Floorplan
=========

Sizes
-----

The base outline was fixed at RTL freeze from the routed area of the first
full pass (run r03), with ``SPLIT_CAPABLE`` = 4:

- Each SRAM is 784.48 x 64.36 um, so the sixteen take 0.808 mm2.
- The standard cells took 0.847 mm2 after the clock tree, repair and routing,
  so cells and SRAMs take 1.655 mm2.
- The keep-out is 540 x 385 um (0.208 mm2, 4.8% of the base outline).
- At 41% utilization (defined below) this needs 4.04 mm2 of core outside the
  keep-out. At about 1.4:1 the base outline is 2,460 x 1,758 um.
- The narrow outline keeps the width and gives up a 210 um strip on the north
  edge, so it is 2,460 x 1,548 um, about 47%.

Utilization is the area of the standard cells (without fill and decap) plus the
macros, divided by the core area minus the keep-out. It is measured on the
routed database by our own script. We state this definition for the chip team
and report the figure over the whole core beside it, which is about 2 points
lower.

SRAM block
----------

The SRAMs form a block of two columns of four pair-rows against the north edge.
In a pair the lower SRAM is mirrored (MX, pins up) and faces the upper one (R0,
pins down) across a 60 um channel, so each bank's DIN, address and DOUT are in
one channel. A pair-row is 2 x 64.36 + 60 = 188.72 um tall and four of them are
754.88 um. With the halos between pair-rows the block is 800 um tall. Two
columns of 784.48 um with a 210 um gap between them make it 1,779.04 um wide.
Banks 0 to 3 are in the west column and banks 4 to 7 in the east column, from
south to north.

Each bank's 64 read registers and their pair selects stand in the three rows at
the middle of its channel, bit by bit at the x of the bit's DOUT pins, so each
takes 33.7 um of one row. The floorplan places them, fixed until global
placement has placed the rest, and the scan flop swap keeps their places.

The channels run west to east. Write words enter at each column's outer end.
The west column's read words leave south through the gap and the east column's
through the east strip, so no vertical path carries more than about 600 wires.
The strips west and east of the block are 320.64 um and 340.16 um wide.

The gap and the channels are sized for their wires. After the global router's
layer adjustments, Metal2 and Metal4 give about 2.9 vertical tracks per micron,
so the 600 wires of the gap need about 205 um. At the mouths of the lowest
channels, 50 um channels left 23 tracks per gcell edge where up to 28 were
needed (run r07), and 60 um give the 20% more. Global placement is kept out of
the gap by a soft blockage, so that its tracks serve the words that pass
through it.

A channel holds only its bank's SRAM interface. Global placement does not see
that the SRAMs close Metal1 to Metal4, and left logic of other banks and of the
readout in the channels, the lowest ones above all, where each of its wires
passed a channel mouth twice (run r19). After the first global placement the
cells in a channel that are joined to its SRAM pins are fenced into it, the
rest are placed again from where they stand, and the fences are removed so
that later buffers may use the channels. The words of the mouths turn south
along the block's edge, so rows end 11 um below the block (3 um beside it),
also 20 um past its west and east edges, the gap has no rows beside the lowest
SRAMs, and the 60 um of logic below the gap hold at most 20% of cells.

Logic band
----------

The logic band is the rest of the core south of the SRAM block, 935 um tall in
the base outline and 725 um in the narrow one. The front end (S1 and S2) is
placed at the west above the keep-out, the crossbar and the accumulators in the
middle, and the readout and lane buffers at the east. The standard cells fill
about 29% of the free core once each is padded by one site on either side, and
global placement aims at that fill plus ten points (0.39 in the base outline,
0.46 in the narrow one), so the logic spreads over the whole band.

Keep-out
--------

The keep-out is the south-west corner, about 540 x 385 um, which is 5% of the
base outline. It is reserved for the chip's process and temperature monitor. No
cell is placed there, and Metal1 to Metal4 carry no wire or via there. The rows
are cut in the keep-out before the power grid is built, so no followpin or via
stack enters it, and it is a routing blockage on Metal1 to Metal4. Metal5 and
TopMetal1 may pass over it without vias. Our floorplan check reads cells, wires
and vias in the keep-out. The keep-out does not move in the narrow outline. The
rows end 10 um from its north and east edges, where the lane inputs' wires turn
round its corner.

Spare cells
-----------

Each outline carries 30 islands of spare cells for metal-only changes, about 1%
of the placed cells, on a lattice over the rows such that every row segment
lies within 150 um of an island's centre. An island holds two scan flip-flops
behind a spare clock gate, two-input NAND and NOR, two inverters, an AND-OR-
invert, an OR-AND-invert, an XOR, a two-input mux, a buffer, three antenna
diodes and its tie cells. No island lies in a channel, near a channel mouth,
at the foot of the gap or in the keep-out. The integration notes list the cells
and how a change reaches them.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - ports and placement
   * - west
     - Metal3
     - ``in_valid``, ``in_data``, lanes 0 to 7 from south to north, above the
       keep-out and below the narrow outline's north edge
   * - east
     - Metal3
     - ``out_valid``, ``out_data``, below the narrow outline's north edge
   * - south
     - Metal4
     - APB, ``core_clk``, ``core_rst_n``, scan, all east of the keep-out, with
       ``core_clk`` near the middle of the logic band
   * - north
     - Metal4
     - ``status_*`` and ``irq_conflict``, in the gap between the SRAM columns

Signals route on Metal1 to Metal5. Metal5 is the only signal layer that crosses
the SRAMs.

Power grid
==========

TopMetal1 straps run north to south and are the block's supply pins. The chip
joins them from TopMetal2, which the block never uses. Metal5 straps run west to
east over every SRAM row, to reach the SRAMs' Metal4 VDD!, VSS! and VDDARRAY!
pins, and at a wider pitch over the logic band. Metal1 followpin rails reach
TopMetal1 through via stacks. The Metal5 straps are kept sparse because Metal5
is the only signal layer over the SRAMs.

The static drop limit is 3% per rail, 36 mV at 1.2 V. In a hierarchy the drops
of the levels add, so this limit is divided between the chip and the block. We
size the block's grid for at most half of it, 18 mV from the TopMetal1 pins
with the workload's activity, and leave the other half to the chip's grid. The
drop below the straps is small at this power, so the strap pitch is set by the
signal tracks that each via stack costs: 4 um TopMetal1 straps every 150 um. The
base outline measured 0.195% (2.34 mV) at the workload's 39.97 mW (run r04).
The straps within 40 um of an SRAM column's side, where the channels' words run
north-south, have no stacks to the rails; each rail reaches TopMetal1 through
the other straps of its net.

Narrow outline
==============

The narrow outline is built by the same scripts with a die 210 um shorter,
which brings utilization to 47.43% (run r05). The rules are:

- the west, east and south pins keep their exact coordinates and layers,
- the keep-out stays at its corner,
- the north pins keep their order and move south with the edge, and the SRAM
  block moves with them,
- the netlist is the base's stitched netlist, and the two final netlists are
  proved equivalent.

The west and east pins lie below the narrow outline's north edge in both
outlines, so they need not move.

The narrow outline's logic band is 210 um shorter for the same traffic, and two
settings of its own keep its global route within the adjusted capacity (run
r40):

- The outer strips have no rows beside the lowest SRAMs within 40 um of the
  block, up to 70 um above its south edge, where the words along the columns'
  outer sides turn at the block's foot.
- In the logic band only every second TopMetal1 strap of each net keeps its
  rails' via stacks, which take two to four tracks of Metal3 and Metal5 in
  every gcell of a strap column. Each rail of the band is then fed every 300 um.
  The stacks are removed at the global route, so placement and the clock tree
  see the full grid.

Planned size
============

.. list-table::
   :header-rows: 1

   * - module
     - function
     - cells (N = 8, estimate)
   * - ``ctr_lane_in``
     - S1 registers, data-cycle and crossing counters, misalignment
     - 300
   * - ``ctr_decompress``
     - 7-bit float to 18-bit linear, 16 copies
     - 700
   * - ``ctr_tower_map``
     - 48-entry map in flip-flops, APB access, selection by data cycle
     - 1,800
   * - ``ctr_split``
     - primary and secondary shares, S2 registers
     - 1,800
   * - ``ctr_crossbar``
     - per bank request decode, first three of 24, 24:1 muxes, drop count
     - 12,000
   * - ``ctr_accum_bank`` (8)
     - S4 pre-sum, S5 loop, saturation, S6 word
     - 11,000
   * - ``ctr_sram_pair`` (8)
     - two ``ctr_sram_64x64``, ping-pong addressing, read registers, pair select
     - 1,800
   * - ``ctr_readout``
     - frame scheduler, reorder, 32 ``ctr_compress``, crossing register
     - 2,800
   * - ``ctr_lane_out`` (6)
     - 256-bit lane buffer read in place, 16-cycle send
     - 3,200
   * - ``ctr_apb_regs``
     - APB4 completer, handshake to the core, registers, interrupt
     - 1,200

The wrappers ``ctr_sram_64x64`` (A_BM all ones, A_BIST_* low, A_DLY high),
``ctr_clock_gate``, ``ctr_sync`` and ``ctr_reset_sync`` hold the only
instances of those cells.

The units add up to about 36,600 cells with N = 8 and 33,500 with N = 4 before
layout (estimate). Layout adds more, because the kit's fanout limit of 8 binds
the clock, ``scan_en`` and reset trees and the crossbar's broadcast, and the SRAM
inputs need hold cells. Tie-offs share tie cells up to the fanout limit.

The requirement planned about 32,000 placed cells. The first synthesis and the
first placement counted the cells (run records r01 and r02):

.. list-table::
   :header-rows: 1

   * - figure
     - N = 8
     - N = 4
   * - synthesized cells
     - 49,342
     - 45,446
   * - flip-flops
     - 6,433
     - 6,237
   * - placed cells before the clock tree
     - 55,119
     - 49,522

``SPLIT_CAPABLE`` is set to 4, which comes nearest the planned figure. Throughput
is unchanged, because a conflict-free map still gives every bank at most three
of the 20 contributions of a cycle. The design is still well above 32,000 cells,
so the planned size is corrected to the measured figure of about 50,000 placed
cells before the clock tree. Nothing was added or removed to reach a count. Most
of the difference from the unit estimates lies in the six 256-bit lane buffers
with their load and shift selects, the 24-to-1 energy selects of the crossbar
and about 5,000 buffers for the fanout limit of 8. At the final stage, after the
clock tree, the repairs and the spare cells, the base outline of release 1.5 has
58,464 placed cells (run r41).

Note that the locked sign-off limits state a planned size of 64,000 cells, twice
the requirement's figure. The sign-off's size check is therefore looser than the
requirement, and the project's own figure above is the one we hold to.

Figures measured by the testbench
=================================

- ``FIGURE trigger_cells_per_crossing N`` is taken over the counted phase of the
  workload run, which uses a conflict-free map and energies that keep every
  tower sum below 32. It is 48 times the crossings whose 32 output towers all
  equal the model's, divided by the crossings sent (integer division), so it is
  48 only if no crossing lost anything.
- ``FIGURE write_latency_cycles N`` is the largest write latency measured at
  ``status_write``.
- ``FIGURE conflicts N`` is the total of drops counted by the block in the
  conflict run, read from the drop counters, and must equal the model's.

Release 1.3 function
====================

The chip's DAQ firmware must see a dropped frame without polling STATUS, and
software must tell the changed parts from those of release 1.2. Release 1.3
therefore adds an overrun interrupt and a revision field, as a metal-only change
of both outlines on the spare cells of 1.2:

- CTRL[2] OVERRUN_IRQ_ENABLE is read and write, reset to 0 by the core reset,
  and written with byte lane 0 like CTRL[1:0].
- ``irq_conflict`` keeps its name, since the pins are frozen. It is high while
  CONFLICT and IRQ_ENABLE are both 1, or OVERRUN and OVERRUN_IRQ_ENABLE are
  both 1. The path is that of 1.2, one ``core_clk`` register and then the
  two-flop synchroniser into ``apb_clk``.
- PARAM[7:4] METAL_REVISION reads 1, where 1.2 reads 0.

Every other register, port and behaviour is exactly that of 1.2. The interface
document gives the fields, the interrupt's terms and the outcome where an
overrun, a clear and an enable write meet.

The 1.2 RTL, model and testbench stay as they are. The 1.3 changes to each are
patches in ``eco/`` that make applies to a copy under ``build/eco/src``. The
patched testbench keeps the eleven runs of 1.2 and adds a twelfth, ``metal``,
which covers:

- CTRL[2] written with each of the 16 strobe patterns and read back, and its
  reset value under the core reset alone and the APB reset alone,
- the interrupt from each term alone and from both, with each enable off, and
  its fall after the W1C of each flag within the synchroniser's delay,
- a W1C of OVERRUN and CONFLICT and a CTRL write that flips
  OVERRUN_IRQ_ENABLE, in both orders, swept over 42 leads before a dropped
  hand-over so that the overrun falls in the core cycle of each,
- reads of FRAMES swept across a hand-over, with every read of the run held to
  the capture deadline of two ``apb_clk`` periods before ``apb_pready``,
- PARAM with its revision.
