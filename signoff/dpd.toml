# Campobasso-DPD sign-off configuration
include = ["signoff/dpd.limits.toml", "signoff/dpd.common.toml", "signoff/dpd.power.toml", "signoff/dpd.rebuilt.toml",
  "signoff/dpd.faults.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/synth/dpd.v"
def = "build/layout/6_final.def"
gds = "build/layout/6_final.gds"
