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
# Power is taken over the workload run's traffic at the speed grade's period, from the first to
# the last core_clk edge at which every lane is valid (5,954.2 and 14,936.9 ns, from
# flow/capture_duty.py on the run at 6.2375 ns). The run is fixed by the locked testbench, so the
# window holds for every netlist. Outside it the run writes the map, waits for the lanes to drain
# and reads registers, with the lanes idle.
[power]
workload = "test=workload,period_ns=6.2375"
from_ns = 5954
to_ns = 14937

# Release 1.3 drew 41.398 mW in this outline at 7.1286 ns. The grade allows that figure times the
# clock ratio 8/7 and 3% for sizing.
[[goal]]
figure = "power_mw"
max = 48.73

# COMMITTED VIEWS
# Written by make OUTLINE=narrow views and copied by views-commit. Release 1.3's abstract stays in
# views/narrow-1.3, and make signoff compares this one with it (checks/lef_compare).
[[rebuilt]]
committed = "views/narrow/*.lef"
built = "build/narrow/views/*.lef"

[[rebuilt]]
committed = "views/narrow/*.lib"
built = "build/narrow/views/*.lib"

[[rebuilt]]
committed = "views/narrow/spares.csv"
built = "build/narrow/views/spares.csv"

# The fingerprint of the final DEF (flow/fingerprint.py), from which a metal-only change starts.
[[rebuilt]]
committed = "views/narrow/fingerprint.txt"
built = "build/narrow/views/fingerprint.txt"
