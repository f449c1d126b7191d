include = ["signoff/akialoa_ctr.limits.toml"]
name = "akialoa_ctr_fast_$outline"
design = "design.json"

# POWER AT THE FAST CORNER
# Sign-off takes the drop, and so the supply currents that checks/current_density judges, at the
# typical corner. This configuration gives an outline's power on the same workload and window at
# the fast corner (1.32 V, -40 C), run with --only power (make power-fast). The ratio of this power
# to the typical one scales the currents to the fast corner.
[vars]
outline = "base"

[files]
synth = "build/base/synth/akialoa_ctr.v"
def = "build/$outline/final/akialoa_ctr.def"
gds = "build/$outline/final/akialoa_ctr.gds"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[power]
corner = "fast_1p32V_m40C"
workload = "test=workload,period_ns=6.2375"
from_ns = 5954
to_ns = 14937
