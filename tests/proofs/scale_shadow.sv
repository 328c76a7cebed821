// Shadow of the scale registers as mutants 105 and 114 leave them, checked against the layer's own
// Pipeline cycles added to each layer: none for revision B, one for the grade (-D PIPELINE=1)
`ifndef PIPELINE
`define PIPELINE 0
`endif
module scale_shadow (
  input logic       clk_core,
  input logic       rst_core,
  input logic [1:0] layer_phase,
  input logic [3:0] scale_stream,
  input logic [3:0] scale_result
);
  logic [3:0] sample_inverted;
  logic [3:0] result_inverted;
  logic [3:0] sample_always;
  logic [3:0] result_always;
  logic       armed = 1'b0;

  always_ff @(posedge clk_core) begin
    if (!(layer_phase == 2'd0)) sample_inverted <= scale_stream;
    if (layer_phase == 2'd0) result_inverted <= sample_inverted;
`ifdef SHADOW_BAD
    // Bad input for the proof: the result register, not the sample register, loads in every cycle
    if (layer_phase == 2'd0) sample_always <= scale_stream;
    result_always <= sample_always;
`else
    sample_always <= scale_stream;
    if (layer_phase == 2'd0) result_always <= sample_always;
`endif
    armed <= armed | rst_core;
  end

  // scale_result is read only in phase-2 cycles (phase 3 on the grade), by the layer_out registers
  always_comb begin
`ifdef NO_RESET_GUARD
    if (armed && layer_phase == 2'(2 + `PIPELINE)) begin
`else
    if (armed && !rst_core && layer_phase == 2'(2 + `PIPELINE)) begin
`endif
      assert (result_inverted == scale_result);
      assert (result_always == scale_result);
    end
  end
endmodule

bind dpd_conv_layer scale_shadow u_scale_shadow (.*);

// Real clock and reset unit driving one layer (layer 2 unless LAYER1 or LAYER3); one formal clock stands for clk_core, hclk and scan_clk
// Hidden channels: six for revision B, three for the derivative (-D HIDDEN=3)
`ifndef HIDDEN
`define HIDDEN 6
`endif
module scale_proof #(
`ifdef LAYER1
  parameter int INPUTS = 4, parameter int OUTPUTS = `HIDDEN, parameter int INPUT_WIDTH = 16, parameter bit INPUT_SIGNED = 1'b1
`elsif LAYER3
  parameter int INPUTS = `HIDDEN, parameter int OUTPUTS = 2, parameter int INPUT_WIDTH = 13, parameter bit INPUT_SIGNED = 1'b0
`else
  parameter int INPUTS = `HIDDEN, parameter int OUTPUTS = `HIDDEN, parameter int INPUT_WIDTH = 13, parameter bit INPUT_SIGNED = 1'b0
`endif
) (
  input logic                  clk,
  input logic                  rst_core_n,
  input logic                  scan_mode,
  input logic [INPUTS-1:0][INPUT_WIDTH-1:0] layer_in,
  input logic                  switch_start,
  input logic                  switch_bank,
  input logic [3:0]            switch_set
);
  logic       clk_core_tree, hclk_tree, clk_div2, clk_div4, rst_core, rst_div2, rst_div4, rst_hclk;
  logic [1:0] phase;
  logic [OUTPUTS-1:0][31:0] layer_out;
  logic [255:0] bank_a_rdata, bank_b_rdata;
  logic first = 1'b1;

  always_ff @(posedge clk) first <= 1'b0;

  // Power-on reset at the first step
  always_comb if (first) assume (!rst_core_n);

  dpd_clock_reset u_clock_reset (
    .clk_core (clk), .hclk (clk), .scan_clk (clk), .scan_mode (scan_mode), .scan_en (scan_mode),
    .rst_core_n (rst_core_n), .hresetn (1'b1), .clk_core_tree (clk_core_tree), .hclk_tree (hclk_tree),
    .clk_div2 (clk_div2), .clk_div4 (clk_div4), .phase (phase), .rst_core (rst_core), .rst_div2 (rst_div2),
    .rst_div4 (rst_div4), .rst_hclk (rst_hclk)
  );

  dpd_conv_layer #(.INPUTS (INPUTS), .OUTPUTS (OUTPUTS), .INPUT_WIDTH (INPUT_WIDTH), .INPUT_SIGNED (INPUT_SIGNED),
    .PIPELINE (`PIPELINE)) u_layer (
    .clk_core (clk), .rst_core (rst_core), .phase (phase), .scan_mode (scan_mode), .scan_en (scan_mode), .layer_in (layer_in),
    .layer_out (layer_out), .switch_start (switch_start), .switch_bank (switch_bank), .switch_set (switch_set),
    .coef_write (1'b0), .coef_read (1'b0), .coef_bank (1'b0), .coef_word (6'd0), .coef_wdata (256'd0),
    .bank_a_rdata (bank_a_rdata), .bank_b_rdata (bank_b_rdata)
  );
endmodule

// Macro with free read data in every cycle, and plain models of the kit cells outside the proof's cone
module dpd_sram_64x256 (input logic clk, input logic scan_mode, input logic enable, input logic write,
  input logic [5:0] address, input logic [255:0] write_data, output logic [255:0] read_data);
  (* anyseq *) logic [255:0] free_data;
  assign read_data = free_data;
endmodule
module ICGx2_ASAP7_75t_R (output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  assign GCLK = CLK & (ENA | SE);
endmodule
module AO22x2_ASAP7_75t_R (output wire Y, input wire A1, input wire A2, input wire B1, input wire B2);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule
module INVx2_ASAP7_75t_R (output wire Y, input wire A);
  assign Y = ~A;
endmodule
