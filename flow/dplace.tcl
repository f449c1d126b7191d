source flow/open.tcl
set reports $::env(STAGE_DIR)/reports
file mkdir $reports

# DESIGN RULES
# scan_en and scan_mode are held by case analysis in the functional constraints, but still need
# their buffer trees for shift, so their nets are repaired too.
estimate_parasitics -placement
repair_design -case_ports

# PORT BUFFERS
# Every port that switches gets a buffer of its own next to its pin, so the outside sees one
# known load and driver.
buffer_ports -inputs -outputs

# buffer_ports leaves out the inputs under case analysis. Of those, scan_en switches in the shift
# mode, so it gets its buffer here.
set pin_box [[[ord::get_db_block] findBTerm scan_en] getBBox]
set tech_units [[ord::get_db_tech] getDbUnitsPerMicron]
insert_buffer -buffer_cell sg13g2_buf_4 -net scan_en -buffer_name scan_en_input -net_name scan_en_buffered \
    -location [list [expr {[$pin_box xCenter] / double($tech_units)}] [expr {$core_margin_y + 2.0}]]

# LEGALISE
# The padding of global placement holds here too, so the cells keep a free site on either side.
set_placement_padding -global -left 1 -right 1
detailed_placement
improve_placement

# TIMING BEFORE THE TREE
estimate_parasitics -placement
repair_timing -setup
detailed_placement
global_connect

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format end > $reports/worst_endpoints.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $reports/worst_paths.rpt
report_wns > $reports/wns.rpt
report_tns > $reports/tns.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_design_area > $reports/area.rpt
check_routability -report_file $reports/congestion.rpt > $reports/congestion_summary.rpt

source flow/utilisation.tcl

# SAVE
write_db $::env(STAGE_DIR)/$::env(TOP).odb
write_def $::env(STAGE_DIR)/$::env(TOP).def
write_verilog $::env(STAGE_DIR)/$::env(TOP).v

set cells_legal 1
source flow/checks.tcl
