include = ["signoff/melospiza_dqe.limits.toml", "signoff/melospiza_dqe.common.toml"]
name = "melospiza_dqe-eco"
design = "build/eco/design.json"

# Release 1.1: the ECO on release 1.0's routed layout, with the RTL and synthesis of the patched copy
[vars]
layout = "build/eco"

[files]
synth = "build/eco/synth/melospiza_dqe.v"
def = "$layout/final.def"
gds = "$layout/melospiza_dqe.gds"

# The ECO keeps the clock trees, the outline, the pins and their order of release 1.0, whose routed layout it starts
# from. It adds logic, spare cells and their ties, so the netlist and the placement change.
[frozen]
start = "build/flow/final.def"
keep = ["clock_tree", "pins", "pin_order", "outline"]
except = ["spare_*"]
reason = "the spare cells' flops, whose clock pins are tied low, count as sinks added to the clock tree"
