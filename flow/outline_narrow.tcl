# The north strip given up to the readout buffer, 210 um deep, for about 47%.
set die_width 2460.0
set die_height 1548.0

# The standard-cell area at the final stage, fillers left out, that the floorplan check's upper
# utilization bound (47% + 2 points) allows. Growth past it is a re-plan.
set cell_area_budget 918700.0
