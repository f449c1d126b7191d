# CLOCKS
# The speed grade's period, 160.32 MHz. The power figure at the 140.28 MHz operating clock reads
# this file with core_period set to 7.1286 ns beforehand.
if {![info exists core_period]} {
    set core_period 6.2375
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name apb_clk -period 20.0 [get_ports apb_clk]
set_clock_uncertainty -setup 0.21 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# TEST CONTROLS
# Held at 0 because functional operation never enters scan mode, so every reset synchroniser
# drives its synchronised output and not the raw pin.
set_case_analysis 0 [get_ports scan_mode]
# Held at 0 because scan shift is its own mode, so every flop takes its functional input and
# every clock gate follows its functional enable.
set_case_analysis 0 [get_ports scan_en]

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

# INPUT LANES
set lane_inputs [get_ports {in_valid[*] in_data[*]}]
set_input_delay {*}$core_outside -max 2.85 $lane_inputs
set_input_delay {*}$core_outside -min 0.0 $lane_inputs

# OUTPUT LANES AND STATUS
set core_outputs [get_ports {out_valid[*] out_data[*] status_*}]
set_output_delay {*}$core_outside -max 3.2 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*]}]
set_input_delay {*}$apb_outside -max 10.0 $apb_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr irq_conflict}]
set_output_delay {*}$apb_outside -max 10.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

# RESETS
# Both resets are asserted asynchronously and reach the clears of their reset synchronisers, which
# take care of the release. core_rst_n also clears a reset synchroniser on the APB side, whose
# output falls at once and reaches the D pin of one apb_clk flip-flop. That flip-flop alone samples
# the assertion, and every other APB register reads it. The bound keeps the wiring from the pins to
# the clears and to that D pin short.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n apb_rst_n}]
# Hold is cut for the same resets, since an input with no clock has no hold to meet.
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}]

# SCAN
# The functional mode has no scan budget. The first flop of each chain keeps a setup check on its
# scan data pin whatever scan_en holds, so scan_in gets the lane inputs' budget on its own clock
# and is timed, not cut.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set_input_delay {*}$core_outside -max 2.85 $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_input_delay {*}$apb_outside -max 10.0 [get_ports {scan_in[11]}]
set_input_delay {*}$apb_outside -min 0.0 [get_ports {scan_in[11]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_output_delay {*}$core_outside -max 10.0 $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set_output_delay {*}$apb_outside -max 10.0 [get_ports {scan_out[11]}]
set_output_delay {*}$apb_outside -min 0.0 [get_ports {scan_out[11]}]
# The chain outputs only carry data while shifting, which the shift mode times, so the functional
# mode leaves them out.
set_false_path -to [get_ports {scan_out[*]}]

# CLOCK CROSSINGS
# The APB request and its held address, data, strobes and direction reach the core through the
# two-flop request synchroniser, so one core clock period bounds the skew between them.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
# Hold is cut on the same asynchronous crossing, because the synchroniser takes any arrival.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
# The acknowledge and the interrupt level reach the APB side through two-flop synchronisers, and
# the held read data is taken only after the acknowledge, so one core clock period bounds the skew
# between them.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
# Hold is cut on the same asynchronous crossing, because the synchroniser takes any arrival.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
