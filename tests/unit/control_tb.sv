// Unit bench of the bus slave and command handshake
`timescale 1ns/1ps

module control_tb;

  localparam real CORE_PERIOD = 0.678168;
  localparam real HCLK_PERIOD = 2.5;
  localparam int  PENDING_CYCLES = 40;

  logic         clk_core = 1'b0;
  logic         hclk = 1'b0;
  logic         clk_div4 = 1'b0;
  logic         hresetn = 1'b0;
  logic         rst_core = 1'b1;

  logic         ahb_hsel = 1'b0;
  logic [15:0]  ahb_haddr = 16'd0;
  logic [1:0]   ahb_htrans = 2'd0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = 32'd0;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;

  logic         command_request;
  logic [19:0]  command;
  logic [255:0] line;
  logic         command_ack;
  logic         command_error;
  logic         coef_write;
  logic         coef_read;
  logic [1:0]   coef_layer;
  logic         coef_bank;
  logic [5:0]   coef_word;
  logic [255:0] coef_rdata;
  logic         coef_rdata_valid = 1'b0;
  logic         activate;
  logic         activate_bank;
  logic [3:0]   activate_set;
  logic         activation_pending = 1'b0;
  logic [15:0]  boundary_slot;
  logic         active_valid = 1'b0;
  logic         active_bank = 1'b0;
  logic [3:0]   active_set = 4'd0;

  logic         capture_arm;
  logic         capture_request;
  logic [12:0]  capture_address;
  logic         capture_ack = 1'b0;
  logic         capture_error = 1'b0;
  logic [31:0]  capture_data = 32'd0;
  logic         capture_armed = 1'b0;
  logic         capture_running = 1'b0;
  logic         capture_done = 1'b0;
  logic [15:0]  capture_slot = 16'd0;
  logic         capture_in_reset = 1'b0;

  int passed = 0;
  int failed = 0;

  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  always #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  always #(2.0 * CORE_PERIOD) clk_div4 = ~clk_div4;

  dpd_control #(
    .HIDDEN (6)
  ) u_control (
    .hclk               (hclk),
    .rst_hclk           (~hresetn),
    .scan_en            (1'b0),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hready         (ahb_hreadyout),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hrdata         (ahb_hrdata),
    .ahb_hresp          (ahb_hresp),
    .command_request    (command_request),
    .command            (command),
    .line               (line),
    .command_ack        (command_ack),
    .command_error      (command_error),
    .coef_rdata         (coef_rdata),
    .boundary_slot      (boundary_slot),
    .core_reset         (rst_core),
    .activation_pending (activation_pending),
    .active_valid       (active_valid),
    .active_bank        (active_bank),
    .active_set         (active_set),
    .capture_arm        (capture_arm),
    .capture_request    (capture_request),
    .capture_address    (capture_address),
    .capture_ack        (capture_ack),
    .capture_error      (capture_error),
    .capture_data       (capture_data),
    .capture_armed      (capture_armed),
    .capture_running    (capture_running),
    .capture_done       (capture_done),
    .capture_arm_blocked (1'b0),
    .scan_reset         (1'b0),
    .capture_slot       (capture_slot)
  );

  dpd_command u_command (
    .clk_core           (clk_core),
    .rst_core           (rst_core),
    .command_request    (command_request),
    .command            (command),
    .command_ack        (command_ack),
    .command_error      (command_error),
    .coef_write         (coef_write),
    .coef_read          (coef_read),
    .coef_layer         (coef_layer),
    .coef_bank          (coef_bank),
    .coef_word          (coef_word),
    .coef_rdata_valid   (coef_rdata_valid),
    .activate           (activate),
    .activate_bank      (activate_bank),
    .activate_set       (activate_set),
    .activation_pending (activation_pending),
    .active_valid       (active_valid),
    .active_bank        (active_bank)
  );

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t ps: %s", $time, what);
    end
  endtask

  // Datapath model on clk_core
  logic [255:0] coef_memory [3][2][64];
  int           writes = 0;
  int           reads = 0;
  int           activations = 0;
  int           misuse = 0;
  int           pending_count = 0;
  logic [15:0]  slot_counter = 16'd0;
  logic [2:0]   read_delay = 3'd0;
  logic [255:0] read_word;

  always @(posedge clk_core) begin
    slot_counter <= slot_counter + 16'd1;
    coef_rdata_valid <= 1'b0;
    read_delay <= {read_delay[1:0], 1'b0};
    if (read_delay[2]) begin
      coef_rdata <= read_word;
      coef_rdata_valid <= 1'b1;
    end
    if ((coef_write | coef_read | activate) & (rst_core | activation_pending
        | (active_valid & (coef_bank == active_bank)))) begin
      misuse++;
      $display("FAIL %0t ps: datapath request while in reset, pending or to the active bank", $time);
    end
    if (coef_write) begin
      coef_memory[coef_layer][coef_bank][coef_word] <= line;
      writes++;
    end
    if (coef_read) begin
      read_word <= coef_memory[coef_layer][coef_bank][coef_word];
      read_delay[0] <= 1'b1;
      reads++;
    end
    if (rst_core) begin
      activation_pending <= 1'b0;
      active_valid <= 1'b0;
      pending_count <= 0;
    end else if (activate) begin
      activation_pending <= 1'b1;
      active_valid <= 1'b1;
      active_bank <= activate_bank;
      active_set <= activate_set;
      boundary_slot <= slot_counter + 16'd3;
      pending_count <= PENDING_CYCLES;
      activations++;
    end else if (pending_count > 1) begin
      pending_count <= pending_count - 1;
    end else begin
      pending_count <= 0;
      activation_pending <= 1'b0;
    end
  end

  // Capture model on a divided clock
  always @(posedge clk_div4) begin
    logic request_seen;
    request_seen = capture_request;
    if (request_seen & ~capture_ack) begin
      capture_ack <= 1'b1;
      capture_error <= capture_in_reset;
      capture_data <= {19'h5a5a5, capture_address};
    end else if (~request_seen) begin
      capture_ack <= 1'b0;
    end
  end

  // Bus master
  logic [31:0] read_data;
  logic        response_error;
  logic        protocol_ok;

  // Drive just after an edge and sample at the falling edge before the
  // next one, so that the bench never races the design's flops.
  task automatic tick();
    @(posedge hclk);
    #0.1;
  endtask

  task automatic address_phase(input logic [15:0] address, input bit write_access,
                               input logic [2:0] size);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write_access;
    ahb_hsize = size;
    @(negedge hclk);
    while (ahb_hreadyout !== 1'b1) begin
      @(negedge hclk);
    end
    tick();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
  endtask

  // Check the two-cycle ERROR response on the way
  task automatic data_phase(input logic [31:0] data);
    int cycles;
    bit error_started;
    ahb_hwdata = data;
    protocol_ok = 1'b1;
    error_started = 1'b0;
    cycles = 0;
    @(negedge hclk);
    while (ahb_hreadyout !== 1'b1) begin
      if (ahb_hresp === 1'b1) begin
        error_started = 1'b1;
      end else if (error_started) begin
        protocol_ok = 1'b0;
      end
      cycles++;
      if (cycles > 2000) begin
        protocol_ok = 1'b0;
        $display("FAIL %0t ps: data phase never ends", $time);
        break;
      end
      @(negedge hclk);
    end
    response_error = (ahb_hresp === 1'b1);
    if (response_error != error_started) begin
      protocol_ok = 1'b0;
      $display("FAIL %0t ps: ERROR response not in two cycles", $time);
    end
    read_data = ahb_hrdata;
    tick();
  endtask

  task automatic bus_write(input logic [15:0] address, input logic [31:0] data,
                           input logic [2:0] size = 3'd2);
    address_phase(address, 1'b1, size);
    data_phase(data);
  endtask

  task automatic bus_read(input logic [15:0] address, input logic [2:0] size = 3'd2);
    address_phase(address, 1'b0, size);
    data_phase(32'd0);
  endtask

  task automatic expect_write(input logic [15:0] address, input logic [31:0] data,
                              input bit error, input string what);
    bus_write(address, data);
    check(protocol_ok && (response_error == error), what);
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] data,
                             input string what);
    bus_read(address);
    check(protocol_ok && !response_error && (read_data === data),
          $sformatf("%s (read %h, expected %h)", what, read_data, data));
  endtask

  function automatic logic [31:0] command_word(input int op, input int layer, input int bank,
                                               input int word, input int set);
    return 32'(op) | (32'(layer) << 2) | (32'(bank) << 4) | (32'(word) << 8) | (32'(set) << 16);
  endfunction

  task automatic fill_line(input logic [31:0] seed);
    for (int k = 0; k < 8; k++) begin
      bus_write(16'h0020 + 16'(4 * k), seed ^ (32'h01010101 * k));
    end
  endtask

  task automatic wait_idle();
    do begin
      bus_read(16'h0004);
    end while (read_data[0] !== 1'b0);
  endtask

  logic [255:0] expected_line;
  int           writes_before;
  int           activations_before;
  logic [15:0]  swap_before;

  initial begin
    $display("control: start");
    repeat (10) @(posedge hclk);
    #0.3;
    hresetn = 1'b1;
    repeat (3) @(posedge hclk);
    #0.1;

    // Registers with the core in reset
    expect_read(16'h0000, 32'h0000_0206, "INFO");
    bus_read(16'h0004);
    check(read_data[1] === 1'b1, "STATUS.CORE_RESET while the core is in reset");
    expect_write(16'h0008, command_word(1, 0, 0, 0, 0), 1'b1, "command in core reset ends with ERROR");
    check(writes == 0, "command in core reset not executed");
    @(posedge clk_core);
    #0.05;
    rst_core = 1'b0;
    repeat (8) @(posedge hclk);
    #0.1;
    expect_read(16'h0004, 32'h0000_0000, "STATUS after the core reset");
    $display("control: registers in reset done");

    // Line buffer and plain registers
    fill_line(32'hc0de_0000);
    for (int k = 0; k < 8; k++) begin
      expect_read(16'h0020 + 16'(4 * k), 32'hc0de_0000 ^ (32'h01010101 * k), $sformatf("LINE%0d", k));
    end
    expect_write(16'h0000, 32'hffff_ffff, 1'b0, "write to INFO ignored with OKAY");
    expect_read(16'h0000, 32'h0000_0206, "INFO unchanged");
    expect_write(16'h0018, 32'd0, 1'b1, "unmapped 0x0018 ERROR");
    expect_write(16'h0040, 32'd0, 1'b1, "unmapped 0x0040 ERROR");
    bus_read(16'hc000);
    check(protocol_ok && response_error, "unmapped 0xC000 read ERROR");
    bus_read(16'h0022);
    check(protocol_ok && response_error, "unaligned read ERROR");
    bus_read(16'h0020, 3'd1);
    check(protocol_ok && response_error, "halfword read ERROR");

    // Keep the read data through an ERROR response
    expect_read(16'h0000, 32'h0000_0206, "INFO before a refused read");
    bus_read(16'h0004, 3'd1);
    check(protocol_ok && response_error && (read_data === 32'h0000_0206),
          $sformatf("HRDATA kept through the ERROR of a halfword STATUS read (read %h)", read_data));
    bus_write(16'h0024, 32'hdead_beef, 3'd0);
    check(protocol_ok && response_error, "byte write ERROR");
    expect_read(16'h0024, 32'hc0de_0000 ^ 32'h01010101, "LINE1 kept after failed write");
    expect_write(16'h4000, 32'd0, 1'b1, "write to output capture window ERROR");
    expect_write(16'h8004, 32'd0, 1'b1, "write to feedback capture window ERROR");
    $display("control: registers done");

    // Write line and read line
    fill_line(32'h1234_5678);
    expected_line = line;
    expect_write(16'h0008, command_word(1, 1, 1, 6'h25, 0), 1'b0, "write line layer 2 bank B word 0x25");
    check(coef_memory[1][1][6'h25] === expected_line, "line written to the model");
    expect_read(16'h0008, command_word(1, 1, 1, 6'h25, 0), "COMMAND reads back");
    fill_line(32'h0bad_0bad);
    expect_write(16'h0008, command_word(2, 1, 1, 6'h25, 0), 1'b0, "read line layer 2 bank B word 0x25");
    for (int k = 0; k < 8; k++) begin
      expect_read(16'h0020 + 16'(4 * k), expected_line[32 * k +: 32], $sformatf("LINE%0d after read line", k));
    end
    expect_write(16'h0008, command_word(0, 0, 0, 0, 0), 1'b1, "OP 0 ERROR");
    expect_write(16'h0008, command_word(1, 3, 0, 0, 0), 1'b1, "write line to layer 3 ERROR");
    expect_write(16'h0008, command_word(2, 3, 0, 0, 0), 1'b1, "read line from layer 3 ERROR");
    check(writes == 1 && reads == 1, "refused commands not executed");
    $display("control: write and read line done");

    // Activation
    expect_write(16'h0008, command_word(3, 0, 1, 0, 5), 1'b0, "activate bank B set 5");
    bus_read(16'h0004);
    check(read_data[0] === 1'b1, "BUSY while the activation is pending");
    expect_read(16'h0010, {16'd0, boundary_slot}, "SWAP_SLOT holds the boundary");
    writes_before = writes;
    expect_write(16'h0008, command_word(1, 2, 0, 1, 0), 1'b0, "write line waits for the pending activation");
    check(writes == writes_before + 1, "write line after the activation executed");
    wait_idle();
    expect_read(16'h0004, 32'h0000_005c, "STATUS active bank B set 5");
    expect_write(16'h0008, command_word(1, 0, 1, 0, 0), 1'b1, "write line to the active bank ERROR");
    expect_write(16'h0008, command_word(2, 0, 1, 0, 0), 1'b1, "read line from the active bank ERROR");
    expect_write(16'h0008, command_word(3, 0, 1, 0, 2), 1'b1, "activate the active bank ERROR");
    check(misuse == 0, "no datapath request to the active bank or while pending");
    $display("control: activation done");

    // Core reset in the middle of a command
    activations_before = activations;
    fork
      expect_write(16'h0008, command_word(3, 0, 0, 0, 7), 1'b1, "command meeting a core reset ends with ERROR");
      begin
        @(posedge clk_core);
        #0.05;
        rst_core = 1'b1;
        repeat (200) @(posedge clk_core);
        #0.05;
        rst_core = 1'b0;
      end
    join
    check(activations <= activations_before + 1, "command at a core reset executed at most once");
    repeat (20) @(posedge hclk);
    #0.1;
    bus_read(16'h0004);
    check(read_data[2] === 1'b0, "no bank active after a core reset");
    check(active_valid === 1'b0 && activations <= activations_before + 1,
          "no activation after the core reset");
    $display("control: core reset done");

    // Core reset between the boundary and the acknowledge of an activation
    bus_read(16'h0010);
    swap_before = read_data[15:0];
    fork
      expect_write(16'h0008, command_word(3, 0, 1, 0, 3), 1'b1, "activation cut by a core reset ends with ERROR");
      begin
        @(posedge clk_core iff activate === 1'b1);
        #0.05;
        rst_core = 1'b1;
        repeat (200) @(posedge clk_core);
        #0.05;
        rst_core = 1'b0;
      end
    join
    repeat (20) @(posedge hclk);
    #0.1;
    check(boundary_slot !== swap_before, "activation cut by a core reset fixed a new boundary");
    expect_read(16'h0010, {16'd0, swap_before}, "SWAP_SLOT kept after an activation cut by a core reset");
    $display("control: activation cut by a core reset done");

    // hclk reset in the middle of a command
    for (int delay = 0; delay < 12; delay++) begin
      logic [255:0] old_word;
      logic [255:0] new_word;
      int           writes_start;
      fill_line(32'h7000_0000 + 32'(delay));
      new_word = line;
      old_word = coef_memory[0][0][delay];
      writes_start = writes;
      address_phase(16'h0008, 1'b1, 3'd2);
      ahb_hwdata = command_word(1, 0, 0, delay, 0);
      repeat (delay) tick();
      hresetn = 1'b0;
      tick();
      hresetn = 1'b1;
      expect_write(16'h0008, command_word(1, 0, 0, 32 + delay, 0), 1'b0,
                   $sformatf("hresetn after %0d cycles: next command OKAY", delay));
      check((writes == writes_start + 1 + int'(coef_memory[0][0][delay] === new_word))
            && (coef_memory[0][0][32 + delay] === new_word),
            $sformatf("hresetn after %0d cycles: next command carried out once", delay));
      fill_line(32'h5555_0000 + 32'(delay));
      wait_idle();
      repeat (20) @(posedge clk_core);
      check(writes <= writes_start + 2, $sformatf("hresetn after %0d cycles: executed at most once", delay));
      check((coef_memory[0][0][delay] === old_word) || (coef_memory[0][0][delay] === new_word),
            $sformatf("hresetn after %0d cycles: word old or whole", delay));
    end
    $display("control: hclk reset done");

    // Access in the first cycle after hresetn
    tick();
    hresetn = 1'b0;
    ahb_hsel = 1'b1;
    ahb_haddr = 16'h0030;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'd2;
    tick();
    hresetn = 1'b1;
    tick();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    data_phase(32'h0f1e_2d3c);
    check(protocol_ok && !response_error, "write in the first cycle after hresetn OKAY");
    expect_read(16'h0030, 32'h0f1e_2d3c, "write in the first cycle after hresetn carried out");

    // Capture reads and arm
    expect_read(16'h4abc, {19'h5a5a5, 1'b0, 12'h2af}, "output capture read");
    expect_read(16'h8010, {19'h5a5a5, 1'b1, 12'h004}, "feedback capture read");
    capture_in_reset = 1'b1;
    bus_read(16'h4000);
    check(protocol_ok && response_error, "capture read in core reset ERROR");
    capture_in_reset = 1'b0;
    capture_done = 1'b1;
    expect_write(16'h000c, 32'd1, 1'b0, "ARM write");
    bus_read(16'h0004);
    check(read_data[8] === 1'b1 && read_data[10] === 1'b0, "STATUS armed and not done after ARM");
    expect_read(16'h000c, 32'd1, "CAPTURE reads the arm request");
    @(posedge clk_div4);
    #0.05;
    capture_armed = 1'b1;
    capture_done = 1'b0;
    repeat (6) @(posedge hclk);
    #0.1;
    expect_read(16'h000c, 32'd0, "arm request taken by the capture");
    capture_armed = 1'b0;
    capture_running = 1'b1;
    capture_slot = 16'h1234;
    repeat (6) @(posedge hclk);
    #0.1;
    expect_write(16'h000c, 32'd1, 1'b0, "ARM while running");
    expect_read(16'h000c, 32'd0, "ARM while running ignored");
    capture_running = 1'b0;
    capture_done = 1'b1;
    repeat (6) @(posedge hclk);
    #0.1;
    expect_read(16'h0014, 32'h0000_1234, "CAPTURE_SLOT");
    bus_read(16'h0004);
    check(read_data[10:8] === 3'b100, "STATUS capture done");
    $display("control: capture done");

    check(misuse == 0, "datapath requests well formed");
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "control bench failed");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #200000;
    $display("FAIL: watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "control bench watchdog");
  end

endmodule
