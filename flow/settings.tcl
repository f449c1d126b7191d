# KIT
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
# The LEFs are the flow platform's, which sign-off reads the layout with.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set sram_cell RM_IHPSG13_1P_64x64_c2_bm_bist
set sram_lef $platform/lef/$sram_cell.lef
set slow_libs [list \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $kit/sg13g2_sram/lib/${sram_cell}_slow_1p08V_125C.lib]
set fast_libs [list \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $kit/sg13g2_sram/lib/${sram_cell}_fast_1p32V_m55C.lib]
set typical_libs [list \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $kit/sg13g2_sram/lib/${sram_cell}_typ_1p20V_25C.lib]
set rc_script $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# CELLS
set site CoreSite
set tie_cells {sg13g2_tielo L_LO sg13g2_tiehi L_HI}
set dont_use {sg13g2_slgcp_1 sg13g2_lgcp_1 sg13g2_sighold
              sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
set max_fanout 8

# LAYERS
set signal_layers Metal2-Metal5
set pin_layer_side Metal3
set pin_layer_edge Metal4
set blocked_layers {Metal1 Metal2 Metal3 Metal4}

# FLOORPLAN
# The core starts on the site and track grids (21 sites and 27 tracks of 0.42 um in).
set core_margin_x 10.08
set core_margin_y 11.34
set row_height 3.78
set sram_width 784.48
set sram_height 64.36
# The channels are 60 um tall: at 50 um the mouths of the lowest pair-rows needed up to 28 tracks
# a gcell edge where 23 were left after the SRAM pins.
set sram_channel 60.0
set sram_pair_gap 15.04
# The gap between the columns carries about 600 wires of read and write words. Metal2 and Metal4
# give 2.9 tracks a micron after the layer adjustments, so the gap is 210 um.
set sram_column_gap 210.0
set east_strip 340.0
set sram_halo 2.0
# Rows end 8 um further below the SRAM block than beside it, also 20 um past its west and east
# edges, and 8 um further from the keep-out. The foot of the column gap has no
# rows up to 70 um above the block's south edge, and the 60 um of logic below it at most 20% of
# cells.
set block_foot 8.0
set block_foot_overhang 20.0
set gap_foot_rows 70.0
set gap_foot_depth 60.0
set gap_foot_density 20
# Rows start at least 3 um above or below an SRAM. The SRAM's N-well reaches 0.23 um past its
# edge and a flipped row's 0.39 um below the row, and the P-well between two N-wells must be
# 1.8 um wide, so a row 2.32 um above the SRAM broke that rule.
set sram_row_clearance 3.0
set keepout {0 0 540 385}
set keepout_margin 2.0

# TIMING REPAIR
# Behind the clock tree hold is repaired with a margin, and on the routed database setup too.
# The routed database is timed for setup with the capacitance that sign-off's slow corner and the
# chip's fill may reach (flow/eco.tcl), and repaired to a margin on that. Hold is repaired on the
# nominal extraction, which sign-off's fast corner reads 12% lower. With a routed setup margin of
# 0.1 ns the narrow outline's sign-off slack was 0.400 ns (r21), 0.121 ns below release 1.1's,
# on an SRAM read path whose mux drives a long wire; the margin is 0.25 ns.
set hold_margin 0.05
set setup_margin 0.25

# SRAM CLOCK LEAD
# The SRAM clock pins are hung this far ahead of the mean flip-flop arrival at the slow corner.
# The read side wants more and the write side less, as derived in the specification.
set sram_clock_lead 0.6

# SCAN
# Chains 0 to 10 take the core_clk flops and chain 11 the apb_clk ones. The first stage of a
# synchroniser is named after the wrappers' register.
set scan_chains {core_clk 11 apb_clk 1}
set sync_first_stage {*stage_first*}
set scan_band 20.0

# SPARE CELLS
# Every row segment comes within spare_distance (um) of an island's centre. The count is about 1%
# of the 57,000 cells placed at the end. Islands stay spare_mouth (um) clear of the channel mouths.
# Each island holds these cells, a clock gate for its flip-flops, and its tie cells.
set spare_distance 150.0
set spare_islands 30
set spare_mouth 40.0
set spare_cells {
    flop     sg13g2_sdfrbpq_1 2
    nand     sg13g2_nand2_1   1
    nor      sg13g2_nor2_1    1
    inverter sg13g2_inv_1     2
    aoi      sg13g2_a21oi_1   1
    oai      sg13g2_o21ai_1   1
    xor      sg13g2_xor2_1    1
    mux      sg13g2_mux2_1    1
    buffer   sg13g2_buf_1     1
    diode    sg13g2_antennanp 3
}
set spare_gate sg13g2_slgcp_1
