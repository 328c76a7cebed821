[tasks]
layer1
layer1_h3
layer1_491
bad

[options]
multiclock on
mode prove

[engines]
abc pdr

[script]
layer1: read_slang --top start_phase_proof -D LAYER1 dpd_reset_sync.sv dpd_clk_gate.sv dpd_clk_mux.sv dpd_clock_reset.sv dpd_conv_layer.sv start_phase.sv
layer1_h3: read_slang --top start_phase_proof -D LAYER1 -D HIDDEN=3 dpd_reset_sync.sv dpd_clk_gate.sv dpd_clk_mux.sv dpd_clock_reset.sv dpd_conv_layer.sv start_phase.sv
layer1_491: read_slang --top start_phase_proof -D LAYER1 -D PIPELINE=1 dpd_reset_sync.sv dpd_clk_gate.sv dpd_clk_mux.sv dpd_clock_reset.sv dpd_conv_layer.sv start_phase.sv
bad: read_slang --top start_phase_proof -D LAYER1 -D START_BAD dpd_reset_sync.sv dpd_clk_gate.sv dpd_clk_mux.sv dpd_clock_reset.sv dpd_conv_layer.sv start_phase.sv
prep -top start_phase_proof

[files]
../../rtl/dpd_reset_sync.sv
../../rtl/dpd_clk_gate.sv
../../rtl/dpd_clk_mux.sv
../../rtl/dpd_clock_reset.sv
../../rtl/dpd_conv_layer.sv
start_phase.sv
