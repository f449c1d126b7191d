set die_width 2400.0
set die_height 1720.0
