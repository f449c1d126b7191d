source flow/open.tcl

# GLOBAL PLACEMENT
# The cells take about a third of the free core, so a density of 0.55 packs each unit closer
# than the outline's average and still leaves room for the tree, repair and routing.
global_placement -timing_driven -routability_driven -density 0.55
global_connect

# SAVE
write_db $::env(STAGE_DIR)/$::env(TOP).odb
write_def $::env(STAGE_DIR)/$::env(TOP).def
write_verilog $::env(STAGE_DIR)/$::env(TOP).v

# CHECKS
# The scan inputs stay open until the chains are stitched.
set open_scan_inputs 1
source flow/checks.tcl
