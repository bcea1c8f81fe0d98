include = ["signoff/gmm_slice.limits.toml", "signoff/gmm_slice.common.toml", "signoff/gmm_slice_eco.frozen.toml"]
design = "design.json"

[files]
synth = "build/synth/gmm_slice.v"
def = "build/eco/8_eco.def"
gds = "build/eco/8_eco.gds"

# modes, with this level's constraints
[[mode]]
name = "func"
sdc = ["constraints/gmm_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gmm_slice.shift.sdc"]

# The ECO's own target, no withdrawn cell left in the netlist, is the project's check (make eco-check).

# the removed cells listed as exceptions are generated from the ECO run (make eco-frozen)
[frozen]
start = "build/eco/start.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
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

# hand-off views of the ECO, committed for the chip team
[[rebuilt]]
committed = "views/eco/gmm_slice.lef"
built = "build/views/eco/gmm_slice.lef"

[[rebuilt]]
committed = "views/eco/gmm_slice.*.lib"
built = "build/views/eco/gmm_slice.*.lib"

[[rebuilt]]
committed = "views/eco/gmm_slice.*.sdc"
built = "build/views/eco/gmm_slice.*.sdc"
