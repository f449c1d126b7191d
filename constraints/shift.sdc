# CLOCKS
create_clock -name core_clk -period 20.0 [get_ports core_clk]
create_clock -name apb_clk -period 20.0 [get_ports apb_clk]
set_clock_uncertainty -setup 0.21 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# TEST CONTROLS
# Held at 1 because the tester keeps scan mode on for the whole test, so every reset synchroniser
# passes its pin straight through and the resets stay under the tester's control. scan_en is
# left free and timed below, so its tree and the shift paths are repaired.
set_case_analysis 1 [get_ports scan_mode]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival apb_clk]

# CORE DOMAIN PORTS
set core_inputs [get_ports {in_valid[*] in_data[*] core_rst_n scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set_input_delay {*}$core_outside -max 10.0 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set core_outputs [get_ports {out_valid[*] out_data[*] status_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_output_delay {*}$core_outside -max 10.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# APB DOMAIN PORTS
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_rst_n scan_in[11]}]
set_input_delay {*}$apb_outside -max 10.0 $apb_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr irq_conflict scan_out[11]}]
set_output_delay {*}$apb_outside -max 10.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

# CLOCK CROSSINGS
# No chain crosses between the two clocks, and the functional crossings end in the request,
# acknowledge and interrupt synchronisers or in held registers that they qualify. One shift
# period bounds them, so the tester's two clocks need no fixed phase.
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
# Hold is cut on the same crossing, because the synchronisers take any arrival.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
# The core-to-APB direction is bounded the same way, for the same reason.
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
# Hold is cut on the same crossing, because the synchronisers take any arrival.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
