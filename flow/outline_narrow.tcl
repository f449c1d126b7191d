# The north strip given up to the readout buffer, 210 um deep, for about 47%.
set die_width 2460.0
set die_height 1548.0
