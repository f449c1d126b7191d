# The north strip given up to the readout buffer, 210 um deep.
set die_width 2400.0
set die_height 1510.0
