include = ["signoff/akialoa_ctr.limits.toml", "signoff/timing.toml", "signoff/eco_function.toml"]
design = "build/eco/design.json"

# RELEASE 1.3
# The metal-only change of release 1.3 on the base outline's 1.2 layout. The design is the
# patched copy that make builds from eco/, and the reference of equivalence is its synthesis.
[files]
synth = "build/eco/synth/akialoa_ctr.v"
def = "build/base-1.3/final/akialoa_ctr.def"
gds = "build/base-1.3/final/akialoa_ctr.gds"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[frozen]
start = "build/base/final/akialoa_ctr.def"
keep = ["base_layers", "pins", "outline", "clock_tree"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1"]
reason = "release 1.3 reuses every base-layer mask of release 1.2 and changes only the wires of the nets whose pins changed, routed up to Metal4"

# TARGETS OF THE CHANGE
# Setup and hold slack within 0.02 ns of release 1.2's (0.547 and 0.101 ns, runs/signoff.csv),
# and power within 0.5% of its 41.188 mW.
[[goal]]
figure = "setup_slack_ns"
min = 0.5269

[[goal]]
figure = "hold_slack_ns"
min = 0.0807

[[goal]]
figure = "power_mw"
max = 41.394

# POWER
# Release 1.2's traffic window of the workload run (flow/capture_duty.py). The patched bench
# leaves that run as it was, so the window holds.
[power]
workload = "test=workload"
from_ns = 6475
to_ns = 16598

# COMMITTED VIEWS
# Written by make OUTLINE=base RELEASE=1.3 views and copied by views-commit.
# The abstract must equal release 1.2's.
[[rebuilt]]
committed = "views/base/*.lef"
built = "build/base-1.3/views/*.lef"

[[rebuilt]]
committed = "views/base-1.3/*.lib"
built = "build/base-1.3/views/*.lib"

[[rebuilt]]
committed = "views/base-1.3/spares.csv"
built = "build/base-1.3/views/spares.csv"

[[rebuilt]]
committed = "views/base-1.3/used_spares.csv"
built = "build/base-1.3/views/used_spares.csv"

[[rebuilt]]
committed = "views/base-1.3/fingerprint.txt"
built = "build/base-1.3/views/fingerprint.txt"
