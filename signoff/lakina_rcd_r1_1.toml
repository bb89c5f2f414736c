include = ["signoff/lakina_rcd.limits.toml", "signoff/lakina_rcd_common.toml"]
name = "lakina_rcd"
design = "eco/r1.1/design.json"

[vars]
flow = "build/r1.1/flow"
layout = "$flow/8_function"

[files]
synth = "$flow/1_synth.v"
odb = "$layout.odb"
gds = "$layout.gds"

# FROZEN AGAINST RELEASE 1.0
[frozen]
start = "build/flow/7_eco.odb"
keep = ["placement", "pins", "pin_order", "outline", "clock_tree"]
