include = ["signoff/gmm_slice.limits.toml", "signoff/gmm_slice.common.toml"]
design = "design.json"

[files]
synth = "build/synth/gmm_slice.v"
def = "build/layout/7_final.def"
gds = "build/layout/7_final.gds"

# modes, with this level's constraints
[[mode]]
name = "func"
sdc = ["constraints/gmm_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gmm_slice.shift.sdc"]

# hand-off views, committed for the chip team
[[rebuilt]]
committed = "views/frozen/gmm_slice.lef"
built = "build/views/frozen/gmm_slice.lef"

[[rebuilt]]
committed = "views/frozen/gmm_slice.*.lib"
built = "build/views/frozen/gmm_slice.*.lib"

[[rebuilt]]
committed = "views/frozen/gmm_slice.*.sdc"
built = "build/views/frozen/gmm_slice.*.sdc"
