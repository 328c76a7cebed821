# Campobasso-DPD three-channel derivative sign-off configuration
include = ["signoff/dpd_h3.limits.toml", "signoff/dpd.common.toml"]
design = "design_dpd_h3.json"
patience = 3

[files]
synth = "build/dpd_h3/synth/dpd_h3.v"
def = "build/dpd_h3/layout/6_final.def"
gds = "build/dpd_h3/layout/6_final.gds"

# The derivative's power budget at TT on its workload run, the whole run with no window
[[goal]]
figure = "power_mw"
max = 95
