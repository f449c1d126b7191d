set ::clock_tree_built 1
source flow/open.tcl
source flow/clock_procs.tcl
set reports $::env(STAGE_DIR)/reports
file mkdir $reports
sram_hold_margin

# LAYER ADJUSTMENTS
# Metal2 is kept light because the cells' pins crowd it, and Metal3 carries the west and east
# lanes. Metal5 is the only signal layer across the SRAM block and shares it with the straps.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1

# LOGIC BAND STACKS
# Taken off below the SRAM block where the outline asks for it (flow/rail_stacks.tcl).
if {[info exists band_stack_step] && $band_stack_step > 1} {
    source flow/rail_stacks.tcl
    set block [ord::get_db_block]
    set dbu_per_um [[ord::get_db_tech] getDbUnitsPerMicron]
    set sram_bottom [tcl::mathfunc::min {*}[lmap inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        expr {[[$inst getBBox] yMin] / double($dbu_per_um)}
    }]]
    thin_band_stacks $block $band_stack_step [expr {$sram_bottom - $sram_halo}]
    check_rail_stacks $block
}

# GLOBAL ROUTE
# Every net is routed alike, without timing weights, so that critical nets may step aside from
# the corners of the SRAM block, where single gcell edges overflowed by one track. Setup is
# repaired on the routed database.
file delete -force $reports/congestion_first.rpt $reports/congestion_repaired.rpt $reports/congestion.rpt
global_route -critical_nets_percentage 0 -congestion_report_file $reports/congestion_first.rpt -verbose

# TIMING
# Repair at this stage is slow, so it runs only where the global routes broke a check. The
# incremental route of the repaired nets left a few gcell edges over capacity where the hold
# buffers landed, so the repaired netlist is routed again in full.
estimate_parasitics -global_routing
set failing [expr {[sta::worst_slack_cmd max] < 0 || [sta::worst_slack_cmd min] < 0}]
if {$failing} {
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin 0.02
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    global_route -end_incremental
    global_route -critical_nets_percentage 0 -congestion_report_file $reports/congestion.rpt -verbose
} elseif {[file exists $reports/congestion_first.rpt]} {
    file copy -force $reports/congestion_first.rpt $reports/congestion.rpt
}
if {![file exists $reports/congestion.rpt]} {
    set file [open $reports/congestion.rpt w]
    puts $file "no congested gcell edge in the last global route"
    close $file
}

# congestion.rpt and the gcell grid that flow/congestion.tcl writes are always those of the last
# route, which checks/overflow_check reads.
source flow/congestion.tcl

# ANTENNAS
repair_antennas sg13g2_antennanp -ratio_margin 20
check_antennas -report_file $reports/antennas.rpt
estimate_parasitics -global_routing
global_connect

# REPORTS
source flow/reports.tcl

# SAVE
write_db $::env(STAGE_DIR)/$::env(TOP).odb
write_def $::env(STAGE_DIR)/$::env(TOP).def
write_verilog $::env(STAGE_DIR)/$::env(TOP).v

set cells_legal 1
source flow/checks.tcl
