rtl/ctr_clock_gate.sv
rtl/ctr_sync.sv
rtl/ctr_reset_sync.sv
rtl/ctr_sram_64x64.sv
rtl/ctr_decompress.sv
rtl/ctr_compress.sv
rtl/ctr_lane_in.sv
rtl/ctr_tower_map.sv
rtl/ctr_split.sv
rtl/ctr_stage_control.sv
rtl/ctr_crossbar.sv
rtl/ctr_accum_bank.sv
rtl/ctr_sram_pair.sv
rtl/ctr_readout.sv
rtl/ctr_lane_out.sv
rtl/ctr_apb_regs.sv
rtl/akialoa_ctr.sv
