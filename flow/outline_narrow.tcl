# The north strip given up to the readout buffer, 210 um deep, for about 47%.
set die_width 2460.0
set die_height 1548.0

# The standard-cell area at the final stage, fillers left out, that the floorplan check's upper
# utilization bound (47% + 2 points) allows. Growth past it is a re-plan.
set cell_area_budget 918700.0

# One strap in this many of each net keeps the rails' stacks in the logic band from the global
# route on (flow/rail_stacks.tcl), since this band is 210 um shorter than the base's.
set band_stack_step 2

# The words that run along the outer sides of the SRAM columns turn at the block's foot, where
# the last global routes of this outline ended one to three tracks over, in the gcells beside the
# lowest SRAMs. The outer strips have no rows there within this width (flow/floorplan.tcl).
set side_foot_width 40.0
