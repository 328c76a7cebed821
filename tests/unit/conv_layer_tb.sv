// Convolution layer unit testbench

`timescale 1ns/1ps

module conv_layer_tb;

  parameter int INPUTS = 4;
  parameter int OUTPUTS = 6;
  parameter int INPUT_WIDTH = 16;
  parameter bit INPUT_SIGNED = 1'b1;
  parameter int SAMPLES = 160;

  logic                               clk_core = 1'b0;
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

  dpd_conv_layer #(
    .INPUTS       (INPUTS),
    .OUTPUTS      (OUTPUTS),
    .INPUT_WIDTH  (INPUT_WIDTH),
    .INPUT_SIGNED (INPUT_SIGNED)
  ) dut (.*);

  always #0.339 clk_core = ~clk_core;

  // Bench copies of the banks and the stream
  logic [255:0] memory [2][64];
  longint       samples [SAMPLES][INPUTS];
  int           boundary [4];
  int           boundary_bank [4];
  int           boundary_set [4];
  int           boundaries = 0;
  int           slot = 0;
  logic         streaming = 1'b0;
  int           errors = 0;
  int           checked = 0;

  // Step the phase counter, and the slot number once streaming
  always @(posedge clk_core) begin
    phase <= phase + 2'd1;
    if (phase == 2'd3 && streaming) begin
      slot <= slot + 1;
    end
  end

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

  // Reference output of sample n, from the equations of the interface
  function automatic logic [31:0] expected(int n, int o);
    int     index;
    int     bank;
    int     set;
    int     scale;
    longint total;
    logic signed [31:0] wrapped;
    index = 0;
    for (int b = 0; b < boundaries; b++) begin
      if (n >= boundary[b]) begin
        index = b;
      end
    end
    bank = boundary_bank[index];
    set = boundary_set[index];
    scale = scale_of(bank, set);
    total = longint'(bias_of(bank, set, o)) * (longint'(1) << scale);
    if (scale > 0) begin
      total += longint'(1) << (scale - 1);
    end
    for (int k = 0; k < 3; k++) begin
      for (int i = 0; i < INPUTS; i++) begin
        if (n - k >= 0) begin
          total += longint'(weight_of(bank, set, (3 * o + k) * INPUTS + i)) * samples[n - k][i];
        end
      end
    end
    wrapped = total[31:0];
    return wrapped >>> scale;
  endfunction

  function automatic logic [255:0] random_word();
    logic [255:0] word;
    for (int i = 0; i < 8; i++) begin
      word[32 * i +: 32] = $urandom;
    end
    return word;
  endfunction

  function automatic longint random_input();
    int choice;
    choice = $urandom_range(0, 9);
    if (INPUT_SIGNED) begin
      if (choice == 0) return -(longint'(1) << (INPUT_WIDTH - 1));
      if (choice == 1) return (longint'(1) << (INPUT_WIDTH - 1)) - 1;
      return longint'(signed'(INPUT_WIDTH'($urandom)));
    end
    if (choice == 0) return 0;
    if (choice == 1) return (longint'(1) << INPUT_WIDTH) - 1;
    return longint'(INPUT_WIDTH'($urandom));
  endfunction

  task automatic write_word(int bank, int word, logic [255:0] data);
    @(negedge clk_core);
    coef_write = 1'b1;
    coef_bank = 1'(bank);
    coef_word = 6'(word);
    coef_wdata = data;
    memory[bank][word] = data;
    @(negedge clk_core);
    coef_write = 1'b0;
  endtask

  task automatic check_read(int bank, int word);
    @(negedge clk_core);
    coef_read = 1'b1;
    coef_bank = 1'(bank);
    coef_word = 6'(word);
    @(negedge clk_core);
    coef_read = 1'b0;
    @(negedge clk_core);
    if (((bank == 1) ? bank_b_rdata : bank_a_rdata) !== memory[bank][word]) begin
      $display("FAIL read bank %0d word %0d", bank, word);
      errors++;
    end
  endtask

  // Start a switch in phase 0, three samples before its boundary
  task automatic activate(int bank, int set);
    do begin
      @(negedge clk_core);
    end while (phase != 2'd0);
    switch_start = 1'b1;
    switch_bank = 1'(bank);
    switch_set = 4'(set);
    boundary[boundaries] = slot + 3;
    boundary_bank[boundaries] = bank;
    boundary_set[boundaries] = set;
    boundaries++;
    $display("activation of bank %0d set %0d, boundary %0d", bank, set, slot + 3);
    @(negedge clk_core);
    switch_start = 1'b0;
  endtask

  // Present sample t during slot t
  always @(posedge clk_core) begin
    if (phase == 2'd3 && streaming && slot + 1 < SAMPLES) begin
      for (int i = 0; i < INPUTS; i++) begin
        layer_in[i] <= INPUT_WIDTH'(samples[slot + 1][i]);
      end
    end
  end

  // Compare result n at the end of slot n + 1
  always @(posedge clk_core) begin
    if (phase == 2'd3 && boundaries > 0 && slot >= boundary[0] + 1 && slot - 1 < SAMPLES) begin
      for (int o = 0; o < OUTPUTS; o++) begin
        if (layer_out[o] !== expected(slot - 1, o)) begin
          if (errors < 10) begin
            $display("FAIL sample %0d output %0d: got %0d expected %0d", slot - 1, o,
                     signed'(layer_out[o]), signed'(expected(slot - 1, o)));
          end
          errors++;
        end
        checked++;
      end
    end
  end

  initial begin
    #5000;
    $display("FAIL watchdog at slot %0d", slot);
    $fatal(1, "conv layer bench timed out");
  end

  initial begin
    $display("conv layer bench: Cin %0d, Cout %0d, %0d-bit %s inputs", INPUTS, OUTPUTS, INPUT_WIDTH,
             INPUT_SIGNED ? "signed" : "unsigned");
    for (int n = 0; n < SAMPLES; n++) begin
      for (int i = 0; i < INPUTS; i++) begin
        samples[n][i] = (n == 0) ? 0 : random_input();
      end
    end

    repeat (6) @(negedge clk_core);
    rst_core = 1'b0;

    // Fill both banks, with the extreme scales in the sets used first
    $display("loading both banks");
    for (int bank = 0; bank < 2; bank++) begin
      for (int word = 0; word < 64; word++) begin
        write_word(bank, word, random_word());
      end
    end
    memory[0][5 * 4 + 3][251:248] = 4'd15;
    write_word(0, 5 * 4 + 3, memory[0][5 * 4 + 3]);
    memory[1][9 * 4 + 3][251:248] = 4'd0;
    write_word(1, 9 * 4 + 3, memory[1][9 * 4 + 3]);
    memory[0][2 * 4 + 3][251:248] = 4'd1;
    write_word(0, 2 * 4 + 3, memory[0][2 * 4 + 3]);

    $display("reading back");
    for (int word = 0; word < 64; word += 7) begin
      check_read(0, word);
      check_read(1, 63 - word);
    end

    // Switch sets while samples stream, as closely as the sequencing allows
    do begin
      @(negedge clk_core);
    end while (phase != 2'd3);
    streaming = 1'b1;
    $display("streaming %0d samples", SAMPLES);
    wait (slot == 8);
    activate(0, 5);
    wait (slot == 30);
    activate(1, 9);
    wait (slot == 33);
    activate(0, 2);
    wait (slot == 60);
    activate(1, 12);

    wait (slot == SAMPLES + 1);
    if (checked == 0) begin
      errors++;
    end
    $display("%0d outputs checked, %0d mismatches", checked, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
      $fatal(1, "conv layer bench failed");
    end
    $finish;
  end

endmodule
