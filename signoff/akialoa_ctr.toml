include = ["signoff/akialoa_ctr.limits.toml", "signoff/timing.toml"]
design = "design.json"

[files]
synth = "build/base/synth/akialoa_ctr.v"
def = "build/base/final/akialoa_ctr.def"
gds = "build/base/final/akialoa_ctr.gds"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
