# Committed hand-off views of the derivative, each equal to the one that make views writes
[[rebuilt]]
committed = "views/3.4/dpd_h3/dpd_h3.lef"
built = "build/dpd_h3/layout/views/dpd_h3.lef"

[[rebuilt]]
committed = "views/3.4/dpd_h3/dpd_h3_ss.lib"
built = "build/dpd_h3/layout/views/dpd_h3_ss.lib"

[[rebuilt]]
committed = "views/3.4/dpd_h3/dpd_h3_tt.lib"
built = "build/dpd_h3/layout/views/dpd_h3_tt.lib"

[[rebuilt]]
committed = "views/3.4/dpd_h3/dpd_h3_ff.lib"
built = "build/dpd_h3/layout/views/dpd_h3_ff.lib"

[[rebuilt]]
committed = "views/3.4/dpd_h3/dpd_h3_scan_shift_ss.lib"
built = "build/dpd_h3/layout/views/dpd_h3_scan_shift_ss.lib"

[[rebuilt]]
committed = "views/3.4/dpd_h3/MANIFEST.txt"
built = "build/dpd_h3/layout/views/MANIFEST.txt"
