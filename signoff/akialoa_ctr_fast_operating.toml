include = ["signoff/akialoa_ctr.limits.toml"]
name = "akialoa_ctr_fast_operating_$outline"
design = "build/power/design_7.1286.json"

# POWER AT THE FAST CORNER AND THE OPERATING CLOCK
# As signoff/akialoa_ctr_fast.toml, with the constraints, the workload and its window at the
# 140.28 MHz operating clock (as signoff/akialoa_ctr_operating.toml), run with --only power
# (make power-fast-operating).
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
vars = { core_period = "7.1286" }

[power]
corner = "fast_1p32V_m40C"
workload = "test=workload,period_ns=7.1286"
from_ns = 6475
to_ns = 16598
