r33: release 1.3's layouts timed at the speed grade
===================================================

Before any change for release 1.4, sign-off's slack check timed release 1.3's routed layouts of
both outlines at 6.2375 ns (``signoff run signoff/akialoa_ctr_eco.toml --only slack`` and the
narrow one, at commit 9ee5e7c with the locked limits and ``constraints/func.sdc`` moved to the
grade's period). Nothing else of the layouts changed, so the paths are 1.3's, repaired at
7.1286 ns. ``flow/slack_classes.py`` split the endpoints by class from sign-off's tables.

Worst paths by class
--------------------

Setup in ``func`` at slow_1p08V_125C, hold at fast_1p32V_m40C, in ns, with the number of
endpoints that miss.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - class
     - base
     - narrow
     - worst path (base)
   * - SRAM read
     - -0.344 (119)
     - -0.107 (41)
     - ``banks[4]`` SRAM 0 A_DOUT[6] to ``read_word[6]``
   * - APB reads and crossings
     - -0.147 (2)
     - -0.021 (1)
     - ``held_address[3]`` to ``held_read_data[4]``
   * - resets and gate enables
     - -0.073 (3)
     - +0.445
     - ``core_reset_sync`` to ``split.lane_gates[3]`` GATE
   * - crossbar (S2 to S3 and S3 to S4)
     - -0.001 (1)
     - +0.135
     - ``contribution_energies[96]`` to ``port_energies[330]``
   * - accumulation loop
     - +0.002
     - +0.131
     - ``banks[6]`` tower 0 ``presum[0]`` to ``sum[23]``
   * - SRAM write
     - +0.196
     - +0.327
     - ``write_address[0]`` to ``banks[4]`` SRAM 1 A_ADDR[0]
   * - lane outputs and status
     - +0.589
     - +0.764
     - ``status_error``
   * - read-word wire
     - +0.740
     - +0.668
     - ``banks[3] read_word[56]`` to ``crossing_towers[193]``
   * - scan (func)
     - +1.400
     - +0.773
     - ``scan_in[10]`` to an SCD pin
   * - lane inputs
     - +1.735
     - +0.949
     - ``in_valid[7]``
   * - scan shift (setup, 20 ns)
     - +3.397
     - +3.319
     - ``core_rst_n`` to a gate enable
   * - hold, both modes
     - +0.101
     - +0.113
     - ``apb_rst_n`` to its synchroniser (shift)

Setup was -0.344 ns (base) and -0.107 ns (narrow), with 125 and 42 endpoints missing.

Read path
---------

The base outline's worst read path, as sign-off reports it::

    1.4325 ^ banks[4].sram_pair.srams[0].memory.macro/A_CLK
    5.5213 6.9538 ^ .../A_DOUT[6]                (28.0 fF)
    0.6464 7.6002 ^ rebuffer10667/X (sg13g2_buf_1, 121.8 fF, slew 0.771)
    0.2723 7.8726 v _49752_/Y (sg13g2_a22oi_1)
    0.1048 7.9774 ^ _49753_/Y (sg13g2_inv_1)
           8.0682 ^ banks[4].sram_pair.read_word[6]$_DFF_PP0_/CLK
    -0.3250        library setup time
    -0.3442        slack (VIOLATED)

The narrow outline's is the same pair select with its inverter of size 1 driving 95.8 fF at
0.60 ns slew to ``banks[1] read_word[59]``, whose setup then grows to 0.492 ns. In both, the
placer left the read register outside the channel. The SRAM clock was 0.4 to 0.5 ns ahead.

Read budget and lead
--------------------

A_CLK to A_DOUT is 5.15 to 5.46 ns at the slow corner in the SRAM's Liberty, about 5.5 ns with
the 5% late derate at the loads of a pin-side register. A period less the setup uncertainty
leaves 6.0275 ns. With the SRAM clock ahead by a lead L and the read register's clock on the
mean, the read path has L + 0.53 ns less the reconvergence credit it does not get back for the
DOUT wire, the select and the register's setup (0.32 ns for sg13g2_sdfrbpq_1 at a sharp D). A
select of two cells and a wire of tens of microns take about 0.2 ns, so a register at the pins
closes with no lead at all, and one outside the channel does not close with 0.5 ns.

The write side has the period less L, less the SRAM's setup: A_MEN and A_WEN up to 0.97 ns at
slow slews, A_ADDR up to 0.1 ns, DIN and BM negative. The hold side wants more lead: DIN and BM
hold is up to 1.22 ns at the slow corner and 0.48 ns at the fast one. The lead is therefore
set where the write side and hold both keep margin once the read registers sit at the pins
(r34), not at the read side's need.

What follows
------------

- Every read register and its select is placed by the floorplan at its DOUT pins in the
  channel (r34).
- The layout is repaired at 6.2375 ns, which takes care of the reset and gate-enable trees, the
  crossbar, the accumulation loop and the APB read, all of them repaired only to 7.1286 ns in
  1.3. The APB read path of 1.3 also carried the long wires of the metal change, which 1.4's
  new layout does not have.

Not checked here: power, drop and the fill margin, which follow the new layouts.
