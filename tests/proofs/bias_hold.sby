[tasks]
layer3_h3
every_layer1_h3
every_layer2_h3
every_layer3_h3
every_layer1
every_layer2
every_layer3
read_only_h3
during_reset_h3
layer3_491

[options]
multiclock on
mode prove

[engines]
abc pdr

[script]
layer3_h3: read_slang --top bias_proof -D LAYER3 -D HIDDEN=3 dpd_reset_sync.sv dpd_clk_gate.sv dpd_clk_mux.sv dpd_clock_reset.sv dpd_conv_layer.sv bias_shadow.sv
every_layer1_h3: read_slang --top bias_proof -D EVERY_BIT -D LAYER1 -D HIDDEN=3 dpd_reset_sync.sv dpd_clk_gate.sv dpd_clk_mux.sv dpd_clock_reset.sv dpd_conv_layer.sv bias_shadow.sv
every_layer2_h3: read_slang --top bias_proof -D EVERY_BIT -D HIDDEN=3 dpd_reset_sync.sv dpd_clk_gate.sv dpd_clk_mux.sv dpd_clock_reset.sv dpd_conv_layer.sv bias_shadow.sv
every_layer3_h3: read_slang --top bias_proof -D EVERY_BIT -D LAYER3 -D HIDDEN=3 dpd_reset_sync.sv dpd_clk_gate.sv dpd_clk_mux.sv dpd_clock_reset.sv dpd_conv_layer.sv bias_shadow.sv
every_layer1: read_slang --top bias_proof -D EVERY_BIT -D LAYER1 dpd_reset_sync.sv dpd_clk_gate.sv dpd_clk_mux.sv dpd_clock_reset.sv dpd_conv_layer.sv bias_shadow.sv
every_layer2: read_slang --top bias_proof -D EVERY_BIT dpd_reset_sync.sv dpd_clk_gate.sv dpd_clk_mux.sv dpd_clock_reset.sv dpd_conv_layer.sv bias_shadow.sv
every_layer3: read_slang --top bias_proof -D EVERY_BIT -D LAYER3 dpd_reset_sync.sv dpd_clk_gate.sv dpd_clk_mux.sv dpd_clock_reset.sv dpd_conv_layer.sv bias_shadow.sv
read_only_h3: read_slang --top bias_proof -D BIAS_READ_ONLY -D LAYER3 -D HIDDEN=3 dpd_reset_sync.sv dpd_clk_gate.sv dpd_clk_mux.sv dpd_clock_reset.sv dpd_conv_layer.sv bias_shadow.sv
during_reset_h3: read_slang --top bias_proof -D NO_RESET_GUARD -D LAYER3 -D HIDDEN=3 dpd_reset_sync.sv dpd_clk_gate.sv dpd_clk_mux.sv dpd_clock_reset.sv dpd_conv_layer.sv bias_shadow.sv
layer3_491: read_slang --top bias_proof -D LAYER3 -D PIPELINE=1 dpd_reset_sync.sv dpd_clk_gate.sv dpd_clk_mux.sv dpd_clock_reset.sv dpd_conv_layer.sv bias_shadow.sv
prep -top bias_proof

[files]
../../rtl/dpd_reset_sync.sv
../../rtl/dpd_clk_gate.sv
../../rtl/dpd_clk_mux.sv
../../rtl/dpd_clock_reset.sv
../../rtl/dpd_conv_layer.sv
bias_shadow.sv
