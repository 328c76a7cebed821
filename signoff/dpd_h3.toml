# Campobasso-DPD three-channel derivative sign-off configuration
include = ["signoff/dpd_h3.limits.toml", "signoff/dpd.common.toml", "signoff/dpd_h3.power.toml",
  "signoff/dpd_h3.rebuilt.toml", "signoff/dpd_h3.faults.toml"]
design = "design_dpd_h3.json"
patience = 3

[files]
synth = "build/dpd_h3/synth/dpd_h3.v"
def = "build/dpd_h3/layout/6_final.def"
gds = "build/dpd_h3/layout/6_final.gds"

# The derivative's outline from its floorplan candidates: a die of 245.862 x 155.520 um
# (38,236.5 um2), the least core height that stacks the macro rows and the coefficient band
# with 14 um channels
[[goal]]
figure = "die_area_um2"
max = 38237

# The derivative's power budget at TT on its workload run, the whole run with no window
[[goal]]
figure = "power_mw"
max = 95
