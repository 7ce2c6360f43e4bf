include = ["signoff/altaya_wfd.limits.toml", "signoff/altaya_wfd.common.toml"]
design = "build/eco/design.json"

# ECO 1 (ring_irq active low) on the routed database of release 1.0.1
[files]
synth = "build/eco/synth/altaya_wfd.v"
def = "build/eco/flow/final/final.def"
gds = "build/eco/flow/final/final.gds"

[frozen]
start = "build/flow/final/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "a functional ECO adds the pad's inverter and keeps the release's pins, tree and placement"

# The ECO script adds one inverter and reroutes the register's output net,
# the scan net behind its buffer and the new net to the pad
[[goal]]
figure = "cells_added"
max = 1

[[goal]]
figure = "nets_rerouted"
max = 3
