// Convolution layer

module dpd_conv_layer #(
  parameter int INPUTS = 4,
  parameter int OUTPUTS = 6,
  parameter int INPUT_WIDTH = 16,
  parameter bit INPUT_SIGNED = 1'b1,
  parameter int PIPELINE = 0,
  parameter int START_PHASE = 0
) (
  input  logic                               clk_core,
  input  logic                               rst_core,
  input  logic                               sram_hold,
  input  logic [1:0]                         phase,
  input  logic                               scan_mode,
  input  logic                               scan_en,
  input  logic [INPUTS-1:0][INPUT_WIDTH-1:0] layer_in,
  output logic [OUTPUTS-1:0][31:0]           layer_out,
  input  logic                               switch_start,
  input  logic                               switch_bank,
  input  logic [3:0]                         switch_set,
  input  logic                               coef_write,
  input  logic                               coef_read,
  input  logic                               coef_bank,
  input  logic [5:0]                         coef_word,
  input  logic [255:0]                       coef_wdata,
  output logic [255:0]                       bank_a_rdata,
  output logic [255:0]                       bank_b_rdata
);

  localparam int PRODUCTS = 3 * INPUTS * OUTPUTS;
  localparam int MULTIPLIERS = (PRODUCTS + 3) / 4;
  localparam int GROUPS = 3 * OUTPUTS;
  localparam int PRODUCT_WIDTH = INPUT_WIDTH + 8;

  // Every product is held as two non-negative vectors plus this constant.
  // The constants of all 3*INPUTS products of an output are added once, at tap 2.
  localparam logic [31:0] PRODUCT_OFFSET = INPUT_SIGNED ?
      32'd128 - 32'd255 * (32'd1 << (INPUT_WIDTH - 1)) :
      32'd128 - (32'd1 << (INPUT_WIDTH + 7));
  localparam logic [31:0] OUTPUT_OFFSET = 32'(3 * INPUTS) * PRODUCT_OFFSET;

  typedef struct packed {
    logic [31:0] carry;
    logic [31:0] sum;
  } carry_save_t;

  // Product tables
  function automatic logic [3:0][1:0] lane_taps(input int lane);
    int product;
    for (int p = 0; p < 4; p++) begin
      product = 4 * lane + p;
      lane_taps[p] = (product < PRODUCTS) ? 2'((product / INPUTS) % 3) : 2'd0;
    end
  endfunction

  function automatic logic [3:0][2:0] lane_channels(input int lane);
    int product;
    for (int p = 0; p < 4; p++) begin
      product = 4 * lane + p;
      lane_channels[p] = (product < PRODUCTS) ? 3'(product % INPUTS) : 3'((4 * lane) % INPUTS);
    end
  endfunction

  function automatic logic [3:0] group_takes(input int group, input int lane);
    int product;
    for (int p = 0; p < 4; p++) begin
      product = 4 * lane + p;
      group_takes[p] = (product < PRODUCTS) && (product / INPUTS == group);
    end
  endfunction

  // Arithmetic
  function automatic carry_save_t add3(input logic [31:0] x, input logic [31:0] y, input logic [31:0] z);
    add3.sum = x ^ y ^ z;
    add3.carry = ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  // Rows are offset to be non-negative, so the vectors need no sign extension
  function automatic carry_save_t multiply(input logic [INPUT_WIDTH-1:0] operand, input logic [7:0] weight);
    logic [7:0][31:0] rows;
    logic [INPUT_WIDTH-1:0] row;
    carry_save_t first;
    carry_save_t second;
    carry_save_t third;
    carry_save_t fourth;
    carry_save_t fifth;
    for (int i = 0; i < 8; i++) begin
      row = weight[i] ? operand : '0;
      if (i == 7) begin
        row = ~row;
      end
      if (INPUT_SIGNED) begin
        row[INPUT_WIDTH-1] = ~row[INPUT_WIDTH-1];
      end
      rows[i] = 32'(row) << i;
    end
    first = add3(rows[0], rows[1], rows[2]);
    second = add3(rows[3], rows[4], rows[5]);
    third = add3(first.sum, first.carry, second.sum);
    fourth = add3(second.carry, rows[6], rows[7]);
    fifth = add3(third.sum, third.carry, fourth.sum);
    multiply = add3(fifth.sum, fifth.carry, fourth.carry);
  endfunction

  // Copy the phase into the layer
  // The counter at the clock root cannot drive every array in one cycle, so each
  // layer keeps its own copy, loaded one cycle ahead from the counter. A layer that
  // starts its samples on a later clk_div2 edge counts its own phase 0 from there.
  logic [1:0] layer_phase;

  if (START_PHASE == 0) begin : g_phase_aligned
    always_ff @(posedge clk_core) begin
      layer_phase <= phase + 2'd1;
    end
  end else begin : g_phase_offset
    always_ff @(posedge clk_core) begin
      layer_phase <= phase + 2'd1 - 2'(START_PHASE);
    end
  end

  // Coefficient set sequencing
  logic       current_valid;
  logic       current_bank;
  logic [3:0] current_set;
  logic       next_bank;
  logic [3:0] next_set;
  logic [1:0] switch_level;

  // Step one tap class per sample: tap 2, then tap 1 with biases, then all
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      current_valid <= 1'b0;
      current_bank <= 1'b0;
      current_set <= 4'd0;
      next_bank <= 1'b0;
      next_set <= 4'd0;
      switch_level <= 2'd0;
    end else if (layer_phase == 2'd0) begin
      if (switch_level == 2'd2) begin
        current_valid <= 1'b1;
        current_bank <= next_bank;
        current_set <= next_set;
        switch_level <= 2'd0;
      end else if (switch_level == 2'd1) begin
        switch_level <= 2'd2;
      end else if (switch_start) begin
        next_bank <= switch_bank;
        next_set <= switch_set;
        switch_level <= 2'd1;
      end
    end
  end

  // Read addresses, two cycles ahead of the pin-side register
  logic [1:0] read_word;
  logic       next_reading;
  logic       read_a;
  logic       read_b;
  logic [5:0] read_address_a;
  logic [5:0] read_address_b;
  logic       command_a;
  logic       command_b;

  assign read_word = layer_phase - 2'd1;
  assign next_reading = switch_level != 2'd0;
  assign read_a = (current_valid & ~current_bank) | (next_reading & ~next_bank);
  assign read_b = (current_valid & current_bank) | (next_reading & next_bank);
  assign read_address_a = (next_reading & ~next_bank) ? {next_set, read_word} : {current_set, read_word};
  assign read_address_b = (next_reading & next_bank) ? {next_set, read_word} : {current_set, read_word};
  assign command_a = (coef_write | coef_read) & ~coef_bank;
  assign command_b = (coef_write | coef_read) & coef_bank;

  // Macro pin registers
  logic       bank_a_enable;
  logic       bank_a_write;
  logic [5:0] bank_a_address;
  logic       bank_b_enable;
  logic       bank_b_write;
  logic [5:0] bank_b_address;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      bank_a_enable <= 1'b0;
      bank_a_write <= 1'b0;
      bank_b_enable <= 1'b0;
      bank_b_write <= 1'b0;
    end else begin
      bank_a_enable <= read_a | command_a;
      bank_a_write <= coef_write & ~coef_bank;
      bank_b_enable <= read_b | command_b;
      bank_b_write <= coef_write & coef_bank;
    end
  end

  always_ff @(posedge clk_core) begin
    bank_a_address <= command_a ? coef_word : read_address_a;
    bank_b_address <= command_b ? coef_word : read_address_b;
  end

  // Hold both chip enables off in the core reset
  // At scan exit the enables hold shifted bits until the reset's first edge clears
  // them, so without the hold that edge could write a word.
  dpd_sram_64x256 u_bank_a (
    .clk        (clk_core),
    .scan_mode  (scan_mode),
    .enable     (bank_a_enable & ~sram_hold),
    .write      (bank_a_write),
    .address    (bank_a_address),
    .write_data (coef_wdata),
    .read_data  (bank_a_rdata)
  );

  dpd_sram_64x256 u_bank_b (
    .clk        (clk_core),
    .scan_mode  (scan_mode),
    .enable     (bank_b_enable & ~sram_hold),
    .write      (bank_b_write),
    .address    (bank_b_address),
    .write_data (coef_wdata),
    .read_data  (bank_b_rdata)
  );

  // Commands reach only a bank that is not being read
  assert property (@(posedge clk_core) disable iff (rst_core) !(command_a && read_a) && !(command_b && read_b));

  // Delay the sequencing state to the address cycle
  logic [1:0] select_level;
  logic       select_current_bank;
  logic       select_next_bank;
  logic [1:0] select_word;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      select_level <= 2'd0;
      select_current_bank <= 1'b0;
      select_next_bank <= 1'b0;
    end else begin
      select_level <= switch_level;
      select_current_bank <= current_bank;
      select_next_bank <= next_bank;
    end
  end

  assign select_word = layer_phase + 2'd2;

  // Lane selects and the pin-side register
  logic [MULTIPLIERS-1:0]      weight_select;
  logic [MULTIPLIERS-1:0][7:0] weight_pin;
  logic [3:0]                  extra_select;
  logic [3:0][7:0]             extra_pin;

  for (genvar lane = 0; lane < MULTIPLIERS; lane++) begin : g_weight_lane
    localparam logic [3:0][1:0] TAPS = lane_taps(lane);

    logic [1:0] tap;
    logic       take_next;

    assign tap = TAPS[select_word];
    assign take_next = (tap == 2'd2) ? (select_level != 2'd0) : ((tap == 2'd1) && (select_level == 2'd2));

    always_ff @(posedge clk_core) begin
      weight_select[lane] <= take_next ? select_next_bank : select_current_bank;
      weight_pin[lane] <= weight_select[lane] ? bank_b_rdata[8*lane +: 8] : bank_a_rdata[8*lane +: 8];
    end
  end

  // Read the bias and scale lanes one sample ahead, with tap 1, because the preload
  // needs them before the word that carries the scale of its own sample arrives
  for (genvar lane = 0; lane < 4; lane++) begin : g_extra_lane
    always_ff @(posedge clk_core) begin
      extra_select[lane] <= (select_level == 2'd2) ? select_next_bank : select_current_bank;
      extra_pin[lane] <= extra_select[lane] ? bank_b_rdata[8*(28+lane) +: 8] : bank_a_rdata[8*(28+lane) +: 8];
    end
  end

  // Clocks of the once-per-sample registers
  // The fast grade gates the bias constants, resolved sums and results, which load in one
  // phase of four. Each gate's enable is its group's load, since these registers have no
  // reset, and scan_en opens it in scan shift. Revision B clocks them directly.
  logic bias_clk;
  logic resolved_clk;
  logic result_clk;

  if (PIPELINE != 0) begin : g_sample_gates
    dpd_clk_gate u_gate_bias (
      .clk         (clk_core),
      .enable      (layer_phase == 2'd0),
      .test_enable (scan_en),
      .gated_clk   (bias_clk)
    );

    dpd_clk_gate u_gate_resolved (
      .clk         (clk_core),
      .enable      (layer_phase == 2'd2),
      .test_enable (scan_en),
      .gated_clk   (resolved_clk)
    );

    dpd_clk_gate u_gate_result (
      .clk         (clk_core),
      .enable      (layer_phase == 2'd3),
      .test_enable (scan_en),
      .gated_clk   (result_clk)
    );
  end else begin : g_sample_clocks
    assign bias_clk = clk_core;
    assign resolved_clk = clk_core;
    assign result_clk = clk_core;
  end

  // Biases and scale of the next sample
  logic [OUTPUTS-1:0][15:0] bias_stream;
  logic [3:0]               scale_stream;
  logic [3:0]               scale_sample;
  logic [3:0]               scale_result;
  logic [OUTPUTS-1:0][31:0] bias_constant;

  for (genvar o = 0; o < OUTPUTS; o++) begin : g_bias
    logic signed [31:0] bias_extended;
    logic signed [31:0] bias_rounded;

    always_ff @(posedge clk_core) begin
      if (layer_phase == 2'(o / 2)) begin
        bias_stream[o] <= {extra_pin[2*(o%2)+1], extra_pin[2*(o%2)]};
      end
    end

    // Shift {bias, 1} and drop the 1 again, which adds 2^(e-1) for e > 0
    assign bias_extended = {{15{bias_stream[o][15]}}, bias_stream[o], 1'b1};
    assign bias_rounded = (bias_extended <<< scale_stream) >>> 1;

    always_ff @(posedge bias_clk) begin
      if (layer_phase == 2'd0) begin
        bias_constant[o] <= bias_rounded;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (layer_phase == 2'd3) begin
      scale_stream <= extra_pin[3][3:0];
    end
  end

  always_ff @(posedge clk_core) begin
    if (layer_phase == 2'd0) begin
      scale_sample <= scale_stream;
      scale_result <= scale_sample;
    end
  end

  // Multipliers
  // The tree leaves the top sum bit and carry bits 4 to 0 at zero, so they are not stored
  logic [MULTIPLIERS-1:0][PRODUCT_WIDTH-2:0] product_sum;
  logic [MULTIPLIERS-1:0][PRODUCT_WIDTH-1:5] product_carry;

  for (genvar m = 0; m < MULTIPLIERS; m++) begin : g_multiplier
    localparam logic [3:0][2:0] CHANNELS = lane_channels(m);

    logic [INPUT_WIDTH-1:0] operand;
    logic [7:0]             weight;
    carry_save_t            product;

    always_ff @(posedge clk_core) begin
      case (layer_phase)
        2'd0: operand <= layer_in[CHANNELS[0]];
        2'd1: operand <= layer_in[CHANNELS[1]];
        2'd2: operand <= layer_in[CHANNELS[2]];
        default: operand <= layer_in[CHANNELS[3]];
      endcase
      weight <= weight_pin[m];
    end

    assign product = multiply(operand, weight);

    always_ff @(posedge clk_core) begin
      product_sum[m] <= product.sum[PRODUCT_WIDTH-2:0];
      product_carry[m] <= product.carry[PRODUCT_WIDTH-1:5];
    end
  end

  // Accumulators, one per output channel and tap
  logic [GROUPS-1:0][31:0] accumulator_sum;
  logic [GROUPS-1:0][31:0] accumulator_carry;
  logic [1:0]              product_phase;
  logic                    preload;

  assign product_phase = layer_phase + 2'd2;
  assign preload = layer_phase == 2'd2;

  for (genvar g = 0; g < GROUPS; g++) begin : g_accumulator
    localparam int TAP = g % 3;
    localparam int FIRST = (g * INPUTS) / 4;
    localparam int SECOND = ((g + 1) * INPUTS - 1) / 4;
    localparam logic [3:0] FIRST_TAKES = group_takes(g, FIRST);
    localparam logic [3:0] SECOND_TAKES = group_takes(g, SECOND);

    // The low carry bits of the last compressor are always zero and are not stored
    localparam int CARRY_LOW = (SECOND == FIRST) ? 2 : 3;

    logic [31:0]          first_sum;
    logic [31:0]          first_carry;
    logic [31:0]          base_sum;
    logic [31:0]          base_carry;
    carry_save_t          total;
    logic [31:CARRY_LOW]  carry_register;
    logic                 first_take;
    logic                 second_take;
    logic                 group_preload;

    // Decode the takes and the preload a cycle ahead, into each group's own registers
    // The phase sequence is fixed, so the next cycle's selects are known now, and the
    // decode and its fanout leave the path into the compressors.
    if (PIPELINE != 0) begin : g_select_ahead
      logic first_take_ahead;
      logic second_take_ahead;
      logic preload_ahead;

      always_ff @(posedge clk_core) begin
        first_take_ahead <= FIRST_TAKES[product_phase + 2'd1];
        second_take_ahead <= SECOND_TAKES[product_phase + 2'd1];
        preload_ahead <= layer_phase == 2'd1;
      end

      assign first_take = first_take_ahead;
      assign second_take = second_take_ahead;
      assign group_preload = preload_ahead;
    end else begin : g_select_now
      assign first_take = FIRST_TAKES[product_phase];
      assign second_take = SECOND_TAKES[product_phase];
      assign group_preload = preload;
    end

    assign first_sum = first_take ? 32'(product_sum[FIRST]) : 32'd0;
    assign first_carry = first_take ? 32'({product_carry[FIRST], 5'd0}) : 32'd0;

    // Preload the transposed form at the first product of a sample.
    // Tap 2 starts from the summed product offsets instead of zero.
    if (TAP == 2) begin : g_start
      assign base_sum = group_preload ? OUTPUT_OFFSET : accumulator_sum[g];
      assign base_carry = group_preload ? 32'd0 : accumulator_carry[g];
    end else begin : g_chain
      assign base_sum = group_preload ? accumulator_sum[g+1] : accumulator_sum[g];
      assign base_carry = group_preload ? accumulator_carry[g+1] : accumulator_carry[g];
    end

    if (SECOND == FIRST && TAP == 0) begin : g_one_with_bias
      logic [31:0] offset;
      carry_save_t level1;
      carry_save_t level2;

      assign offset = group_preload ? bias_constant[g/3] : 32'd0;
      assign level1 = add3(first_sum, first_carry, offset);
      assign level2 = add3(level1.sum, level1.carry, base_sum);
      assign total = add3(level2.sum, level2.carry, base_carry);
    end else if (SECOND == FIRST) begin : g_one
      carry_save_t level1;

      assign level1 = add3(first_sum, first_carry, base_sum);
      assign total = add3(level1.sum, level1.carry, base_carry);
    end else begin : g_two
      logic [31:0] second_sum;
      logic [31:0] second_carry;
      logic [31:0] offset;
      carry_save_t level1a;
      carry_save_t level1b;
      carry_save_t level2;
      carry_save_t level3;

      assign second_sum = second_take ? 32'(product_sum[SECOND]) : 32'd0;
      assign second_carry = second_take ? 32'({product_carry[SECOND], 5'd0}) : 32'd0;
      assign offset = (TAP == 0 && group_preload) ? bias_constant[g/3] : 32'd0;
      assign level1a = add3(first_sum, first_carry, second_sum);
      assign level1b = add3(second_carry, offset, base_sum);
      assign level2 = add3(level1a.sum, level1a.carry, level1b.sum);
      assign level3 = add3(level2.sum, level2.carry, level1b.carry);
      assign total = add3(level3.sum, level3.carry, base_carry);
    end

    always_ff @(posedge clk_core) begin
      accumulator_sum[g] <= total.sum;
      carry_register <= total.carry[31:CARRY_LOW];
    end

    assign accumulator_carry[g] = {carry_register, {CARRY_LOW{1'b0}}};
  end

  // Result registers, loaded once per sample after the last product
  // Select the shift from a decoded scale to keep the adder and shift within one cycle
  logic [15:0] scale_select;
  logic [1:0]  result_phase;

  assign scale_select = 16'd1 << scale_result;
  assign result_phase = 2'd2 + 2'(PIPELINE);

  for (genvar o = 0; o < OUTPUTS; o++) begin : g_result
    logic signed [31:0] accumulated;
    logic signed [31:0] resolved;
    logic [15:0][31:0]  candidates;
    logic [31:0]        shifted;

    assign accumulated = accumulator_sum[3*o] + accumulator_carry[3*o];

    // Register the resolved sum and shift it in the next cycle
    // The carry-propagate add and the shift do not both fit one cycle of the fast grade.
    if (PIPELINE != 0) begin : g_resolve
      logic signed [31:0] resolved_sum;

      always_ff @(posedge resolved_clk) begin
        if (layer_phase == 2'd2) begin
          resolved_sum <= accumulated;
        end
      end

      assign resolved = resolved_sum;
    end else begin : g_resolve_now
      assign resolved = accumulated;
    end

    for (genvar e = 0; e < 16; e++) begin : g_candidate
      assign candidates[e] = resolved >>> e;
    end

    always_comb begin
      shifted = 32'd0;
      for (int e = 0; e < 16; e++) begin
        shifted = shifted | (candidates[e] & {32{scale_select[e]}});
      end
    end

    always_ff @(posedge result_clk) begin
      if (layer_phase == result_phase) begin
        layer_out[o] <= shifted;
      end
    end
  end

endmodule
