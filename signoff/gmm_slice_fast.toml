include = ["signoff/gmm_slice_fast.limits.toml", "signoff/gmm_slice.common.toml"]

# the revised sources with the grade's own timing changes, a patched copy made by make fast-sources
design = "build/fast/design.json"

[files]
synth = "build/fast/synth/gmm_slice.v"
def = "build/fast/layout/7_final.def"
gds = "build/fast/layout/7_final.gds"

# modes, with the grade's functional constraints at 833 ps
[[mode]]
name = "func"
sdc = ["constraints/gmm_slice_fast.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gmm_slice.shift.sdc"]

# the grade is built on the updated kit, whose M1 to M7 capacitance is 10% higher
[[corner]]
name = "SS"
rcx = "build/eco/kit/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx = "build/eco/kit/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx = "build/eco/kit/rcx_patterns.rules"

# hand-off views of the grade, committed for the chip team
[[rebuilt]]
committed = "views/fast/gmm_slice.lef"
built = "build/views/fast/gmm_slice.lef"

[[rebuilt]]
committed = "views/fast/gmm_slice.*.lib"
built = "build/views/fast/gmm_slice.*.lib"

[[rebuilt]]
committed = "views/fast/gmm_slice.*.sdc"
built = "build/views/fast/gmm_slice.*.sdc"
