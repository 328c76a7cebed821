// Convolution layer bench sources
../../sim/fakeram7_64x256.sv
../../rtl/dpd_clk_gate.sv
../../rtl/dpd_sram_64x256.sv
../../rtl/dpd_conv_layer.sv
conv_layer_tb.sv
