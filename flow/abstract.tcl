# Block abstract

set layout_dir $::env(LAYOUT_DIR)
read_db $layout_dir/6_final.odb

# Write the abstract LEF
# Each layer in use is blocked over the whole block. Obstructions grown from the routed shapes
# would leave gaps that a top could route through, and that a metal-only change could fill.
write_abstract_lef -bloat_occupied_layers $::env(VIEW_FILE)
puts "Views: abstract $::env(VIEW_FILE)"
