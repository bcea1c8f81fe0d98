include = ["signoff/gmm_slice.limits.toml", "signoff/gmm_slice.common.toml"]


# the patched copy of the sources, made by make meco-sources
design = "build/meco/design.json"


# the netlist that the ECO's netlist is proved against is the revised sources' synthesis
[files]
synth = "build/meco/synth/gmm_slice.v"
def = "build/meco/9_meco.def"
gds = "build/meco/9_meco.gds"

# modes, with this level's constraints
[[mode]]
name = "func"
sdc = ["constraints/gmm_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gmm_slice.shift.sdc"]

[frozen]
start = "build/meco/start.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "V8", "M9"]
reason = "a metal-only ECO: spares already placed in the kit-update ECO's layout take over the carry into bit 5 of each merger's final add, so every cell, fill included, and the supply layers above M7 stay as they were"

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

# hand-off views of the metal-only ECO, committed for the chip team
[[rebuilt]]
committed = "views/meco/gmm_slice.lef"
built = "build/views/meco/gmm_slice.lef"

[[rebuilt]]
committed = "views/meco/gmm_slice.*.lib"
built = "build/views/meco/gmm_slice.*.lib"

[[rebuilt]]
committed = "views/meco/gmm_slice.*.sdc"
built = "build/views/meco/gmm_slice.*.sdc"
