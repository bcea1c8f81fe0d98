include = ["signoff/gmm_slice_compact.limits.toml", "signoff/gmm_slice.common.toml"]

# the revised sources, a copy made by make compact-sources
design = "build/compact/design.json"

[files]
synth = "build/compact/synth/gmm_slice.v"
def = "build/compact/layout/7_final.def"
gds = "build/compact/layout/7_final.gds"

# modes, with the slice's constraints at 943 ps
[[mode]]
name = "func"
sdc = ["constraints/gmm_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gmm_slice.shift.sdc"]

# the compact is built on the updated kit, whose M1 to M7 capacitance is 10% higher
[[corner]]
name = "SS"
rcx = "build/eco/kit/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx = "build/eco/kit/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx = "build/eco/kit/rcx_patterns.rules"

# hand-off views of the compact, committed for the chip team
[[rebuilt]]
committed = "views/compact/gmm_slice.lef"
built = "build/views/compact/gmm_slice.lef"

[[rebuilt]]
committed = "views/compact/gmm_slice.*.lib"
built = "build/views/compact/gmm_slice.*.lib"

[[rebuilt]]
committed = "views/compact/gmm_slice.*.sdc"
built = "build/views/compact/gmm_slice.*.sdc"
