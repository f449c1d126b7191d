set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set out $::env(SYNTH_DIR)

set_thread_count $::env(THREADS)

# LIBRARIES
# The cells come first since the first file sets the time unit.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib

# The technology LEF gives wire values, so no wire-load model is used.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef

# CELLS KEPT OUT
# Scan flops come in by the swap after the floorplan. The clock gates stay where the RTL places them.
set_dont_use -quiet {
    sg13g2_IOPad* sg13g2_Filler* bondpad*
    sg13g2_sdfrbp_* sg13g2_sdfrbpq_* sg13g2_sdfbbp_1
    sg13g2_slgcp_1 sg13g2_lgcp_1 sg13g2_sighold
    sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}

# Tie-offs share one cell per group of eight pins, the fanout limit of the library.
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -shared -group 8

# REGISTERS
# Sign-off pairs registers by name with the RTL, so none may be joined or inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# RTL
set files {}
foreach line [split [read [open $::env(RTL_LIST)]] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
    lappend files $line
}
read_rtl -top $::env(TOP) {*}$files
link_design $::env(TOP)

# The RTL's clock gates stay, also any that is always enabled.
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SDC)

# BUILD
file mkdir $out/stages
synthesize -stages $out/stages

# NETLIST AND REPORTS
write_verilog $out/$::env(TOP).v
report_cell_usage
report_design_area
report_wns
report_tns
report_checks -path_count 5 -format end
report_checks -path_count 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
