// Datapath

module dpd_datapath #(
  parameter int HIDDEN = 6,
  parameter int PIPELINE = 0
) (
  input  logic         clk_core,
  input  logic         clk_div2,
  input  logic         clk_div4,
  input  logic         rst_core,
  input  logic         sram_hold,
  input  logic         rst_div2,
  input  logic         rst_div4,
  input  logic         slot_reloaded,
  input  logic [1:0]   phase,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic         tx_in_valid,
  input  logic [31:0]  tx_in_data,
  output logic         tx_out_valid,
  output logic [31:0]  tx_out_data,
  output logic [15:0]  slot,
  input  logic         coef_write,
  input  logic         coef_read,
  input  logic [1:0]   coef_layer,
  input  logic         coef_bank,
  input  logic [5:0]   coef_word,
  input  logic [255:0] coef_wdata,
  output logic [255:0] coef_rdata,
  output logic         coef_rdata_valid,
  input  logic         activate,
  input  logic         activate_bank,
  input  logic [3:0]   activate_set,
  output logic         activation_pending,
  output logic [15:0]  boundary_slot,
  output logic         active_valid,
  output logic         active_bank,
  output logic [3:0]   active_set
);

  // Input port registers
  logic        input_valid;
  logic [31:0] input_data;

  // Leave the valid flop without reset so that it takes the sample at the first edge after
  // reset. The delay line behind it is reset and drops whatever the flop held before.
  always_ff @(posedge clk_div4) begin
    input_valid <= tx_in_valid;
    input_data <= tx_in_data;
  end

  // Slot number
  always_ff @(posedge clk_div4) begin
    if (rst_div4) begin
      slot <= 16'd0;
    end else begin
      slot <= slot + 16'd1;
    end
  end

  // Latency in slots, from the input port register to the neighbour's capture
  // A pipeline cycle added to each layer costs half a slot, because layers 2 and 3 then
  // start on the next clk_div2 edge. Layer 3's result still waits for the clk_div4 edge.
  localparam int LATENCY = 8 + 2 * PIPELINE;
  localparam int VALID_STAGES = LATENCY - 2;

  // Valid delay line, one stage a slot before the output port register
  logic [VALID_STAGES:1] valid_delay;

  always_ff @(posedge clk_div4) begin
    if (rst_div4) begin
      valid_delay <= '0;
    end else begin
      valid_delay <= {valid_delay[VALID_STAGES-1:1], input_valid};
    end
  end

  // Activation sequencing
  logic [3:0] switch_count;
  logic       layer1_start;
  logic       layer2_start;
  logic       layer3_start;
  logic       switch_done;

  // Each layer starts its samples half a slot later for each added pipeline cycle, so
  // layer L begins its switch (L - 1) times that span after layer 1, on its own phase 0.
  localparam int LAYER_SPAN = 4 + PIPELINE;
  localparam logic [3:0] LAYER2_COUNT = 4'(2 + LAYER_SPAN / 2);
  localparam logic [1:0] LAYER2_PHASE = 2'(2 * (LAYER_SPAN % 2));
  localparam logic [3:0] LAYER3_COUNT = 4'(2 + LAYER_SPAN);
  localparam logic [3:0] DONE_COUNT = 4'(4 + LAYER_SPAN);

  assign layer1_start = activation_pending && phase == 2'd0 && switch_count == 4'd2;
  assign layer2_start = activation_pending && phase == LAYER2_PHASE && switch_count == LAYER2_COUNT;
  assign layer3_start = activation_pending && phase == 2'd0 && switch_count == LAYER3_COUNT;
  assign switch_done = activation_pending && phase == 2'd0 && switch_count == DONE_COUNT;

  // Fix the boundary four slots after the accept, and start layer 1 in slot accept + 2
  // The boundary has no reset, because the hclk side may still be taking it under a raised
  // acknowledge when a core reset begins.
  // The boundary loads under one enable, so it has a clock gate whose enable is that
  // load; scan_en opens it in scan shift.
  logic boundary_load;
  logic boundary_clk;

  assign boundary_load = activate & ~rst_core;

  dpd_clk_gate u_gate_boundary (
    .clk         (clk_core),
    .enable      (boundary_load),
    .test_enable (scan_en),
    .gated_clk   (boundary_clk)
  );

  always_ff @(posedge boundary_clk) begin
    if (boundary_load) begin
      boundary_slot <= slot + 16'd4;
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      activation_pending <= 1'b0;
      switch_count <= 4'd0;
      active_valid <= 1'b0;
      active_bank <= 1'b0;
      active_set <= 4'd0;
    end else if (activate) begin
      activation_pending <= 1'b1;
      switch_count <= (phase == 2'd3) ? 4'd1 : 4'd0;
      active_valid <= 1'b1;
      active_bank <= activate_bank;
      active_set <= activate_set;
    end else if (switch_done) begin
      activation_pending <= 1'b0;
    end else if (activation_pending && phase == 2'd3) begin
      switch_count <= switch_count + 4'd1;
    end
  end

  // Activations and commands arrive only while no activation is pending
  assert property (@(posedge clk_core) disable iff (rst_core)
                   (activate || coef_write || coef_read) |-> !activation_pending);

  // Network enable after core reset
  // Output B + 4 of the first activation leaves on edge accept + LATENCY + 7, so the flag
  // rises on edge accept + LATENCY + 6 and the compare matches first at accept + LATENCY + 5.
  // The compare takes enough slot bits that it cannot match earlier (four at eight slots).
  localparam int ENABLE_OFFSET = LATENCY + 5;
  localparam int ENABLE_BITS = $clog2(ENABLE_OFFSET + 2);

  logic [ENABLE_BITS-1:0] enable_slot;
  logic                   network_enabled;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      enable_slot <= '0;
    end else if (activate && !active_valid) begin
      enable_slot <= slot[ENABLE_BITS-1:0] + ENABLE_BITS'(ENABLE_OFFSET);
    end
  end

  always_ff @(posedge clk_div4) begin
    if (rst_div4) begin
      network_enabled <= 1'b0;
    end else if (active_valid && slot[ENABLE_BITS-1:0] == enable_slot) begin
      network_enabled <= 1'b1;
    end
  end

  // Coefficient commands
  logic [2:0] layer_write;
  logic [2:0] layer_read;

  for (genvar l = 0; l < 3; l++) begin : g_command
    assign layer_write[l] = coef_write && coef_layer == 2'(l);
    assign layer_read[l] = coef_read && coef_layer == 2'(l);
  end

  // Feature stage
  logic [3:0][15:0] features;

  dpd_feature u_feature (
    .clk_div4     (clk_div4),
    .sample_valid (input_valid),
    .sample_data  (input_data),
    .features     (features)
  );

  // Layer 1 and activation 1
  logic [HIDDEN-1:0][31:0] layer1_result;
  logic [HIDDEN-1:0][12:0] activation1;
  logic [255:0]            layer1_bank_a;
  logic [255:0]            layer1_bank_b;

  dpd_conv_layer #(
    .INPUTS       (4),
    .OUTPUTS      (HIDDEN),
    .INPUT_WIDTH  (16),
    .INPUT_SIGNED (1'b1),
    .PIPELINE     (PIPELINE),
    .START_PHASE  (0)
  ) u_layer1 (
    .clk_core     (clk_core),
    .rst_core     (rst_core),
    .sram_hold    (sram_hold),
    .phase        (phase),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .layer_in     (features),
    .layer_out    (layer1_result),
    .switch_start (layer1_start),
    .switch_bank  (active_bank),
    .switch_set   (active_set),
    .coef_write   (layer_write[0]),
    .coef_read    (layer_read[0]),
    .coef_bank    (coef_bank),
    .coef_word    (coef_word),
    .coef_wdata   (coef_wdata),
    .bank_a_rdata (layer1_bank_a),
    .bank_b_rdata (layer1_bank_b)
  );

  dpd_activation #(
    .CHANNELS (HIDDEN)
  ) u_activation1 (
    .clk_div2     (clk_div2),
    .layer_result (layer1_result),
    .activation   (activation1)
  );

  // Layer 2 and activation 2
  logic [HIDDEN-1:0][31:0] layer2_result;
  logic [HIDDEN-1:0][12:0] activation2;
  logic [255:0]            layer2_bank_a;
  logic [255:0]            layer2_bank_b;

  dpd_conv_layer #(
    .INPUTS       (HIDDEN),
    .OUTPUTS      (HIDDEN),
    .INPUT_WIDTH  (13),
    .INPUT_SIGNED (1'b0),
    .PIPELINE     (PIPELINE),
    .START_PHASE  (LAYER2_PHASE)
  ) u_layer2 (
    .clk_core     (clk_core),
    .rst_core     (rst_core),
    .sram_hold    (sram_hold),
    .phase        (phase),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .layer_in     (activation1),
    .layer_out    (layer2_result),
    .switch_start (layer2_start),
    .switch_bank  (active_bank),
    .switch_set   (active_set),
    .coef_write   (layer_write[1]),
    .coef_read    (layer_read[1]),
    .coef_bank    (coef_bank),
    .coef_word    (coef_word),
    .coef_wdata   (coef_wdata),
    .bank_a_rdata (layer2_bank_a),
    .bank_b_rdata (layer2_bank_b)
  );

  dpd_activation #(
    .CHANNELS (HIDDEN)
  ) u_activation2 (
    .clk_div2     (clk_div2),
    .layer_result (layer2_result),
    .activation   (activation2)
  );

  // Layer 3 and the output stage
  logic [1:0][31:0] layer3_result;
  logic [255:0]     layer3_bank_a;
  logic [255:0]     layer3_bank_b;

  dpd_conv_layer #(
    .INPUTS       (HIDDEN),
    .OUTPUTS      (2),
    .INPUT_WIDTH  (13),
    .INPUT_SIGNED (1'b0),
    .PIPELINE     (PIPELINE),
    .START_PHASE  (0)
  ) u_layer3 (
    .clk_core     (clk_core),
    .rst_core     (rst_core),
    .sram_hold    (sram_hold),
    .phase        (phase),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .layer_in     (activation2),
    .layer_out    (layer3_result),
    .switch_start (layer3_start),
    .switch_bank  (active_bank),
    .switch_set   (active_set),
    .coef_write   (layer_write[2]),
    .coef_read    (layer_read[2]),
    .coef_bank    (coef_bank),
    .coef_word    (coef_word),
    .coef_wdata   (coef_wdata),
    .bank_a_rdata (layer3_bank_a),
    .bank_b_rdata (layer3_bank_b)
  );

  dpd_output_stage u_output_stage (
    .clk_div4        (clk_div4),
    .rst_div4        (rst_div4),
    .slot_reloaded   (slot_reloaded),
    .layer_result    (layer3_result),
    .result_valid    (valid_delay[VALID_STAGES]),
    .network_enabled (network_enabled),
    .tx_out_valid    (tx_out_valid),
    .tx_out_data     (tx_out_data)
  );

  // Read return, two cycles after the read reaches the macro pins
  logic       read_issued;
  logic       read_returning;
  logic [1:0] read_layer_issued;
  logic [1:0] read_layer_returning;
  logic       read_bank_issued;
  logic       read_bank_returning;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      read_issued <= 1'b0;
      read_returning <= 1'b0;
      coef_rdata_valid <= 1'b0;
    end else begin
      read_issued <= coef_read;
      read_returning <= read_issued;
      coef_rdata_valid <= read_returning;
    end
  end

  // Take the command's layer and bank only with its read, since they come from hclk
  always_ff @(posedge clk_core) begin
    if (coef_read) begin
      read_layer_issued <= coef_layer;
      read_bank_issued <= coef_bank;
    end
    read_layer_returning <= read_layer_issued;
    read_bank_returning <= read_bank_issued;
  end

  // The read word has no reset and loads only as a read returns, so its gate's
  // enable is that load; scan_en opens it in scan shift.
  logic rdata_clk;

  dpd_clk_gate u_gate_rdata (
    .clk         (clk_core),
    .enable      (read_returning),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (read_returning) begin
      case ({read_layer_returning, read_bank_returning})
        3'b000: coef_rdata <= layer1_bank_a;
        3'b001: coef_rdata <= layer1_bank_b;
        3'b010: coef_rdata <= layer2_bank_a;
        3'b011: coef_rdata <= layer2_bank_b;
        3'b100: coef_rdata <= layer3_bank_a;
        default: coef_rdata <= layer3_bank_b;
      endcase
    end
  end

endmodule
