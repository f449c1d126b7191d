r34: read registers at the DOUT pins, both outlines at 6.2375 ns
================================================================

The first layouts of release 1.4 (commit 98b8879) were built from the RTL in both outlines with
``core_clk`` at 6.2375 ns in the constraints, and their routed databases were timed by
sign-off's slack, electrical and clock checks (``--only slack,electrical,clocks``).

Cause and fix
-------------

In r33 every failing SRAM read path ran from a DOUT pin through a long wire to a read register
that the placer had put outside the channel, behind a buffer or an inverter of size 1 driving
96 to 122 fF. The floorplan now finds each bit's cells by query, from the DOUT pin of either SRAM
of a pair to the first register (the pair select, sg13g2_a22oi_1 and sg13g2_inv_1, or three
NAND gates in a few bits, and the read register), and places them in the three rows at the
middle of the pair's channel at the x of that bit's DOUT pins. They are fixed through global
placement and legalised with the rest after it, and the scan flop swap keeps their places. The
floorplan placed 1,587 cells. The SRAM clock lead became a setting (0.6 ns), and the whole flow
repaired at the grade's period. No RTL changed.

Results
-------

Both outlines passed the three checks at the first attempt.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 16

   * - class (setup at slow, hold at fast), ns
     - base 1.3 (r33)
     - base 1.4
     - narrow 1.3 (r33)
     - narrow 1.4
   * - SRAM read
     - -0.344
     - +0.728
     - -0.107
     - +0.702
   * - crossbar
     - -0.001
     - +0.658
     - +0.135
     - +0.681
   * - resets and gate enables
     - -0.073
     - +0.704
     - +0.445
     - +0.574
   * - accumulation loop
     - +0.002
     - +0.814
     - +0.131
     - +0.779
   * - read-word wire
     - +0.740
     - +1.071
     - +0.668
     - +0.837
   * - SRAM write
     - +0.196
     - +1.109
     - +0.327
     - +0.951
   * - APB reads and crossings
     - -0.147
     - +1.128
     - -0.021
     - +0.934
   * - lane outputs and status
     - +0.589
     - +1.274
     - +0.764
     - +1.227
   * - lane inputs
     - +1.735
     - +1.469
     - +0.949
     - +1.159
   * - setup, worst
     - -0.344
     - +0.658
     - -0.107
     - +0.574
   * - hold, worst of both modes
     - +0.101
     - +0.103
     - +0.113
     - +0.096
   * - standard-cell area (um2), floorplan check (r35)
     - 868,281
     - 867,828
     - 875,408
     - 878,355
   * - utilization, keep-out excluded
     - 41.52%
     - 41.52%
     - 47.82%
     - 47.85%

The base outline's worst read path now reads::

    1.411 ^ banks[5].sram_pair.srams[1].memory.macro/A_CLK
    5.491 6.902 ^ .../A_DOUT[18]                 (8 fF)
    0.108 7.010 v _50614_/Y (sg13g2_a22oi_1)
    0.074 7.084 ^ _50615_/Y (sg13g2_inv_1)
          8.285 ^ banks[5].sram_pair.read_word[18]$_DFF_PP0_/CLK
    -0.210 clock uncertainty, +0.055 reconvergence, -0.318 setup
    0.728 slack (MET)

The SRAM clocks came out 0.69 to 0.80 ns ahead of the flip-flops' mean at the slow corner
(base), since the tree's sizing and balance after the taps delay the flip-flops. The write side
keeps +1.109 ns (A_ADDR), +1.297 ns (A_MEN) and +1.468 ns (A_WEN) in the base outline, and
DIN hold at the fast corner +0.132 ns (base) and +0.163 ns (narrow). The lead's bounds drawn
from these are in the specification (Speed grade).

The read word now leaves the channel in the register's own clock cycle, and its wire to the
readout is timed in the next stage; that class kept +1.071 ns (base) and +0.837 ns (narrow).
The repair at the grade's period also took the reset and gate-enable trees, the crossbar, the
accumulation loop and the APB read from their r33 misses to +0.57 ns or more.

Both layouts passed the project's overflow check (no edge over the adjusted capacity), and both
abstracts equal release 1.3's in everything but the ANTENNA statements (``make lef-compare``).

Not checked in this run: power, drop, DRC and LVS, which the whole sign-off runs of r35 give.
