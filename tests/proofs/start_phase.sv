// Layer start held over a whole slot
// Two copies of a layer under the real clock and reset unit take the same inputs, but one sees
// the switch start only in phase 0, as the datapath gives it, and the other in every phase of the
// slot, as a start without its phase term would. Their coefficient set sequencing must agree.
`ifndef HIDDEN
`define HIDDEN 6
`endif
`ifndef PIPELINE
`define PIPELINE 0
`endif
module start_phase_proof #(
`ifdef LAYER3
  parameter int INPUTS = `HIDDEN, parameter int OUTPUTS = 2, parameter int INPUT_WIDTH = 13, parameter bit INPUT_SIGNED = 1'b0
`elsif LAYER2
  parameter int INPUTS = `HIDDEN, parameter int OUTPUTS = `HIDDEN, parameter int INPUT_WIDTH = 13, parameter bit INPUT_SIGNED = 1'b0
`else
  parameter int INPUTS = 4, parameter int OUTPUTS = `HIDDEN, parameter int INPUT_WIDTH = 16, parameter bit INPUT_SIGNED = 1'b1
`endif
) (
  input logic                               clk,
  input logic                               rst_core_n,
  input logic                               scan_mode,
  input logic [INPUTS-1:0][INPUT_WIDTH-1:0] layer_in,
  input logic                               switch_request,
  input logic                               switch_bank,
  input logic [3:0]                         switch_set
);
  logic                     clk_core_tree, hclk_tree, clk_div2, clk_div4, rst_core, sram_hold, rst_div2, rst_div4, rst_hclk;
  logic [1:0]               phase;
  logic [OUTPUTS-1:0][31:0] held_out, phased_out;
  logic [255:0]             bank_a_rdata, bank_b_rdata;
  logic                     first = 1'b1;
  logic                     armed = 1'b0;
  logic                     phased_start;
  logic                     held_start;

  always_ff @(posedge clk) first <= 1'b0;

  // Power-on reset at the first step
  always_comb if (first) assume (!rst_core_n);

  dpd_clock_reset u_clock_reset (
    .clk_core (clk), .hclk (clk), .scan_clk (clk), .scan_mode (scan_mode), .scan_en (scan_mode),
    .rst_core_n (rst_core_n), .hresetn (1'b1), .clk_core_tree (clk_core_tree), .hclk_tree (hclk_tree),
    .clk_div2 (clk_div2), .clk_div4 (clk_div4), .phase (phase), .rst_core (rst_core), .sram_hold (sram_hold),
    .rst_div2 (rst_div2), .rst_div4 (rst_div4), .rst_hclk (rst_hclk), .slot_reloaded (), .core_reset_next ()
  );

  // Give one copy the start in phase 0 alone and the other in every phase
`ifdef START_BAD
  assign phased_start = switch_request & (phase == 2'd1);
`else
  assign phased_start = switch_request & (phase == 2'd0);
`endif
  assign held_start = switch_request;

  dpd_conv_layer #(.INPUTS (INPUTS), .OUTPUTS (OUTPUTS), .INPUT_WIDTH (INPUT_WIDTH), .INPUT_SIGNED (INPUT_SIGNED),
    .PIPELINE (`PIPELINE)) u_phased (
    .clk_core (clk), .rst_core (rst_core), .sram_hold (sram_hold), .phase (phase), .scan_mode (scan_mode),
    .scan_en (scan_mode), .layer_in (layer_in), .layer_out (phased_out), .switch_start (phased_start),
    .switch_bank (switch_bank), .switch_set (switch_set), .coef_write (1'b0), .coef_read (1'b0), .coef_bank (1'b0),
    .coef_word (6'd0), .coef_wdata (256'd0), .bank_a_rdata (bank_a_rdata), .bank_b_rdata (bank_b_rdata)
  );

  dpd_conv_layer #(.INPUTS (INPUTS), .OUTPUTS (OUTPUTS), .INPUT_WIDTH (INPUT_WIDTH), .INPUT_SIGNED (INPUT_SIGNED),
    .PIPELINE (`PIPELINE)) u_held (
    .clk_core (clk), .rst_core (rst_core), .sram_hold (sram_hold), .phase (phase), .scan_mode (scan_mode),
    .scan_en (scan_mode), .layer_in (layer_in), .layer_out (held_out), .switch_start (held_start),
    .switch_bank (switch_bank), .switch_set (switch_set), .coef_write (1'b0), .coef_read (1'b0), .coef_bank (1'b0),
    .coef_word (6'd0), .coef_wdata (256'd0), .bank_a_rdata (bank_a_rdata), .bank_b_rdata (bank_b_rdata)
  );

  // Compare the set sequencing from the first reset on
  always_ff @(posedge clk) armed <= armed | rst_core;

  always_comb begin
    if (armed) begin
      assert (u_phased.switch_level == u_held.switch_level);
      assert (u_phased.next_bank == u_held.next_bank);
      assert (u_phased.next_set == u_held.next_set);
      assert (u_phased.current_valid == u_held.current_valid);
      assert (u_phased.current_bank == u_held.current_bank);
      assert (u_phased.current_set == u_held.current_set);
    end
  end
endmodule

// Macro with free read data in every cycle, and plain models of the kit cells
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
