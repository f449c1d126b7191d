set ::clock_tree_built 1
source flow/open.tcl
source flow/clock_procs.tcl
set reports $::env(STAGE_DIR)/reports
file mkdir $reports
sram_hold_margin

# FILL
# Plain fill cells go in before the route, which then sees them. Decap cells are left out, since
# they break the kit's rule M1.b.
filler_placement $fill_cells
global_connect

# DETAILED ROUTE
# A route that has not converged after an hour stops with its violations, and the run fails on
# the count below.
detailed_route -output_drc $reports/route_drc.rpt -droute_time_limit 3600 -verbose 1

# ANTENNAS
# The router cures what it can at its end. Whatever is left gets diodes and another route.
set antennas [check_antennas -report_file $reports/antennas.rpt]
if {$antennas > 0} {
    remove_fillers
    repair_antennas sg13g2_antennanp
    detailed_placement
    filler_placement $fill_cells
    global_connect
    detailed_route -output_drc $reports/route_drc.rpt -droute_time_limit 1800 -verbose 1
    set antennas [check_antennas -report_file $reports/antennas.rpt]
}
global_connect

# SAVE
# The database and DEF are written before any extraction, which drops the router's patches.
write_db $::env(STAGE_DIR)/$::env(TOP).odb
write_def $::env(STAGE_DIR)/$::env(TOP).def
write_verilog $::env(STAGE_DIR)/$::env(TOP).v

# CHECKS
check_placement -verbose -report_file_name $reports/placement.rpt
drt::check_drc -output_file $reports/drc.rpt
set violations 0
if {[file exists $reports/drc.rpt]} {
    set violations [llength [regexp -all -inline -line {^\s*violation type} [exec cat $reports/drc.rpt]]]
}
set file [open $reports/route_checks.rpt w]
puts $file "router violations $violations\nantenna violations $antennas"
close $file
puts "router violations $violations, antenna violations $antennas"

# TIMING
extract_parasitics -for_timing -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
source flow/reports.tcl

set cells_legal 1
source flow/checks.tcl
if {$violations || $antennas} { error "$violations router violations and $antennas antenna violations" }
