[tasks]
layer1
layer2
layer3
layer1_h3
layer2_h3
layer3_h3
layer1_491
layer2_491
layer3_491
bad
during_reset

[options]
multiclock on
mode prove

[engines]
abc pdr

[script]
layer1: read_slang --top scale_proof -D LAYER1 dpd_reset_sync.sv dpd_clk_gate.sv dpd_clk_mux.sv dpd_clock_reset.sv dpd_conv_layer.sv scale_shadow.sv
layer2: read_slang --top scale_proof dpd_reset_sync.sv dpd_clk_gate.sv dpd_clk_mux.sv dpd_clock_reset.sv dpd_conv_layer.sv scale_shadow.sv
during_reset: read_slang --top scale_proof -D NO_RESET_GUARD dpd_reset_sync.sv dpd_clk_gate.sv dpd_clk_mux.sv dpd_clock_reset.sv dpd_conv_layer.sv scale_shadow.sv
layer3: read_slang --top scale_proof -D LAYER3 dpd_reset_sync.sv dpd_clk_gate.sv dpd_clk_mux.sv dpd_clock_reset.sv dpd_conv_layer.sv scale_shadow.sv
bad: read_slang --top scale_proof -D SHADOW_BAD dpd_reset_sync.sv dpd_clk_gate.sv dpd_clk_mux.sv dpd_clock_reset.sv dpd_conv_layer.sv scale_shadow.sv
layer1_h3: read_slang --top scale_proof -D LAYER1 -D HIDDEN=3 dpd_reset_sync.sv dpd_clk_gate.sv dpd_clk_mux.sv dpd_clock_reset.sv dpd_conv_layer.sv scale_shadow.sv
layer2_h3: read_slang --top scale_proof -D HIDDEN=3 dpd_reset_sync.sv dpd_clk_gate.sv dpd_clk_mux.sv dpd_clock_reset.sv dpd_conv_layer.sv scale_shadow.sv
layer3_h3: read_slang --top scale_proof -D LAYER3 -D HIDDEN=3 dpd_reset_sync.sv dpd_clk_gate.sv dpd_clk_mux.sv dpd_clock_reset.sv dpd_conv_layer.sv scale_shadow.sv
layer1_491: read_slang --top scale_proof -D LAYER1 -D PIPELINE=1 dpd_reset_sync.sv dpd_clk_gate.sv dpd_clk_mux.sv dpd_clock_reset.sv dpd_conv_layer.sv scale_shadow.sv
layer2_491: read_slang --top scale_proof -D PIPELINE=1 dpd_reset_sync.sv dpd_clk_gate.sv dpd_clk_mux.sv dpd_clock_reset.sv dpd_conv_layer.sv scale_shadow.sv
layer3_491: read_slang --top scale_proof -D LAYER3 -D PIPELINE=1 dpd_reset_sync.sv dpd_clk_gate.sv dpd_clk_mux.sv dpd_clock_reset.sv dpd_conv_layer.sv scale_shadow.sv
prep -top scale_proof

[files]
../../rtl/dpd_reset_sync.sv
../../rtl/dpd_clk_gate.sv
../../rtl/dpd_clk_mux.sv
../../rtl/dpd_clock_reset.sv
../../rtl/dpd_conv_layer.sv
scale_shadow.sv
