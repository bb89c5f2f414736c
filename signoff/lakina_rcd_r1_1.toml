include = ["signoff/lakina_rcd.limits.toml", "signoff/lakina_rcd_common.toml", "signoff/lakina_rcd_r1_1_frozen.toml"]
name = "lakina_rcd"
design = "eco/r1.1/design.json"

[vars]
flow = "build/r1.1/flow"
layout = "$flow/9_function_eco"

[files]
synth = "$flow/1_synth.v"
odb = "$layout.odb"
gds = "$layout.gds"
