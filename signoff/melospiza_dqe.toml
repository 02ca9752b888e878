include = ["signoff/melospiza_dqe.limits.toml", "signoff/melospiza_dqe.common.toml"]
design = "design.json"

# The layout folder; another pass is judged with -D layout=build/OTHER.
[vars]
layout = "build/flow"

[files]
synth = "build/synth/melospiza_dqe.v"
def = "$layout/final.def"
gds = "$layout/melospiza_dqe.gds"

# FLOORPLAN OF RELEASE 1.1
# The outline, the pins with their order and the 40 macro places are fixed at release 1.1. The start holds only
# those, so placement here means that no macro moved. signoff/floorplan_1_1.py wrote it from release 1.1's final.def.
[frozen]
start = "signoff/floorplan_1_1.def"
keep = ["pins", "pin_order", "outline", "placement"]
