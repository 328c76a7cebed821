# Committed hand-off views of the ten-macro derivative, each equal to the one that make views writes
[[rebuilt]]
committed = "views/3.4/dpd_m10/dpd_m10.lef"
built = "build/dpd_m10/layout/views/dpd_m10.lef"

[[rebuilt]]
committed = "views/3.4/dpd_m10/dpd_m10_ss.lib"
built = "build/dpd_m10/layout/views/dpd_m10_ss.lib"

[[rebuilt]]
committed = "views/3.4/dpd_m10/dpd_m10_tt.lib"
built = "build/dpd_m10/layout/views/dpd_m10_tt.lib"

[[rebuilt]]
committed = "views/3.4/dpd_m10/dpd_m10_ff.lib"
built = "build/dpd_m10/layout/views/dpd_m10_ff.lib"

[[rebuilt]]
committed = "views/3.4/dpd_m10/dpd_m10_scan_shift_ss.lib"
built = "build/dpd_m10/layout/views/dpd_m10_scan_shift_ss.lib"

[[rebuilt]]
committed = "views/3.4/dpd_m10/MANIFEST.txt"
built = "build/dpd_m10/layout/views/MANIFEST.txt"
