# Fixed at RTL freeze from the routed area of the first full pass (run r03): 846,922 um2 of
# standard cells and 807,826 um2 of SRAM at 41% of the core less the keep-out, about 1.4:1.
set die_width 2460.0
set die_height 1758.0

# The standard-cell area at the final stage, fillers left out, that the floorplan check's upper
# utilization bound (41% + 2 points) allows. Growth past it is a re-plan.
set cell_area_budget 927600.0
