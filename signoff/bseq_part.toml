include = "signoff/bseq_part.limits.toml"
design = "designs/bseq_part.json"

[files]
synth = "build/bseq_part/synth/bseq_part.v"
def = "build/bseq_part/final/bseq_part.def"
gds = "build/bseq_part/final/bseq_part.gds"

[[mode]]
name = "func"
sdc = ["constraints/bseq_part.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bseq_part.shift.sdc"]
