include = ["signoff/lakina_rcd_950.limits.toml", "signoff/lakina_rcd_common.toml"]
design = "design.json"

[vars]
flow = "build/flow"
layout = "$flow/7_eco"

[files]
synth = "$flow/1_synth.v"
odb = "$layout.odb"
gds = "$layout.gds"
