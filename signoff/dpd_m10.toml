# Campobasso-DPD ten-macro derivative sign-off configuration
include = ["signoff/dpd_m10.limits.toml", "signoff/dpd_m10.common.toml", "signoff/dpd_m10.power.toml",
  "signoff/dpd_m10.rebuilt.toml", "signoff/dpd_m10.faults.toml"]
design = "design_dpd_m10.json"
patience = 3

[files]
synth = "build/dpd_m10/synth/dpd_m10.v"
def = "build/dpd_m10/layout/6_final.def"
gds = "build/dpd_m10/layout/6_final.gds"

# The derivative holds revision B's outline: a die of 254.826 x 159.840 um (40,731.4 um2)
[[goal]]
figure = "die_area_um2"
max = 40732

# Revision B's power at TT on the workload run, the whole run with no window (run 25)
[[goal]]
figure = "power_mw"
max = 104.4
