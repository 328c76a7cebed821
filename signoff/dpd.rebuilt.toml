# Committed hand-off views, each equal to the one that make views writes
[[rebuilt]]
committed = "views/3.4/dpd/dpd.lef"
built = "build/layout/views/dpd.lef"

[[rebuilt]]
committed = "views/3.4/dpd/dpd_ss.lib"
built = "build/layout/views/dpd_ss.lib"

[[rebuilt]]
committed = "views/3.4/dpd/dpd_tt.lib"
built = "build/layout/views/dpd_tt.lib"

[[rebuilt]]
committed = "views/3.4/dpd/dpd_ff.lib"
built = "build/layout/views/dpd_ff.lib"

[[rebuilt]]
committed = "views/3.4/dpd/dpd_scan_shift_ss.lib"
built = "build/layout/views/dpd_scan_shift_ss.lib"

[[rebuilt]]
committed = "views/3.4/dpd/MANIFEST.txt"
built = "build/layout/views/MANIFEST.txt"

# Revision B keeps release 1.1's abstract
[[rebuilt]]
committed = "views/1.1/dpd.lef"
built = "build/layout/views/dpd.lef"
