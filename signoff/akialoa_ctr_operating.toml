include = ["signoff/akialoa_ctr.limits.toml"]
name = "akialoa_ctr_operating_$outline"
design = "build/power/design_7.1286.json"

# POWER AT THE OPERATING CLOCK
# The grade is signed off at 6.2375 ns. This configuration only gives the power of an outline's
# final layout at the 140.28 MHz operating clock, for the integration notes, and is run with
# --only power (make power-operating). The constraints and the workload run at 7.1286 ns: the
# design file is design.json with that period (flow/power.mk), and the window is the one that
# flow/capture_duty.py finds on the workload at 7.1286 ns (6,475.8 to 16,597.5 ns).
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
workload = "test=workload,period_ns=7.1286"
from_ns = 6475
to_ns = 16598
