# The global route of release 1.2's stage, with its layer adjustments, on the changed layout, for
# the congestion figures and the overflow check. Its database is kept only as the stage's mark.
set ::clock_tree_built 1
source flow/open.tcl
set reports $::env(STAGE_DIR)/reports
file mkdir $reports

# LAYER ADJUSTMENTS
# Read from flow/groute.tcl, so that both releases are judged against the same capacities.
set file [open flow/groute.tcl]
set adjustments [regexp -all -inline -line {^set_global_routing_layer_adjustment \S+ \S+$} [read $file]]
close $file
if {[llength $adjustments] == 0} { error "flow/groute.tcl sets no layer adjustment" }
foreach line $adjustments { eval $line }

# GLOBAL ROUTE
file delete -force $reports/congestion.rpt
global_route -critical_nets_percentage 0 -congestion_report_file $reports/congestion.rpt -verbose
if {![file exists $reports/congestion.rpt]} {
    set file [open $reports/congestion.rpt w]
    puts $file "no congested gcell edge in the last global route"
    close $file
}
source flow/congestion.tcl

write_db $::env(STAGE_DIR)/$::env(TOP).odb
