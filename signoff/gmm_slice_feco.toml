include = ["signoff/gmm_slice.limits.toml", "signoff/gmm_slice.common.toml", "signoff/gmm_slice_feco.frozen.toml"]


# the patched copy of the sources, made by make feco-sources
design = "build/feco/design.json"


# the ECO's netlist is proved against the synthesis of the patched sources
[files]
synth = "build/feco/synth/gmm_slice.v"
def = "build/feco/10_feco.def"
gds = "build/feco/10_feco.gds"

# modes, with this level's constraints
[[mode]]
name = "func"
sdc = ["constraints/gmm_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gmm_slice.shift.sdc"]

[frozen]
start = "build/feco/start.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
layers = ["M8", "V8", "M9"]

# the kit update raises M1 to M7 capacitance by 10% in the extraction rules too
[[corner]]
name = "SS"
rcx = "build/eco/kit/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx = "build/eco/kit/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx = "build/eco/kit/rcx_patterns.rules"

# hand-off views of the functional ECO, committed for the chip team
[[rebuilt]]
committed = "views/feco/gmm_slice.lef"
built = "build/views/feco/gmm_slice.lef"

[[rebuilt]]
committed = "views/feco/gmm_slice.*.lib"
built = "build/views/feco/gmm_slice.*.lib"

[[rebuilt]]
committed = "views/feco/gmm_slice.*.sdc"
built = "build/views/feco/gmm_slice.*.sdc"
