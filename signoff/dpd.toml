# Campobasso-DPD sign-off configuration
include = ["signoff/dpd.limits.toml", "signoff/dpd.common.toml", "signoff/dpd.power.toml", "signoff/dpd.rebuilt.toml",
  "signoff/dpd.faults.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/synth/dpd.v"
def = "build/layout/6_final.def"
gds = "build/layout/6_final.gds"

# Revision B holds release 1.1's outline: a die of 254.826 x 159.840 um (40,731.4 um2)
[[goal]]
figure = "die_area_um2"
max = 40732

# Revision B's power budget at TT on the workload run, the whole run with no window
[[goal]]
figure = "power_mw"
max = 112
