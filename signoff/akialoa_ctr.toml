include = ["signoff/akialoa_ctr.limits.toml", "signoff/timing.toml"]
design = "design.json"

[files]
synth = "build/base/synth/akialoa_ctr.v"
def = "build/base/final/akialoa_ctr.def"
gds = "build/base/final/akialoa_ctr.gds"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# COMMITTED VIEWS
# Written by make OUTLINE=base views and copied by views-commit.
[[rebuilt]]
committed = "views/base/*.lef"
built = "build/base/views/*.lef"

[[rebuilt]]
committed = "views/base/*.lib"
built = "build/base/views/*.lib"
