include = ["signoff/gmm_slice_wide.limits.toml", "signoff/gmm_slice.common.toml"]

# the revised sources with the derivative's memory change, a copy made by make wide-sources
design = "build/wide/design.json"

[files]
synth = "build/wide/synth/gmm_slice.v"
def = "build/wide/layout/7_final.def"
gds = "build/wide/layout/7_final.gds"

# the kit's model of the 256x128 ORs writes into the old word, as the 256x64's does, so the project's own
# model of the derivative stands
[[macro]]
name = "fakeram_256x128"
model = ["build/wide/src/sim/fakeram_256x128.sv"]

# modes, with the slice's constraints at 943 ps
[[mode]]
name = "func"
sdc = ["constraints/gmm_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gmm_slice.shift.sdc"]

# the derivative is built on the updated kit, whose M1 to M7 capacitance is 10% higher
[[corner]]
name = "SS"
rcx = "build/eco/kit/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx = "build/eco/kit/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx = "build/eco/kit/rcx_patterns.rules"

# hand-off views of the derivative, committed for the chip team
[[rebuilt]]
committed = "views/wide/gmm_slice.lef"
built = "build/views/wide/gmm_slice.lef"

[[rebuilt]]
committed = "views/wide/gmm_slice.*.lib"
built = "build/views/wide/gmm_slice.*.lib"

[[rebuilt]]
committed = "views/wide/gmm_slice.*.sdc"
built = "build/views/wide/gmm_slice.*.sdc"
