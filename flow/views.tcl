source flow/settings.tcl
source $::env(OUTLINE_TCL)
set views $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
set top $::env(TOP)
set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
set ::clock_tree_built 1

# NETLIST, ABSTRACT AND CONSTRAINTS
if {$corner eq "common"} {
    foreach lib $slow_libs { read_liberty $lib }
    read_db $::env(DB_IN)
    write_verilog $views/$top.v
    write_abstract_lef -bloat_occupied_layers $views/$top.lef
    read_sdc -mode func $::env(SDC)
    read_sdc -mode shift $::env(SDC_SHIFT)
    write_sdc -mode func $views/${top}_func.sdc
    write_sdc -mode shift $views/${top}_shift.sdc
    exit
}

# PARASITICS AND TIMING MODEL
# One session per corner, with that corner's libraries alone, so that no view mixes two corners.
# The model is written from the functional constraints without set_driving_cell, which would
# count the slow library's port driver into every arc.
foreach lib [set ${corner}_libs] { read_liberty $lib }
read_db $::env(DB_IN)
read_sdc $::env(MODEL_SDC)
source $rc_script
extract_parasitics -ext_model_file $rules
write_spef $views/${top}_$corner.spef
read_spef $views/${top}_$corner.spef
write_timing_model -library_name ${top}_$corner -cell_name $top $views/${top}_$corner.lib
