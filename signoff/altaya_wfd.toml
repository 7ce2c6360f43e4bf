include = ["signoff/altaya_wfd.limits.toml", "signoff/altaya_wfd.common.toml"]
design = "design.json"

# The layout folder can be another build's, as in signoff run -D layout=build/flow_outline
[vars]
layout = "build/flow"

[files]
synth = "build/synth/altaya_wfd.v"
def = "$layout/final/final.def"
gds = "$layout/final/final.gds"
