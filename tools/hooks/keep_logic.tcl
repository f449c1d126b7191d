# Sourced by flow/open.tcl in every layout stage. laypnr's repairs otherwise rebuild cones of
# logic (remap* cells), which the narrow outline, laid out from the base outline's stitched
# netlist, cannot repeat, so its frozen logic check against the base fails. With -keep_logic the
# repairs only size, buffer and clone.
set_opt_config -keep_logic 1
