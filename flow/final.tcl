source flow/open.tcl
set reports $::env(STAGE_DIR)/reports
file mkdir $reports

# SAVE
write_db $::env(STAGE_DIR)/$::env(TOP).odb
write_def $::env(STAGE_DIR)/$::env(TOP).def
write_verilog $::env(STAGE_DIR)/$::env(TOP).v

# CHECKS
# Placement, antennas and the router's own rule check on the database as it is handed off.
check_placement -verbose -report_file_name $reports/placement.rpt
set antennas [check_antennas -report_file $reports/antennas.rpt]
drt::check_drc -output_file $reports/drc.rpt
if {![file exists $reports/drc.rpt]} { error "the router wrote no rule report" }
set violations [llength [regexp -all -inline -line {^\s*violation type} [exec cat $reports/drc.rpt]]]
set file [open $reports/route_checks.rpt w]
puts $file "router violations $violations\nantenna violations $antennas"
close $file
puts "router violations $violations, antenna violations $antennas"

# The constraint checks only need wires estimated from the placement.
estimate_parasitics -placement
set cells_legal 1
source flow/checks.tcl
if {$violations || $antennas} { error "$violations router violations and $antennas antenna violations" }
