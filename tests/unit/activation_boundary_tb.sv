// ReLU6 boundary unit testbench

`timescale 1ns/1ps

module activation_boundary_tb;

  parameter int INPUTS = 4;
  parameter int OUTPUTS = 6;
  parameter int INPUT_WIDTH = 16;
  parameter bit INPUT_SIGNED = 1'b1;
  parameter int PIPELINE = 0;
  parameter int HOLD_SAMPLES = 10;
  parameter int CHECK_SAMPLES = 3;

  localparam longint SIX = 6144;

  logic                               clk_core = 1'b0;
  logic                               clk_div2;
  logic                               rst_core = 1'b1;
  wire                                sram_hold = rst_core;
  logic [1:0]                         phase = 2'd0;
  logic                               scan_mode = 1'b0;
  logic                               scan_en = 1'b0;
  logic [INPUTS-1:0][INPUT_WIDTH-1:0] layer_in = '0;
  logic [OUTPUTS-1:0][31:0]           layer_out;
  logic                               switch_start = 1'b0;
  logic                               switch_bank = 1'b0;
  logic [3:0]                         switch_set = 4'd0;
  logic                               coef_write = 1'b0;
  logic                               coef_read = 1'b0;
  logic                               coef_bank = 1'b0;
  logic [5:0]                         coef_word = 6'd0;
  logic [255:0]                       coef_wdata = '0;
  logic [255:0]                       bank_a_rdata;
  logic [255:0]                       bank_b_rdata;
  logic [OUTPUTS-1:0][12:0]           activation;
  logic [OUTPUTS-1:0][31:0]           clamp_in = '0;
  logic [OUTPUTS-1:0][12:0]           clamp_out;

  dpd_conv_layer #(
    .INPUTS       (INPUTS),
    .OUTPUTS      (OUTPUTS),
    .INPUT_WIDTH  (INPUT_WIDTH),
    .INPUT_SIGNED (INPUT_SIGNED),
    .PIPELINE     (PIPELINE)
  ) u_layer (.*);

  dpd_activation #(.CHANNELS(OUTPUTS)) u_activation (
    .clk_div2     (clk_div2),
    .layer_result (layer_out),
    .activation   (activation)
  );

  dpd_activation #(.CHANNELS(OUTPUTS)) u_clamp (
    .clk_div2     (clk_div2),
    .layer_result (clamp_in),
    .activation   (clamp_out)
  );

  // Clocks, with clk_div2 gated from clk_core as in the clock block
  logic div2_enable;

  always #0.339084 clk_core = ~clk_core;

  always @(posedge clk_core) begin
    phase <= phase + 2'd1;
  end

  always_latch begin
    if (!clk_core) begin
      div2_enable = phase[0];
    end
  end

  assign clk_div2 = clk_core & div2_enable;

  // Bench state
  logic [255:0] memory [2][64];
  longint       sample_in [INPUTS];
  int           clamp_errors = 0;
  int           clamp_checks = 0;
  int           rounding_errors = 0;
  int           rounding_checks = 0;

  function automatic longint clamp(longint value);
    if (value < 0) return 0;
    if (value > SIX) return SIX;
    return value;
  endfunction

  // Weights of input i by tap, the same for every output
  function automatic int weight_table(int i, int k);
    int table_row [4][3] = '{'{-128, 127, 2}, '{100, -90, -6}, '{-128, 127, 0}, '{60, -57, 5}};
    return table_row[i % 4][k];
  endfunction

  // Bias of output o against output 0, so the outputs land on neighbouring values and near 0
  function automatic int bias_offset(int o);
    int offsets [6] = '{0, -1, 1, -2, 2, -int'(SIX)};
    return offsets[o % 6];
  endfunction

  function automatic int weight_of(int bank, int set, int product);
    logic [255:0] word;
    word = memory[bank][set * 4 + product % 4];
    return int'(signed'(word[8 * (product / 4) +: 8]));
  endfunction

  function automatic int bias_of(int bank, int set, int o);
    logic [255:0] word;
    word = memory[bank][set * 4 + o / 2];
    return int'(signed'(word[224 + 16 * (o % 2) +: 16]));
  endfunction

  function automatic int scale_of(int bank, int set);
    logic [255:0] word;
    word = memory[bank][set * 4 + 3];
    return int'(word[251:248]);
  endfunction

  // Accumulated sum of output o with every tap holding sample_in, before rounding
  function automatic longint accumulated(int bank, int set, int o);
    longint total;
    total = longint'(bias_of(bank, set, o)) * (longint'(1) << scale_of(bank, set));
    for (int k = 0; k < 3; k++) begin
      for (int i = 0; i < INPUTS; i++) begin
        total += longint'(weight_of(bank, set, (3 * o + k) * INPUTS + i)) * sample_in[i];
      end
    end
    return total;
  endfunction

  // Layer result from the accumulated sum, rounded and wrapped as the interface defines it
  function automatic longint rounded(longint total, int scale);
    logic signed [31:0] wrapped;
    if (scale > 0) begin
      total += longint'(1) << (scale - 1);
    end
    wrapped = total[31:0];
    return longint'(wrapped >>> scale);
  endfunction

  // Build one coefficient set from the tables
  task automatic fill_set(int bank, int set, int bias, int scale);
    for (int word = 0; word < 4; word++) begin
      memory[bank][set * 4 + word] = {32{8'h5a}};
    end
    for (int o = 0; o < OUTPUTS; o++) begin
      for (int k = 0; k < 3; k++) begin
        for (int i = 0; i < INPUTS; i++) begin
          automatic int product = (3 * o + k) * INPUTS + i;
          memory[bank][set * 4 + product % 4][8 * (product / 4) +: 8] = 8'(weight_table(i, k));
        end
      end
      memory[bank][set * 4 + o / 2][224 + 16 * (o % 2) +: 16] = 16'(bias + bias_offset(o));
    end
    memory[bank][set * 4 + 3][251:248] = 4'(scale);
  endtask

  task automatic write_word(int bank, int word);
    @(negedge clk_core);
    coef_write = 1'b1;
    coef_bank = 1'(bank);
    coef_word = 6'(word);
    coef_wdata = memory[bank][word];
    @(negedge clk_core);
    coef_write = 1'b0;
  endtask

  // Start a switch in phase 0
  task automatic activate(int bank, int set);
    do begin
      @(negedge clk_core);
    end while (phase != 2'd0);
    switch_start = 1'b1;
    switch_bank = 1'(bank);
    switch_set = 4'(set);
    @(negedge clk_core);
    switch_start = 1'b0;
    $display("bank %0d set %0d activated, scale %0d", bank, set, scale_of(bank, set));
  endtask

  // Wait for the start of the next sample
  task automatic next_sample();
    do begin
      @(negedge clk_core);
    end while (phase != 2'd0);
  endtask

  // Check the activation alone on one set of layer results, rotated over the channels
  task automatic check_clamp(longint values [], int rotation);
    longint value;
    @(negedge clk_core);
    for (int c = 0; c < OUTPUTS; c++) begin
      clamp_in[c] = 32'(values[(c + rotation) % values.size()]);
    end
    next_sample();
    for (int c = 0; c < OUTPUTS; c++) begin
      value = longint'(signed'(clamp_in[c]));
      clamp_checks++;
      if (clamp_out[c] !== 13'(clamp(value))) begin
        $display("FAIL clamp channel %0d: layer %0d, activation %0d, expected %0d", c, value, clamp_out[c],
                 clamp(value));
        clamp_errors++;
      end else begin
        $display("clamp channel %0d: layer %0d, activation %0d: ok", c, value, clamp_out[c]);
      end
    end
  endtask

  // Hold one input vector and check every output once it has held for CHECK_SAMPLES samples.
  // Waiting for a steady output instead of counting cycles keeps the check independent of
  // the layer's latency. Output 0 is steered to total by solving for input 0, whose weights
  // sum to 1.
  task automatic check_rounding(int bank, int set, longint total, string label);
    int     scale;
    longint partial;
    longint expected_layer [OUTPUTS];
    longint expected_activation [OUTPUTS];
    int     matching [OUTPUTS];

    scale = scale_of(bank, set);
    sample_in[0] = 0;
    for (int i = 1; i < INPUTS; i++) begin
      sample_in[i] = longint'(313 * i) - longint'(total % 211);
    end
    partial = accumulated(bank, set, 0);
    sample_in[0] = total - partial;
    if (accumulated(bank, set, 0) != total || sample_in[0] < -(longint'(1) << (INPUT_WIDTH - 1)) ||
        sample_in[0] >= (longint'(1) << (INPUT_WIDTH - 1))) begin
      $display("FAIL rounding setup: sum %0d not reached with input 0 = %0d", total, sample_in[0]);
      rounding_errors++;
      return;
    end
    for (int o = 0; o < OUTPUTS; o++) begin
      expected_layer[o] = rounded(accumulated(bank, set, o), scale);
      expected_activation[o] = clamp(expected_layer[o]);
      matching[o] = 0;
    end

    next_sample();
    for (int i = 0; i < INPUTS; i++) begin
      layer_in[i] = INPUT_WIDTH'(sample_in[i]);
    end
    for (int s = 0; s < HOLD_SAMPLES; s++) begin
      next_sample();
      for (int o = 0; o < OUTPUTS; o++) begin
        if (layer_out[o] === 32'(expected_layer[o]) && activation[o] === 13'(expected_activation[o])) begin
          matching[o]++;
        end else begin
          matching[o] = 0;
        end
      end
    end

    for (int o = 0; o < OUTPUTS; o++) begin
      rounding_checks++;
      if (matching[o] < CHECK_SAMPLES) begin
        $display("FAIL rounding %s, e %0d, output %0d: sum %0d, layer %0d, activation %0d, expected %0d, %0d",
                 label, scale, o, accumulated(bank, set, o), signed'(layer_out[o]), activation[o],
                 expected_layer[o], expected_activation[o]);
        rounding_errors++;
      end else begin
        $display("rounding %s, e %0d, output %0d: sum %0d (%0.4f), layer %0d, activation %0d: ok",
                 label, scale, o, accumulated(bank, set, o),
                 real'(accumulated(bank, set, o)) / real'(longint'(1) << scale), expected_layer[o],
                 expected_activation[o]);
      end
    end
  endtask

  // Move the outputs away from 6.0 first, so that a result left over from the last case fails
  task automatic check_boundary(int bank, int set, longint total, string label);
    check_rounding(bank, set, (SIX - 144) << scale_of(bank, set), "away from 6.0");
    check_rounding(bank, set, total, label);
  endtask

  // Step through both rounding steps that meet 6.0, at one scale
  task automatic check_steps(int bank, int set);
    int     scale;
    longint half;
    longint step;
    scale = scale_of(bank, set);
    half = longint'(1) << (scale - 1);
    for (longint target = SIX; target <= SIX + 1; target++) begin
      step = (target << scale) - half;
      check_boundary(bank, set, step - half, $sformatf("half an LSB under step %0d/%0d", target - 1, target));
      check_boundary(bank, set, step - 1, $sformatf("just under step %0d/%0d", target - 1, target));
      check_boundary(bank, set, step, $sformatf("at step %0d/%0d", target - 1, target));
    end
    check_boundary(bank, set, step + half, $sformatf("half an LSB over step %0d/%0d", SIX, SIX + 1));
  endtask

  initial begin
    #20000;
    $display("FAIL watchdog");
    $display("UNIT FAIL");
    $fatal(1, "activation boundary bench timed out");
  end

  initial begin
    longint clamp_values [];

    clamp_values = '{SIX - 1, SIX, SIX + 1, 0, -1, (longint'(1) << 31) - 1, 8192 + 100, 8191, 1,
                     -(longint'(1) << 31)};
    $display("activation boundary bench: %0d outputs, 6.0 = %0d", OUTPUTS, SIX);
    repeat (6) @(negedge clk_core);
    rst_core = 1'b0;

    // Activation alone
    $display("clamp: %0d layer results on every channel", clamp_values.size());
    for (int rotation = 0; rotation < clamp_values.size(); rotation++) begin
      check_clamp(clamp_values, rotation);
    end

    // Layer and activation, at a small and a large scale
    $display("rounding: loading bank 0 set 1 (e 1) and bank 1 set 2 (e 6)");
    fill_set(0, 1, 6100, 1);
    fill_set(1, 2, 6100, 6);
    for (int word = 0; word < 4; word++) begin
      write_word(0, 1 * 4 + word);
      write_word(1, 2 * 4 + word);
    end
    activate(0, 1);
    check_steps(0, 1);
    activate(1, 2);
    check_steps(1, 2);

    $display("clamp: %0d checks, %0d mismatches", clamp_checks, clamp_errors);
    $display("rounding: %0d checks, %0d mismatches", rounding_checks, rounding_errors);
    if (clamp_checks == 0 || rounding_checks == 0 || clamp_errors + rounding_errors > 0) begin
      $error("activation boundary bench failed");
      $display("UNIT FAIL");
    end else begin
      $display("UNIT PASS");
    end
    $finish;
  end

endmodule
