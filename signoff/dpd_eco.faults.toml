# Faults of the metal-only change

# A connection that the ECO script leaves out: the synchronized TRIGGER never reaches the start
# gate. The routed netlist then differs from the changed RTL. The layout stages of the change run
# again on release 1.1's database, which the copy must hold.
[[fault]]
name = "eco_trigger_start_left_out"
patch = "tests/faults/eco_trigger_start_left_out.patch"
build = "make build/eco/layout/6_final.odb build/eco/layout/6_final.gds ECO_BASE_DEPS="
fails = "equiv"
needs = ["build/layout/6_final.odb", "build/layout/6_final.gds", "build/layout/6_final.def"]

# A used spare flop resized or moved, which base masks would have to follow
[[fault]]
name = "eco_spare_resized"
build = "python3 tests/faults/eco_spare_changed.py build/eco/layout/6_final.def spare_control_02_flop_0 resize"
fails = "frozen"
needs = ["build/layout/6_final.def", "build/eco/layout/6_final.def"]

[[fault]]
name = "eco_spare_moved"
build = "python3 tests/faults/eco_spare_changed.py build/eco/layout/6_final.def spare_capture_02_flop_1 move"
fails = "frozen"
needs = ["build/layout/6_final.def", "build/eco/layout/6_final.def"]
