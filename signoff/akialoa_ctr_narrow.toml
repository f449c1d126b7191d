include = ["signoff/akialoa_ctr.limits.toml", "signoff/timing.toml"]
design = "design.json"

# The narrow outline is laid out from the base outline's stitched netlist, which adds only scan
# flops and chains, tie cells, and the buffer and inverter trees of placement to this netlist.
[files]
synth = "build/base/synth/akialoa_ctr.v"
def = "build/narrow/final/akialoa_ctr.def"
gds = "build/narrow/final/akialoa_ctr.gds"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[frozen]
start = "build/base/final/akialoa_ctr.def"
keep = ["logic", "pin_order"]
reason = "the narrow outline carries the base outline's netlist into a die 210 um shorter, so only sizing, buffering and like changes of the layout's own repair may differ, and every edge keeps its pins in the same order"

[[goal]]
figure = "die_area_um2"
max = 3808080.0

# COMMITTED VIEWS
# Written by make OUTLINE=narrow views and copied by views-commit.
[[rebuilt]]
committed = "views/narrow/*.lef"
built = "build/narrow/views/*.lef"

[[rebuilt]]
committed = "views/narrow/*.lib"
built = "build/narrow/views/*.lib"
