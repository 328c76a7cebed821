# Committed hand-off views of the grade, each equal to the one that make views writes
[[rebuilt]]
committed = "views/3.5/dpd_491/dpd_491.lef"
built = "build/dpd_491/layout/views/dpd_491.lef"

[[rebuilt]]
committed = "views/3.5/dpd_491/dpd_491_ss.lib"
built = "build/dpd_491/layout/views/dpd_491_ss.lib"

[[rebuilt]]
committed = "views/3.5/dpd_491/dpd_491_tt.lib"
built = "build/dpd_491/layout/views/dpd_491_tt.lib"

[[rebuilt]]
committed = "views/3.5/dpd_491/dpd_491_ff.lib"
built = "build/dpd_491/layout/views/dpd_491_ff.lib"

[[rebuilt]]
committed = "views/3.5/dpd_491/dpd_491_scan_shift_ss.lib"
built = "build/dpd_491/layout/views/dpd_491_scan_shift_ss.lib"

[[rebuilt]]
committed = "views/3.5/dpd_491/MANIFEST.txt"
built = "build/dpd_491/layout/views/MANIFEST.txt"
