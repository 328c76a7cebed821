# Campobasso-DPD release 1.2 sign-off configuration
include = ["signoff/dpd_eco.limits.toml", "signoff/dpd.common.toml", "signoff/dpd.power.toml",
  "signoff/dpd_eco.rebuilt.toml", "signoff/dpd_eco.faults.toml"]
design = "eco/design.json"
patience = 3

[files]
synth = "build/eco/synth/dpd.v"
def = "build/eco/layout/6_final.def"
gds = "build/eco/layout/6_final.gds"

# Release 1.1's routed layout, of which only M1 to M5 and the vias V1 to V4 may change
# M1's drawn shapes stay as they are (the new V1 vias' M1 enclosures lie inside the cells' M1
# pins), but the check counts those vias on M1, so M1 is not held here.
[frozen]
start = "build/layout/6_final.def"
keep = ["base_layers", "placement", "pins", "pin_order", "outline"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]

# No cell added, removed, resized or moved
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The TRIGGER request's synchronizer, built from release 1.1's spare flops
[[crossing]]
scheme = "synchroniser"
from = ["spare_control_02_flop_0"]
to = ["spare_capture_02_flop_0"]
reason = "TRIGGER is held until the hclk side sees the capture running, far longer than two clk_div4 cycles; it reaches clk_div4 through its own two spare flops"
