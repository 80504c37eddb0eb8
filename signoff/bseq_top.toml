include = "signoff/bseq_top.limits.toml"
design = "designs/bseq_top.json"

[files]
synth = "build/bseq_top/synth/bseq_top.v"
def = "build/bseq_top/final/bseq_top.def"
gds = "build/bseq_top/final/bseq_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/bseq_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bseq_top.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["sim/macros/fakeram7_64x28.v"]
