include = ["signoff/lakina_rcd_950.limits.toml", "signoff/lakina_rcd_common.toml", "signoff/lakina_rcd_950_r2_1_frozen.toml"]
name = "lakina_rcd_950_r2_1"
design = "eco/r2.1/design.json"

[vars]
flow = "build/r2.1/flow"
layout = "$flow/8_spares"

[files]
synth = "$flow/1_synth.v"
odb = "$layout.odb"
gds = "$layout.gds"

# ECO TARGETS
# A metal-only change: every cell of release 2.0 stays, and no cell is added.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"
