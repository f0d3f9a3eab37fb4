# Babbitt-LAP sign-off configuration of release 1.0, following the implementation
include = ["signoff/lap.limits.toml", "signoff/lap-block.toml"]
design = "design.json"

[files]
synth = "build/synth/lap.v"
def = "build/layout/12_final.def"
gds = "build/layout/12_final.gds"
