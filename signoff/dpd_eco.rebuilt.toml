# Committed hand-off views of release 1.2, each equal to the one that make eco-views writes
[[rebuilt]]
committed = "views/1.2/dpd.lef"
built = "build/eco/layout/views/dpd.lef"

[[rebuilt]]
committed = "views/1.2/dpd_ss.lib"
built = "build/eco/layout/views/dpd_ss.lib"

[[rebuilt]]
committed = "views/1.2/dpd_tt.lib"
built = "build/eco/layout/views/dpd_tt.lib"

[[rebuilt]]
committed = "views/1.2/dpd_ff.lib"
built = "build/eco/layout/views/dpd_ff.lib"

[[rebuilt]]
committed = "views/1.2/dpd_scan_shift_ss.lib"
built = "build/eco/layout/views/dpd_scan_shift_ss.lib"

[[rebuilt]]
committed = "views/1.2/MANIFEST.txt"
built = "build/eco/layout/views/MANIFEST.txt"

# The abstract of release 1.2 equals release 1.1's
[[rebuilt]]
committed = "views/1.1/dpd.lef"
built = "build/eco/layout/views/dpd.lef"
