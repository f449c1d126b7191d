include = ["signoff/akialoa_ctr.limits.toml", "signoff/timing.toml", "signoff/faults.toml"]
design = "design.json"

[files]
synth = "build/base/synth/akialoa_ctr.v"
def = "build/base/final/akialoa_ctr.def"
gds = "build/base/final/akialoa_ctr.gds"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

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

# Release 1.3 drew 41.190 mW in this outline at 7.1286 ns. The grade allows that figure times the
# clock ratio 8/7 and 3% for sizing.
[[goal]]
figure = "power_mw"
max = 48.49

# COMMITTED VIEWS
# Written by make OUTLINE=base views and copied by views-commit. Release 1.3's abstract stays in
# views/base-1.3, and make signoff compares this one with it (checks/lef_compare).
[[rebuilt]]
committed = "views/base/*.lef"
built = "build/base/views/*.lef"

[[rebuilt]]
committed = "views/base/*.lib"
built = "build/base/views/*.lib"

[[rebuilt]]
committed = "views/base/spares.csv"
built = "build/base/views/spares.csv"

# The fingerprint of the final DEF (flow/fingerprint.py), from which a metal-only change starts.
[[rebuilt]]
committed = "views/base/fingerprint.txt"
built = "build/base/views/fingerprint.txt"
