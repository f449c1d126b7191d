source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(DEF_IN)

# The Metal1 rails would cover the cells at this scale.
save_image -width 1200 -display_option {Layers/Metal1 false} $::env(IMAGE)
