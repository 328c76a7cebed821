# Campobasso-DPD 491.52 Msample/s grade sign-off configuration
include = ["signoff/dpd_491.limits.toml", "signoff/dpd_491.common.toml", "signoff/dpd_491.power.toml",
  "signoff/dpd_491.rebuilt.toml", "signoff/dpd_491.faults.toml"]
design = "design_dpd_491.json"
patience = 3

[files]
synth = "build/dpd_491/synth/dpd_491.v"
def = "build/dpd_491/layout/6_final.def"
gds = "build/dpd_491/layout/6_final.gds"

# The grade's outline from its floorplan candidates: a die of 259.362 x 168.480 um (43,697.3 um2),
# between revision B's and release 1.0's, the least of the candidates that kept timing margin
# and the specification's starting utilization of 66%
[[goal]]
figure = "die_area_um2"
max = 43698

# The grade's power budget at TT on its workload run, the whole run with no window: revision B's
# 112 mW goal at the same energy per sample
[[goal]]
figure = "power_mw"
max = 150
