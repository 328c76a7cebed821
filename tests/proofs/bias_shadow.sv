// Bias constant shadow of the inverted-output mutant
// The sign-off's mutant inverts the register's output for every reader, the hold path of its own
// enable among them. BIAS_READ_ONLY inverts it at the accumulator alone.
`ifndef PIPELINE
`define PIPELINE 0
`endif
`ifndef MUTANT_OUTPUT
`define MUTANT_OUTPUT 1
`endif
`ifndef MUTANT_BIT
`define MUTANT_BIT 5
`endif
module bias_shadow #(
  parameter int OUTPUTS = 6
) (
  input logic                     clk_core,
  input logic                     bias_clk,
  input logic                     rst_core,
  input logic [1:0]               layer_phase,
  input logic [OUTPUTS-1:0][15:0] bias_stream,
  input logic [3:0]               scale_stream,
  input logic [OUTPUTS-1:0][31:0] bias_constant
);
  logic [OUTPUTS-1:0][31:0] mask;
  logic [OUTPUTS-1:0][31:0] rounded;
  logic [OUTPUTS-1:0][31:0] stored;
  logic [OUTPUTS-1:0][31:0] seen;
  logic                     armed = 1'b0;
  logic                     loaded = 1'b0;

  for (genvar o = 0; o < OUTPUTS; o++) begin : g_output
    logic signed [31:0] extended;

    // Invert one bit of one output, or every bit of every output
`ifdef EVERY_BIT
    assign mask[o] = '1;
`else
    assign mask[o] = (o == `MUTANT_OUTPUT) ? 32'd1 << `MUTANT_BIT : 32'd0;
`endif

    // Round the bias as the layer does
    assign extended = {{15{bias_stream[o][15]}}, bias_stream[o], 1'b1};
    assign rounded[o] = (extended <<< scale_stream) >>> 1;

    assign seen[o] = stored[o] ^ mask[o];

    always_ff @(posedge bias_clk) begin
      if (layer_phase == 2'd0) begin
        stored[o] <= rounded[o];
      end else begin
`ifdef BIAS_READ_ONLY
        stored[o] <= stored[o];
`else
        stored[o] <= seen[o];
`endif
      end
    end
  end

  // Arm at the first reset, and count as loaded from the first load after it
  always_ff @(posedge clk_core) begin
    armed <= armed | rst_core;
    loaded <= loaded | (armed && layer_phase == 2'd0);
  end

  // The accumulators read the bias constants only in preload cycles, which are phase-2 cycles
  always_comb begin
`ifdef NO_RESET_GUARD
    if (loaded && layer_phase == 2'd2) begin
`else
    if (armed && !rst_core && layer_phase == 2'd2) begin
`endif
      assert (seen == bias_constant);
    end
  end
endmodule

bind dpd_conv_layer bias_shadow #(.OUTPUTS (OUTPUTS)) u_bias_shadow (.*);

// Real clock and reset unit driving one layer (layer 2 unless LAYER1 or LAYER3); one formal clock stands for clk_core, hclk and scan_clk
`ifndef HIDDEN
`define HIDDEN 6
`endif
module bias_proof #(
`ifdef LAYER1
  parameter int INPUTS = 4, parameter int OUTPUTS = `HIDDEN, parameter int INPUT_WIDTH = 16, parameter bit INPUT_SIGNED = 1'b1
`elsif LAYER3
  parameter int INPUTS = `HIDDEN, parameter int OUTPUTS = 2, parameter int INPUT_WIDTH = 13, parameter bit INPUT_SIGNED = 1'b0
`else
  parameter int INPUTS = `HIDDEN, parameter int OUTPUTS = `HIDDEN, parameter int INPUT_WIDTH = 13, parameter bit INPUT_SIGNED = 1'b0
`endif
) (
  input logic                               clk,
  input logic                               rst_core_n,
  input logic                               scan_mode,
  input logic [INPUTS-1:0][INPUT_WIDTH-1:0] layer_in,
  input logic                               switch_start,
  input logic                               switch_bank,
  input logic [3:0]                         switch_set
);
  logic                     clk_core_tree, hclk_tree, clk_div2, clk_div4, rst_core, sram_hold, rst_div2, rst_div4, rst_hclk;
  logic [1:0]               phase;
  logic [OUTPUTS-1:0][31:0] layer_out;
  logic [255:0]             bank_a_rdata, bank_b_rdata;
  logic                     first = 1'b1;

  always_ff @(posedge clk) first <= 1'b0;

  // Power-on reset at the first step
  always_comb if (first) assume (!rst_core_n);

  dpd_clock_reset u_clock_reset (
    .clk_core (clk), .hclk (clk), .scan_clk (clk), .scan_mode (scan_mode), .scan_en (scan_mode),
    .rst_core_n (rst_core_n), .hresetn (1'b1), .clk_core_tree (clk_core_tree), .hclk_tree (hclk_tree),
    .clk_div2 (clk_div2), .clk_div4 (clk_div4), .phase (phase), .rst_core (rst_core), .sram_hold (sram_hold),
    .rst_div2 (rst_div2), .rst_div4 (rst_div4), .rst_hclk (rst_hclk), .slot_reloaded (), .core_reset_next ()
  );

  dpd_conv_layer #(.INPUTS (INPUTS), .OUTPUTS (OUTPUTS), .INPUT_WIDTH (INPUT_WIDTH), .INPUT_SIGNED (INPUT_SIGNED),
    .PIPELINE (`PIPELINE)) u_layer (
    .clk_core (clk), .rst_core (rst_core), .sram_hold (sram_hold), .phase (phase), .scan_mode (scan_mode),
    .scan_en (scan_mode), .layer_in (layer_in), .layer_out (layer_out), .switch_start (switch_start),
    .switch_bank (switch_bank), .switch_set (switch_set), .coef_write (1'b0), .coef_read (1'b0), .coef_bank (1'b0),
    .coef_word (6'd0), .coef_wdata (256'd0), .bank_a_rdata (bank_a_rdata), .bank_b_rdata (bank_b_rdata)
  );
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
