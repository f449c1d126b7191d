include = ["signoff/akialoa_ctr.limits.toml", "signoff/timing.toml"]
design = "design.json"

[files]
synth = "build/base/synth/akialoa_ctr.v"
def = "build/base/final/akialoa_ctr.def"
gds = "build/base/final/akialoa_ctr.gds"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# POWER
# Power is taken over the workload run's traffic, from the first to the last core_clk edge at
# which every lane is valid (6,475.8 and 16,597.5 ns, from flow/capture_duty.py). The run is
# fixed by the locked testbench, so the window holds for every netlist. Outside it the run
# writes the map, waits for the lanes to drain and reads registers, with the lanes idle.
[power]
workload = "test=workload"
from_ns = 6475
to_ns = 16598

# Release 1.0 (commit 03c3df9) drew 55.045 mW over the same window in this outline. Release 1.1
# recovers at least 10% of it.
[[goal]]
figure = "power_mw"
max = 49.54

# COMMITTED VIEWS
# Written by make OUTLINE=base views and copied by views-commit.
[[rebuilt]]
committed = "views/base/*.lef"
built = "build/base/views/*.lef"

[[rebuilt]]
committed = "views/base/*.lib"
built = "build/base/views/*.lib"

[[rebuilt]]
committed = "views/base/spares.csv"
built = "build/base/views/spares.csv"

# The fingerprint of the final DEF (flow/fingerprint.py), from which release 1.3 starts.
[[rebuilt]]
committed = "views/base/fingerprint.txt"
built = "build/base/views/fingerprint.txt"
