include = ["signoff/melospiza_dqe.limits.toml", "signoff/melospiza_dqe.common.toml"]
design = "design.json"

# The layout folder; another pass is judged with -D layout=build/OTHER.
[vars]
layout = "build/flow"

[files]
synth = "build/synth/melospiza_dqe.v"
def = "$layout/final.def"
gds = "$layout/melospiza_dqe.gds"

