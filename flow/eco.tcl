set ::clock_tree_built 1
source flow/open.tcl
source flow/clock_procs.tcl
set reports $::env(STAGE_DIR)/reports
file mkdir $reports
sram_hold_margin
set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

# FAILURES ON THE ROUTED DATABASE
proc failures {} {
    set setup [sta::worst_slack_cmd max]
    set hold [sta::worst_slack_cmd min]
    with_output_to_variable limits { report_check_types -max_slew -max_capacitance -max_fanout -violators }
    set limit_lines [llength [regexp -all -inline -line {VIOLATED} $limits]]
    puts [format "setup %.3f ns, hold %.3f ns, limit violations %d" [expr {$setup * 1e9}] [expr {$hold * 1e9}] $limit_lines]
    return [expr {$setup < $::setup_margin * 1e-9 || $hold < $::hold_margin * 1e-9 || $limit_lines > 0}]
}

# The database is saved before every extraction, which drops the router's patches.
proc save {} {
    write_db $::env(STAGE_DIR)/$::env(TOP).odb
    write_def $::env(STAGE_DIR)/$::env(TOP).def
    write_verilog $::env(STAGE_DIR)/$::env(TOP).v
}

save
extract_parasitics -for_timing -ext_model_file $rules
set round 0
set file [open $reports/eco.rpt w]
set failing [failures]
puts $file "routed: [expr {$failing ? "fails setup, hold or the limits" : "meets setup, hold and the limits"}]"

# REPAIR ROUNDS
# Each round repairs on extracted wires, legalises only the cells that it added or resized, and
# routes the touched nets again. Two rounds at most are run.
while {$failing && $round < 2} {
    incr round
    remove_fillers
    global_route -start_incremental
    set kept {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        dict set kept $inst [$inst getMaster]
    }
    repair_design
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin
    dict for {inst master} $kept {
        if {[$inst getMaster] ne $master} { $inst setPlacementStatus PLACED }
    }
    detailed_placement
    dict for {inst master} $kept { $inst setPlacementStatus PLACED }
    global_route -end_incremental
    detailed_route -output_drc $reports/route_drc.rpt -droute_time_limit 1800 -verbose 1
    filler_placement $fill_cells
    global_connect
    save
    extract_parasitics -for_timing -ext_model_file $rules
    set failing [failures]
    puts $file "after round $round: [expr {$failing ? "fails setup, hold or the limits" : "meets setup, hold and the limits"}]"
}
if {$round == 0} { puts $file "nothing to repair: the routed database meets setup, hold and the limits" }
close $file

# REPORTS
source flow/reports.tcl

set cells_legal 1
source flow/checks.tcl
