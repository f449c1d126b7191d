=====================
Akialoa-CTR interface
=====================

Ports
=====

The top module is ``akialoa_ctr`` with one parameter, ``SPLIT_CAPABLE`` (integer,
4 to 8, default 4). Every port is active high unless its name ends in ``_n``.
The lane inputs are registered next to their pins before any logic (S1), and
the APB inputs reach the APB state machine's registers through its decode.
Every output except ``scan_out`` comes straight from a flip-flop. Core-domain
inputs are sampled and outputs change at rising edges of ``core_clk``,
APB-domain ones at rising edges of ``apb_clk``.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 10 7 53

   * - name
     - dir
     - width
     - clock domain
     - edge
     - description
   * - ``core_clk``
     - in
     - 1
     -
     - south
     - core clock, 140.28 MHz in ``func``, 50 MHz in ``shift``
   * - ``core_rst_n``
     - in
     - 1
     - core
     - south
     - core reset, asynchronous assertion, release synchronised to ``core_clk``
   * - ``apb_clk``
     - in
     - 1
     -
     - south
     - APB clock, 50 MHz, asynchronous to ``core_clk``
   * - ``apb_rst_n``
     - in
     - 1
     - apb
     - south
     - APB reset, asynchronous assertion, release synchronised to ``apb_clk``
   * - ``in_valid``
     - in
     - 8
     - core
     - west
     - valid of lane l in bit l
   * - ``in_data``
     - in
     - 128
     - core
     - west
     - lane l in ``in_data[16l+15:16l]``, slot 0 in bits [6:0] and slot 1 in
       bits [13:7] of the lane, bits [15:14] ignored
   * - ``out_valid``
     - out
     - 6
     - core
     - east
     - valid of output lane k in bit k
   * - ``out_data``
     - out
     - 96
     - core
     - east
     - lane k in ``out_data[16k+15:16k]``, two 8-bit float towers per cycle
   * - ``apb_psel``
     - in
     - 1
     - apb
     - south
     - APB4 select
   * - ``apb_penable``
     - in
     - 1
     - apb
     - south
     - APB4 enable
   * - ``apb_pwrite``
     - in
     - 1
     - apb
     - south
     - APB4 direction, 1 for a write
   * - ``apb_paddr``
     - in
     - 12
     - apb
     - south
     - byte address, bits [1:0] ignored
   * - ``apb_pwdata``
     - in
     - 32
     - apb
     - south
     - write data
   * - ``apb_pstrb``
     - in
     - 4
     - apb
     - south
     - write strobes, bit x for byte lane x (bits [8x+7:8x])
   * - ``apb_prdata``
     - out
     - 32
     - apb
     - south
     - read data, 0 except in the last cycle of a successful read
   * - ``apb_pready``
     - out
     - 1
     - apb
     - south
     - high only in the last cycle of an access phase
   * - ``apb_pslverr``
     - out
     - 1
     - apb
     - south
     - error response, high only together with ``apb_pready``
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_mode``
     - in
     - 1
     -
     - south
     - scan mode, takes the resets straight from their pins
   * - ``scan_in``
     - in
     - 12
     -
     - south
     - scan chain inputs, chain c in bit c
   * - ``scan_out``
     - out
     - 12
     -
     - south
     - scan chain outputs, driven 0 in the RTL and connected by the stitched
       netlist
   * - ``status_running``
     - out
     - 1
     - core
     - north
     - ENABLE and locked
   * - ``status_error``
     - out
     - 1
     - core
     - north
     - MISALIGNED or FRAMING or OVERRUN, with the delays of section Input
       lanes
   * - ``status_frame``
     - out
     - 1
     - core
     - north
     - toggles at every hand-over edge H
   * - ``status_write``
     - out
     - 1
     - core
     - north
     - toggles at every SRAM write of a crossing
   * - ``irq_conflict``
     - out
     - 1
     - apb
     - north
     - interrupt of CONFLICT and OVERRUN, a level (section Interrupt)

Every core-domain output is 0 while the core is in reset, and ``irq_conflict`` is
0 while the APB side is in reset.

Registers
=========

The block is an APB4 completer with 32-bit registers at byte addresses
``apb_paddr[11:0]``. Bits [1:0] of the address are ignored. Unlisted bits read 0.
Every register is reset by the core reset.

.. list-table::
   :header-rows: 1
   :widths: 12 12 10 12 54

   * - offset
     - name
     - access
     - reset value
     - fields
   * - 0x000
     - CTRL
     - RW
     - 0x0
     - [0] ENABLE, [1] IRQ_ENABLE, [2] OVERRUN_IRQ_ENABLE
   * - 0x004
     - STATUS
     - RO, W1C
     - 0x0
     - [0] RUNNING (RO), [1] MISALIGNED (W1C), [2] FRAMING (W1C), [3] OVERRUN
       (W1C, a write of 1 also clears OVERRUNS), [4] CONFLICT (W1C, a write of
       1 also clears all eight drop counters), [5] PARITY (RO, the SRAM being
       written)
   * - 0x008
     - OVERRUNS
     - RO
     - 0x0
     - [15:0] dropped frames, saturating at 65,535
   * - 0x00C
     - FRAMES
     - RO
     - 0x0
     - [15:0] hand-overs, accepted or dropped, wrapping
   * - 0x010
     - DROP01
     - RO
     - 0x0
     - [15:0] drops of bank 0, [31:16] drops of bank 1
   * - 0x014
     - DROP23
     - RO
     - 0x0
     - [15:0] bank 2, [31:16] bank 3
   * - 0x018
     - DROP45
     - RO
     - 0x0
     - [15:0] bank 4, [31:16] bank 5
   * - 0x01C
     - DROP67
     - RO
     - 0x0
     - [15:0] bank 6, [31:16] bank 7
   * - 0x020
     - PARAM
     - RO
     - 0x14 with SPLIT_CAPABLE = 4 (constant)
     - [3:0] SPLIT_CAPABLE, [7:4] METAL_REVISION (1)
   * - 0x100 + 4i, i = 0 to 47
     - MAP[i]
     - RW
     - 0x0
     - [4:0] PRIMARY tower, [12:8] SECOND tower, [17:16] SPLIT code

SECOND and SPLIT exist only in split-capable entries, i = 16d + 2l with
l < SPLIT_CAPABLE. In every other entry they read 0 and writes to them are
ignored. RUNNING reads as ``status_running``. A drop counter saturates at 65,535.

The three CTRL fields all lie in byte lane 0, so a CTRL write with
``apb_pstrb[0]`` low changes none of them. METAL_REVISION counts the metal-only
revisions of the block. It is 1 in release 1.3 and stays 1 in release 1.4, the
160.32 MHz grade, whose function is exactly that of 1.3, so software cannot
tell 1.3 from 1.4 by PARAM.

Input lanes
===========

A cycle at the west pins is the set of lane values that one ``core_clk`` rising
edge samples. The rules for data and idle cycles, locking, MISALIGNED, FRAMING
and ``status_running`` are given in the specification, section Framing and
counting. The write latency and the toggle of ``status_write`` are given there in
section Pipeline and write latency.

MISALIGNED and FRAMING are set, and ``status_error`` rises, at the second
``core_clk`` rising edge after the cycle at the west pins that causes them (the
first samples the pins). A drop is counted and sets CONFLICT at the fifth. An
overrun sets OVERRUN, counts in OVERRUNS and raises ``status_error`` at the
hand-over edge H, where FRAMES also counts. ``status_error`` falls at the edge at
which the clear of its last flag takes effect.

Output lanes
============

Readout timing
--------------

Let H be the ``core_clk`` edge at which ``status_frame`` toggles, the hand-over
edge of a frame. For an accepted frame and for q = 0 to 2 and k = 0 to 5,
crossing j = 6q + k is read from all eight banks with the SRAMs sampling the
address at edge H + 1 + 21q + k. Then:

- ``out_valid[k]`` rises at edge H + 4 + 21q + k and stays high for exactly 16
  cycles,
- in cycle c = 0 to 15 of those, ``out_data[16k+7:16k]`` is compressed tower 2c
  and ``out_data[16k+15:16k+8]`` is compressed tower 2c + 1 of crossing j.

Lane k so carries the crossings with j mod 6 = k, which is n mod 6 = k for
crossing n = 18f + j counted from the enable. When two accepted frames are
exactly 58 cycles apart, the last send of a lane and its first send of the next
frame follow each other without a gap.

Idle lanes
----------

While ``out_valid[k]`` is low, lane k's ``out_data[16k+15:16k]`` is 0. A dropped
frame gives no output at all.

APB accesses
============

Every access has a setup phase (``apb_psel`` high, ``apb_penable`` low) and an
access phase (both high) that lasts until ``apb_pready`` is high.
``apb_pready`` and ``apb_pslverr`` are high only in the last cycle of the access
phase. The access length is not fixed, and a testbench must wait for
``apb_pready``.

A mapped access crosses into the core through a four-phase request and
acknowledge handshake:

1. The APB side holds the address, write data, strobes and direction in
   flip-flops that no reset clears, and raises the request.
2. The core sees the request through a two-flop synchroniser, performs the
   write or captures the read value into a held read-data register that no
   reset clears, and raises the acknowledge.
3. The APB side sees the acknowledge through a two-flop synchroniser, ends the
   access with ``apb_pready`` (OKAY) and lowers the request.
4. The core lowers the acknowledge. The APB side waits for the acknowledge to
   fall before it raises the request again. A new access waits with
   ``apb_pready`` low in the meantime.

The core edge of step 2 comes after ``apb_psel`` rose and at least two
``apb_clk`` periods (40 ns) before ``apb_pready`` rises, because the acknowledge
still has to pass its synchroniser and the state machine's register. A write
takes effect at that edge. A read returns the register as it stood just before
that edge, with every field from the same cycle. At the pins, a read includes
every event sampled before ``apb_psel`` rose and none sampled in the last 40 ns
before ``apb_pready`` rises. An event in between may be included or not, for
each flag and counter on its own.

Writes honour ``apb_pstrb`` per byte lane. Reads ignore ``apb_pstrb``.

Interrupt
=========

``irq_conflict`` keeps the name of release 1.2 but has two sources:

.. list-table::
   :header-rows: 1

   * - flag
     - enable
     - cleared by
   * - STATUS[4] CONFLICT
     - CTRL[1] IRQ_ENABLE
     - a write of 1 to STATUS[4]
   * - STATUS[3] OVERRUN
     - CTRL[2] OVERRUN_IRQ_ENABLE
     - a write of 1 to STATUS[3]

At every ``core_clk`` edge a core register takes
(CONFLICT and IRQ_ENABLE) or (OVERRUN and OVERRUN_IRQ_ENABLE), from the flags
and enables as they stood after the edge before. This level passes a two-flop
synchroniser into ``apb_clk``, so the pin changes at the second or third
``apb_clk`` rising edge after a flag or an enable changes. A testbench must
accept either level inside that window and not expect an exact cycle. The
interrupt is a level. It stays high until software clears the flag or the
enable. It falls with the same delay after that write takes effect, and has
fallen at the latest one ``apb_clk`` and one ``core_clk`` period after
``apb_pready`` rises for the write.

The core reset clears both flags and all three CTRL fields, and the pin falls
with the same delay. The APB reset holds the pin at 0 and leaves the flags and
enables as they are. After ``apb_rst_n`` rises, the pin follows the core again
from the fourth ``apb_clk`` rising edge: two edges for the APB reset
synchroniser and two for the interrupt's.

Where requests meet
===================

Update window
-------------

A register write takes effect in the core at an edge that no port shows. Its
outcome for a cycle at the west pins is therefore given as a window:

- a cycle sampled at the pins before ``apb_psel`` rose for the write sees the
  old value,
- a cycle sampled at the pins after ``apb_pready`` rose for the write sees the
  new value,
- a cycle in between may see either, and a testbench must accept both there.

The window holds for the three cases below.

Map writes in traffic
---------------------

For entry i, the cycle that counts is the data cycle that carries cell i
(d = i div 16). That data cycle uses the old entry, the new entry or either, as
the window gives. A write changes one entry, and each field of it follows the
strobes of its byte lane.

Enable and disable
------------------

A write that sets ENABLE takes effect within the window. An idle cycle only
counts for locking when it was seen while enabled, so the first counted data
cycle is the first data cycle after an idle cycle that falls after
``apb_pready`` rose, or possibly an earlier one inside the window. Writing 1 to
ENABLE while it is already 1 changes nothing.

A write that clears ENABLE stops the counting within the window.
``status_running`` falls after ``apb_psel`` rose and before ``apb_pready`` rises
for that write. A crossing whose last data cycle was counted is still written,
and a frame whose crossing 17 was counted is still handed over. A crossing
whose last data cycle was not counted is never written.

Enable and disable never change the frame parity and never stop the readout. An
accepted frame is read out completely and its lanes send all 16 cycles of each
crossing, whatever is written to ENABLE during the readout. A frame started
after a new enable is written into the SRAM that the readout is not using.

Clears against new events
-------------------------

A write of 1 to a W1C field of STATUS clears the flag, and for OVERRUN and
CONFLICT also the counters named in the register table. An event sampled at the
pins before ``apb_psel`` rose is cleared, one sampled after ``apb_pready`` rose is
kept, and one in between may be either. For a misalignment, a framing error or
a drop, the event is the cycle at the west pins that caused it. For an overrun
it is the hand-over edge of the dropped frame, where ``status_frame`` toggles.
Each flag decides on its own, with its counters, so one cycle may be cleared
from one flag and kept in another. All drops of one cycle are cleared or kept
together.

Inside the core, a flag set in the same cycle as its clear stays set, and a
drop or an overrun in the clearing cycle is counted after the clear (OVERRUNS
then reads 1).

Interrupt against clears and enable writes
------------------------------------------

The APB side has one access in progress at a time, and each access reaches the
core as its own request. A W1C of STATUS and a write of CTRL therefore never take
effect in the same core cycle, and their effects come in the order of the
accesses. What can meet in one core cycle is either write and a new drop or
overrun. The outcomes are:

.. list-table::
   :header-rows: 1

   * - in one core cycle
     - flag and enable after the edge
     - interrupt register at the next edge
   * - CTRL write that sets an enable, and an event of its flag
     - both 1
     - 1
   * - CTRL write that clears an enable, and an event of its flag
     - flag 1, enable 0
     - 0 for that term
   * - W1C of a flag, and an event of that flag
     - flag 1
     - 1 if the enable is 1
   * - W1C of OVERRUN or CONFLICT, and an event of the other flag
     - cleared flag 0, other flag 1
     - the other term

The flags and the enables are updated at the same edge and the interrupt
register reads only their registered values, so each outcome is that of the
state after the edge. A flag that is set and then cleared at the next edge,
or an enable that is set for one cycle, gives the interrupt register a single
``core_clk`` cycle at 1. The pin may then show one ``apb_clk`` cycle at 1 or stay
at 0. At the pins, an event before ``apb_psel`` rose for a write meets the old
value, one after ``apb_pready`` rose meets the new value, and one in between
may meet either, as in the update window above.

Bank conflicts
--------------

Within one counted data cycle each bank takes the three lowest-ordered
contributions that name one of its towers, in this order:

- primaries 0 to 15, by 2l + s,
- secondaries 16 to 15 + SPLIT_CAPABLE, by lane l.

Every further contribution to that bank is dropped and added to the bank's drop
counter, at most 21 in a cycle, and sets CONFLICT. A contribution of zero energy
counts like any other. The readout has no bank conflicts, and no SRAM is ever
read and written in one cycle.

Overrun
-------

The first hand-over after the core reset is accepted. A later hand-over at edge
H_new is accepted when H_new - H_last >= 58, where H_last is the hand-over edge
of the last accepted frame. Otherwise the frame is dropped whole. It is never
read, OVERRUNS counts it (saturating) and OVERRUN is set. ``status_frame`` toggles,
FRAMES counts and the parity toggles at every hand-over, accepted or dropped.
For example, hand-overs at intervals of 57, 58 and 63 cycles after an accepted
frame are dropped, accepted and accepted.

APB errors
----------

.. list-table::
   :header-rows: 1

   * - access
     - response
     - effect
   * - unmapped offset (0x024 to 0x0FC, 0x1C0 to 0xFFF)
     - PSLVERR in the first access cycle, no wait state
     - none
   * - any access that starts while the core is in reset, as the APB side sees
       it
     - PSLVERR in the first access cycle
     - none
   * - write to a read-only register or field
     - OKAY
     - ignored
   * - write with some strobes low
     - OKAY
     - only the byte lanes with their strobe high are written
   * - write to SECOND or SPLIT of an entry that is not split-capable
     - OKAY
     - ignored

``apb_prdata`` is 0 in every response but OKAY to a read.

Resets during APB transfers
---------------------------

Neither reset clears the held address, write data, strobes, direction or read
data.

Core reset alone
   One flip-flop on ``apb_clk`` samples the core reset, and the APB state
   machine, the request, the response and the held registers all act on it at
   the same edge, the second ``apb_clk`` rising edge after ``core_rst_n`` falls
   (the third if that flip-flop goes metastable). An access that waits with
   ``apb_pready`` low when the core reset asserts ends at that edge with
   PSLVERR, and its request falls there, before the core leaves reset. It ends
   with OKAY instead if its acknowledge is seen at an earlier edge. The core's
   registers are reset, so the access leaves no effect, even when the core had
   already performed it. A request in the core's synchroniser is cleared with
   it. An access that already shows ``apb_pready`` high when the core reset
   asserts ends with that response, and the reset then clears what it wrote.

APB reset alone
   The APB side's state machine, request, acknowledge synchroniser and
   ``irq_conflict`` are reset, and ``apb_pready`` is low while the reset is
   asserted, so no access is accepted. A request whose request signal had
   already reached the core's first synchroniser stage may still complete in
   the core with the held address and data. A write then takes effect exactly
   as it was given, and a read is discarded. The core state is otherwise
   unchanged.

Both resets
   Both sides are reset and no access takes effect, including one whose
   request was in the core's synchroniser.

After the core reset
   An access whose setup phase is sampled at one of the first four ``apb_clk``
   rising edges after ``core_rst_n`` rises may end with PSLVERR and no effect,
   or with OKAY. Every later access ends with OKAY, unless it is an error of the
   table above.

After the APB reset
   The APB side stays in reset until the second ``apb_clk`` rising edge after
   ``apb_rst_n`` rises (the third with a metastable first stage). An access that
   is in progress while the APB side is in reset is answered once the APB side
   has left reset, as an access that starts then: with PSLVERR in its first
   cycle if the core is in reset as the APB side sees it, and otherwise after
   the acknowledge of any earlier request has fallen, as any other access.

Minimum reset length
--------------------

Each reset must stay asserted for at least four ``apb_clk`` periods (80 ns) with
both clocks running. The derivation is in the specification, section Resets.

Changes from release 1.2
========================

Release 1.3 differs from release 1.2 only in these fields and in the interrupt.
Every other port, register, timing and outcome above is that of 1.2. Release
1.4 has the function of 1.3 at every port and register.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.2
     - release 1.3
   * - CTRL[2]
     - reads 0, writes ignored
     - OVERRUN_IRQ_ENABLE, RW, reset 0 by the core reset
   * - ``irq_conflict``
     - CONFLICT and IRQ_ENABLE
     - also OVERRUN and OVERRUN_IRQ_ENABLE
   * - PARAM[7:4]
     - reads 0
     - METAL_REVISION, reads 1
