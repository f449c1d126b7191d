# Fixed at RTL freeze from the routed area of the first full pass (run r03): 846,922 um2 of
# standard cells and 807,826 um2 of SRAM at 41% of the core less the keep-out, about 1.4:1.
set die_width 2460.0
set die_height 1758.0
