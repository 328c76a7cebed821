// Datapath unit testbench

`timescale 1ns/1ps

module datapath_tb;

  parameter int HIDDEN = 6;
  parameter int SAMPLES = 500;

  logic         clk_core = 1'b0;
  logic         clk_div2;
  logic         clk_div4;
  logic         rst_core = 1'b1;
  wire          sram_hold = rst_core;
  logic         rst_div2 = 1'b1;
  logic         rst_div4 = 1'b1;
  wire          slot_reloaded = 1'b0;
  logic [1:0]   phase = 2'd0;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic         tx_in_valid = 1'b0;
  logic [31:0]  tx_in_data = 32'd0;
  logic         tx_out_valid;
  logic [31:0]  tx_out_data;
  logic [15:0]  slot;
  logic         coef_write = 1'b0;
  logic         coef_read = 1'b0;
  logic [1:0]   coef_layer = 2'd0;
  logic         coef_bank = 1'b0;
  logic [5:0]   coef_word = 6'd0;
  logic [255:0] coef_wdata = '0;
  logic [255:0] coef_rdata;
  logic         coef_rdata_valid;
  logic         activate = 1'b0;
  logic         activate_bank = 1'b0;
  logic [3:0]   activate_set = 4'd0;
  logic         activation_pending;
  logic [15:0]  boundary_slot;
  logic         active_valid;
  logic         active_bank;
  logic [3:0]   active_set;

  dpd_datapath #(.HIDDEN(HIDDEN)) dut (.*);

  // Clocks: the divided clocks are gated from clk_core as the clock gates make them
  logic div2_enable;
  logic div4_enable;

  always #0.339084 clk_core = ~clk_core;

  always @(posedge clk_core) begin
    phase <= phase + 2'd1;
  end

  always_latch begin
    if (!clk_core) begin
      div2_enable = phase[0];
      div4_enable = phase == 2'd3;
    end
  end

  assign clk_div2 = clk_core & div2_enable;
  assign clk_div4 = clk_core & div4_enable;

  // Bench state
  localparam int WIDTHS [3] = '{4, HIDDEN, HIDDEN};
  localparam int OUTPUTS [3] = '{HIDDEN, HIDDEN, 2};

  logic [255:0] memory [3][2][64];
  int           edge_count = -1;
  int           errors = 0;
  int           checked = 0;
  int           zero_checked = 0;
  int           unsaturated = 0;
  int           hidden_inside = 0;
  int           saturated = 0;
  int           activations = 0;
  int           boundary [8];
  int           boundary_bank [8];
  int           boundary_set [8];
  int           first_boundary = -1;
  int           computed = 0;
  logic         input_valid [SAMPLES];
  logic [31:0]  input_data [SAMPLES];
  longint       features [SAMPLES][4];
  longint       hidden1 [SAMPLES][6];
  longint       hidden2 [SAMPLES][6];
  longint       network [SAMPLES][2];

  // Number the clk_div4 edges from the edge that releases the core reset
  always @(posedge clk_div4) begin
    if (rst_div4) begin
      edge_count <= 0;
    end else begin
      edge_count <= edge_count + 1;
    end
  end

  function automatic longint clamp(longint value, longint low, longint high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic int active_index(int n);
    int index;
    index = -1;
    for (int a = 0; a < activations; a++) begin
      if (boundary[a] >= 0 && n >= boundary[a]) begin
        index = a;
      end
    end
    return index;
  endfunction

  // One output of one layer, from the equations of the interface
  function automatic longint layer_output(int layer, int n, int o);
    int           index;
    int           bank;
    int           set;
    int           scale;
    int           product;
    longint       total;
    longint       input_value;
    logic [255:0] word;
    logic signed [31:0] wrapped;
    logic signed [31:0] shifted;
    index = active_index(n);
    if (index < 0) return 0;
    bank = boundary_bank[index];
    set = boundary_set[index];
    word = memory[layer][bank][set * 4 + 3];
    scale = int'(word[251:248]);
    word = memory[layer][bank][set * 4 + o / 2];
    total = longint'(signed'(word[224 + 16 * (o % 2) +: 16])) * (longint'(1) << scale);
    if (scale > 0) begin
      total += longint'(1) << (scale - 1);
    end
    for (int k = 0; k < 3; k++) begin
      for (int i = 0; i < WIDTHS[layer]; i++) begin
        if (n - k >= 0) begin
          product = (3 * o + k) * WIDTHS[layer] + i;
          word = memory[layer][bank][set * 4 + product % 4];
          if (layer == 0) input_value = features[n - k][i];
          else if (layer == 1) input_value = hidden1[n - k][i];
          else input_value = hidden2[n - k][i];
          total += longint'(signed'(word[8 * (product / 4) +: 8])) * input_value;
        end
      end
    end
    wrapped = total[31:0];
    shifted = wrapped >>> scale;
    return longint'(shifted);
  endfunction

  // Advance the reference network by one sample
  task automatic compute_sample(int n);
    longint in_phase;
    longint quadrature;
    longint power;
    in_phase = input_valid[n] ? longint'(signed'(input_data[n][31:16])) : 0;
    quadrature = input_valid[n] ? longint'(signed'(input_data[n][15:0])) : 0;
    power = clamp((in_phase * in_phase + quadrature * quadrature + 512) >> 10, 0, 32767);
    features[n][0] = in_phase;
    features[n][1] = quadrature;
    features[n][2] = power;
    features[n][3] = clamp((power * power + 512) >> 10, 0, 32767);
    for (int o = 0; o < HIDDEN; o++) begin
      hidden1[n][o] = clamp(layer_output(0, n, o), 0, 6144);
    end
    for (int o = 0; o < HIDDEN; o++) begin
      hidden2[n][o] = clamp(layer_output(1, n, o), 0, 6144);
    end
    for (int o = 0; o < 2; o++) begin
      network[n][o] = clamp(layer_output(2, n, o), -32768, 32767);
    end
  endtask

  // Compare output n in the slot after edge n + 7, as the neighbour captures it on edge n + 8
  always @(negedge clk_core) begin
    if (phase == 2'd1 && !rst_div4 && edge_count >= 7 && edge_count - 7 < SAMPLES) begin
      automatic int          n = edge_count - 7;
      automatic logic [31:0] expected;
      while (computed <= n) begin
        compute_sample(computed);
        computed++;
      end
      if (input_valid[n] && first_boundary >= 0 && n >= first_boundary + 4) begin
        expected = {16'(network[n][0]), 16'(network[n][1])};
        checked++;
        if (network[n][0] > -32768 && network[n][0] < 32767 && network[n][0] != 0) begin
          unsaturated++;
        end else if (network[n][0] != 0) begin
          saturated++;
        end
        for (int o = 0; o < HIDDEN; o++) begin
          if (hidden1[n][o] > 0 && hidden1[n][o] < 6144 && hidden2[n][o] > 0 && hidden2[n][o] < 6144) begin
            hidden_inside++;
          end
        end
      end else begin
        expected = 32'd0;
        zero_checked++;
      end
      if (tx_out_valid !== input_valid[n] || tx_out_data !== expected) begin
        if (errors < 10) begin
          $display("FAIL output %0d: valid %b data %h, expected valid %b data %h", n, tx_out_valid,
                   tx_out_data, input_valid[n], expected);
        end
        errors++;
      end
    end
  end

  // Drive sample s so that edge s captures it
  always @(negedge clk_core) begin
    if (phase == 2'd1) begin
      automatic int next = rst_div4 ? 0 : edge_count + 1;
      if (next < SAMPLES) begin
        tx_in_valid = input_valid[next];
        tx_in_data = input_valid[next] ? input_data[next] : $urandom;
      end
    end
  end

  // Check the slot number against the edge count
  always @(negedge clk_core) begin
    if (!rst_div4 && edge_count >= 0 && slot !== 16'(edge_count)) begin
      if (errors < 10) begin
        $display("FAIL slot %0d on edge %0d", slot, edge_count);
      end
      errors++;
    end
  end

  function automatic logic [255:0] random_word(int layer, int word);
    logic [255:0] data;
    for (int i = 0; i < 8; i++) begin
      data[32 * i +: 32] = $urandom;
    end
    // Keep biases and scales where the hidden values stay mostly inside the ReLU6 range
    if (word % 4 == 3) begin
      data[251:248] = 4'((layer == 2) ? $urandom_range(6, 13) : ((layer == 0) ? 12 : 10) + $urandom_range(0, 3));
    end else begin
      data[239:224] = 16'($urandom_range(0, 2047) - 1024);
      data[255:240] = 16'($urandom_range(0, 2047) - 1024);
    end
    return data;
  endfunction

  task automatic write_word(int layer, int bank, int word, logic [255:0] data);
    @(negedge clk_core);
    coef_write = 1'b1;
    coef_layer = 2'(layer);
    coef_bank = 1'(bank);
    coef_word = 6'(word);
    coef_wdata = data;
    memory[layer][bank][word] = data;
    @(negedge clk_core);
    coef_write = 1'b0;
  endtask

  task automatic check_read(int layer, int bank, int word);
    int wait_cycles;
    @(negedge clk_core);
    coef_read = 1'b1;
    coef_layer = 2'(layer);
    coef_bank = 1'(bank);
    coef_word = 6'(word);
    @(negedge clk_core);
    coef_read = 1'b0;
    wait_cycles = 1;
    while (!coef_rdata_valid && wait_cycles < 10) begin
      @(negedge clk_core);
      wait_cycles++;
    end
    if (wait_cycles != 3 || coef_rdata !== memory[layer][bank][word]) begin
      $display("FAIL read of layer %0d bank %0d word %0d after %0d cycles", layer, bank, word, wait_cycles);
      errors++;
    end
  endtask

  // Activate a set and check the boundary, the pending time and the active bank
  task automatic activate_set_of(int bank, int set);
    int accept_slot;
    int pending_cycles;
    @(negedge clk_core);
    while (activation_pending) begin
      @(negedge clk_core);
    end
    repeat ($urandom_range(0, 3)) @(negedge clk_core);
    activate = 1'b1;
    activate_bank = 1'(bank);
    activate_set = 4'(set);
    accept_slot = int'(slot);
    @(negedge clk_core);
    activate = 1'b0;
    boundary[activations] = int'(boundary_slot);
    boundary_bank[activations] = bank;
    boundary_set[activations] = set;
    activations++;
    if (first_boundary < 0) begin
      first_boundary = int'(boundary_slot);
    end
    $display("activation of bank %0d set %0d accepted in slot %0d, boundary %0d", bank, set, accept_slot,
             boundary_slot);
    if (!activation_pending || int'(boundary_slot) != accept_slot + 4 || !active_valid ||
        active_bank !== 1'(bank) || active_set !== 4'(set)) begin
      $display("FAIL activation status after accept");
      errors++;
    end
    pending_cycles = 1;
    while (activation_pending && pending_cycles < 100) begin
      @(negedge clk_core);
      pending_cycles++;
    end
    if (pending_cycles > 40) begin
      $display("FAIL activation pending for %0d cycles", pending_cycles);
      errors++;
    end
  endtask

  // Leave reset just after a phase-0 edge, which is edge 0
  task automatic release_reset();
    do begin
      @(posedge clk_core);
    end while (phase != 2'd3);
    #0.05;
    rst_core = 1'b0;
    rst_div2 = 1'b0;
    rst_div4 = 1'b0;
  endtask

  task automatic new_stream();
    for (int n = 0; n < SAMPLES; n++) begin
      input_valid[n] = ($urandom_range(0, 9) != 0);
      input_data[n] = $urandom;
      if ($urandom_range(0, 1) == 0) begin
        input_data[n] = {16'($urandom_range(0, 1023) - 512), 16'($urandom_range(0, 1023) - 512)};
      end
    end
    computed = 0;
    activations = 0;
    first_boundary = -1;
  endtask

  initial begin
    #20000;
    $display("FAIL watchdog at edge %0d", edge_count);
    $fatal(1, "datapath bench timed out");
  end

  initial begin
    $display("datapath bench: HIDDEN %0d", HIDDEN);
    new_stream();
    repeat (5) @(negedge clk_core);
    release_reset();

    // Load both banks of every layer while the stream runs with no bank active
    $display("loading coefficients");
    for (int layer = 0; layer < 3; layer++) begin
      for (int bank = 0; bank < 2; bank++) begin
        for (int word = 0; word < 64; word++) begin
          write_word(layer, bank, word, random_word(layer, word));
        end
      end
    end
    // Give one output set positive weights, a bias of 32.0 and a scale of 1, so that the
    // output stage saturates
    for (int word = 0; word < 4; word++) begin
      memory[2][1][word][223:0] = {28{8'h7f}};
    end
    memory[2][1][0][239:224] = 16'h7fff;
    memory[2][1][3][251:248] = 4'd0;
    for (int word = 0; word < 4; word++) begin
      write_word(2, 1, word, memory[2][1][word]);
    end
    $display("reading back");
    for (int layer = 0; layer < 3; layer++) begin
      check_read(layer, 0, 5 + layer);
      check_read(layer, 1, 60 - layer);
    end

    activate_set_of(0, 3);
    wait (edge_count >= 250);
    activate_set_of(1, 7);
    activate_set_of(0, 11);
    wait (edge_count >= 350);
    activate_set_of(1, 0);
    wait (edge_count == SAMPLES + 8);
    $display("first stream: %0d outputs compared, %0d zero outputs, %0d mismatches", checked, zero_checked,
             errors);

    // Core reset in mid-traffic, then a new first activation
    $display("core reset");
    @(posedge clk_div4);
    #0.05;
    rst_core = 1'b1;
    rst_div2 = 1'b1;
    rst_div4 = 1'b1;
    repeat (2) @(posedge clk_div4);
    #0.1;
    if (tx_out_valid !== 1'b0 || active_valid !== 1'b0 || activation_pending !== 1'b0) begin
      $display("FAIL state during core reset");
      errors++;
    end
    new_stream();
    release_reset();
    wait (edge_count >= 20);
    activate_set_of(1, 7);
    wait (edge_count >= 100);
    activate_set_of(0, 3);
    wait (edge_count == SAMPLES + 8);

    // Fail a run whose outputs are mostly saturated or zero, since it would prove little
    if (checked == 0 || zero_checked == 0 || saturated == 0 || unsaturated < checked / 2 ||
        hidden_inside < checked / 4) begin
      errors++;
    end
    $display("%0d outputs compared (%0d unsaturated, %0d saturated, %0d hidden values inside the ReLU6 range)",
             checked, unsaturated, saturated, hidden_inside);
    $display("%0d zero outputs, %0d mismatches", zero_checked, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
      $fatal(1, "datapath bench failed");
    end
    $finish;
  end

endmodule
