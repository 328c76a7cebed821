// Datapath bench sources
../../sim/fakeram7_64x256.sv
../../rtl/dpd_clk_gate.sv
../../rtl/dpd_sram_64x256.sv
../../rtl/dpd_conv_layer.sv
../../rtl/dpd_feature.sv
../../rtl/dpd_activation.sv
../../rtl/dpd_output_stage.sv
../../rtl/dpd_datapath.sv
datapath_tb.sv
