include = ["signoff/gmm_slice.limits.toml", "signoff/gmm_slice.common.toml"]
design = "design.json"

[files]
synth = "build/synth/gmm_slice.v"
def = "build/eco/8_eco.def"
gds = "build/eco/8_eco.gds"

# The ECO's own target, no withdrawn cell left in the netlist, is the project's check (make eco-check).

[frozen]
start = "build/eco/start.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "V8", "M9"]
except = [
  "_065447_", "_069556_", "_069819_", "_070097_", "_070371_", "_070666_", "_070933_", "_071202_", "_071477_",
  "_071921_", "_072205_", "_072485_", "_072749_", "_073031_", "_073301_", "_073587_", "_073858_", "_074127_",
  "_074398_", "_074665_", "_074926_", "_075207_", "_075481_", "_075754_", "_076019_", "_076293_", "_076567_",
  "_076835_", "_077100_", "_077374_", "_077636_", "_077920_", "_078191_", "_079899_", "_080187_", "_080700_",
  "_080892_"
]
reason = "the 37 AOI211 cells of the frozen layout, each of which the ECO takes out and replaces by two permitted cells (AO21 and NOR2, or OR2 and AOI21)"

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
