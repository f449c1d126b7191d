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

# POWER
# Power is taken over the workload run's traffic, from the first to the last core_clk edge at
# which every lane is valid (6,475.8 and 16,597.5 ns, from flow/capture_duty.py). The run is
# fixed by the locked testbench, so the window holds for every netlist. Outside it the run
# writes the map, waits for the lanes to drain and reads registers, with the lanes idle.
[power]
workload = "test=workload"
from_ns = 6475
to_ns = 16598

# Release 1.0 (commit 03c3df9) drew 56.100 mW over the same window in this outline. Release 1.1
# recovers at least 10% of it.
[[goal]]
figure = "power_mw"
max = 50.49

# COMMITTED VIEWS
# Written by make OUTLINE=narrow views and copied by views-commit.
[[rebuilt]]
committed = "views/narrow/*.lef"
built = "build/narrow/views/*.lef"

[[rebuilt]]
committed = "views/narrow/*.lib"
built = "build/narrow/views/*.lib"

[[rebuilt]]
committed = "views/narrow/spares.csv"
built = "build/narrow/views/spares.csv"

# The fingerprint of the final DEF (flow/fingerprint.py), from which release 1.3 starts.
[[rebuilt]]
committed = "views/narrow/fingerprint.txt"
built = "build/narrow/views/fingerprint.txt"
