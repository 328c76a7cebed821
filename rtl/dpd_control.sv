// AHB-Lite slave and registers
module dpd_control #(
  parameter int HIDDEN = 6,
  parameter int PIPELINE = 0
) (
  input  logic         hclk,
  input  logic         rst_hclk,
  input  logic         scan_reset,
  input  logic         scan_en,

  input  logic         ahb_hsel,
  input  logic [15:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic         ahb_hready,
  input  logic [31:0]  ahb_hwdata,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,

  output logic         command_request,
  output logic [19:0]  command,
  output logic [255:0] line,
  input  logic         command_ack,
  input  logic         command_error,
  input  logic [255:0] coef_rdata,
  input  logic [15:0]  boundary_slot,

  input  logic         core_reset,
  input  logic         activation_pending,
  input  logic         active_valid,
  input  logic         active_bank,
  input  logic [3:0]   active_set,

  output logic         capture_arm,
  output logic         capture_trigger,
  output logic         capture_request,
  output logic [12:0]  capture_address,
  input  logic         capture_ack,
  input  logic         capture_error,
  input  logic [31:0]  capture_data,
  input  logic         capture_armed,
  input  logic         capture_running,
  input  logic         capture_done,
  input  logic         capture_arm_blocked,
  input  logic [15:0]  capture_slot
);

  localparam logic [7:0] VERSION = 8'd2;
  localparam int FLIGHT = 6;

  typedef enum logic [2:0] {
    IDLE,
    ACCESS,
    FAULT,
    COMMAND_WAIT,
    CAPTURE_WAIT
  } state_t;

  state_t              state;
  logic [15:0]         address;
  logic                write;
  logic [2:0]          size;
  logic [15:0]         swap_slot;
  logic [15:0]         capture_slot_copy;
  logic [FLIGHT-1:0]   command_flight;
  logic [FLIGHT-1:0]   capture_flight;
  logic                command_busy;
  logic                capture_busy;

  logic                core_reset_sync;
  logic                pending_sync;
  logic [5:0]          active_sync;
  logic [5:0]          active_last;
  logic [5:0]          active_status;
  logic                command_ack_sync;
  logic                capture_ack_sync;
  logic                armed_sync;
  logic                running_sync;
  logic                done_sync;
  logic                arm_blocked_sync;
  logic                command_ack_last;
  logic                command_done;
  logic                command_issue;

  logic                accept;
  logic                register_page;
  logic                select_info;
  logic                select_status;
  logic                select_command;
  logic                select_capture;
  logic                select_swap;
  logic                select_slot;
  logic                select_line;
  logic                select_window;
  logic                fault;
  logic                wait_command;
  logic [31:0]         status_word;
  logic [31:0]         register_data;
  logic [31:0]         line_word;
  logic                command_failed;
  logic                capture_failed;
  logic                arm_write;
  logic                trigger_write;
  logic [14:0]         command_fields;
  logic                line_write;
  logic                line_load;
  logic                address_load;
  logic                rdata_access_load;
  logic                rdata_capture_load;
  logic                rdata_load;
  logic                command_load;
  logic                swap_load;
  logic [7:0]          line_word_load;
  logic                address_clk;
  logic                rdata_clk;
  logic                command_clk;
  logic                swap_clk;
  logic                slot_copy_clk;
  logic [7:0]          line_clk;

  // Synchronize core status
  dpd_sync #(
    .WIDTH (14)
  ) u_status_sync (
    .clk (hclk),
    .d   ({core_reset, activation_pending, active_valid, active_bank, active_set,
           command_ack, capture_ack, capture_armed, capture_running, capture_done,
           capture_arm_blocked}),
    .q   ({core_reset_sync, pending_sync, active_sync,
           command_ack_sync, capture_ack_sync, armed_sync, running_sync, done_sync,
           arm_blocked_sync})
  );

  // Filter the active bank and set
  // The six bits may resolve on different edges when an activation changes
  // them, so a value is taken only after two equal samples. A core reset
  // clears them here at once, so that STATUS never shows an active bank
  // together with CORE_RESET.
  always_ff @(posedge hclk) begin
    if (core_reset_sync) begin
      active_last <= 6'd0;
      active_status <= 6'd0;
    end else begin
      active_last <= active_sync;
      if (active_sync == active_last) begin
        active_status <= active_sync;
      end
    end
  end

  // Track handshakes in flight
  // hresetn clears a capture read request that the core may still pick up,
  // so each request is delayed here past the core's round trip and the delay
  // line is left out of the reset.
  always_ff @(posedge hclk) begin
    command_flight <= {command_flight[FLIGHT-2:0], command_request};
    capture_flight <= {capture_flight[FLIGHT-2:0], capture_request};
  end

  assign command_busy = command_request | command_ack_sync | (|command_flight);
  assign capture_busy = capture_request | capture_ack_sync | (|capture_flight);

  // Decode the address
  assign accept = ahb_hsel & ahb_hready & ahb_htrans[1];

  assign register_page = (address[15:6] == 10'd0) & (address[1:0] == 2'd0);
  assign select_info = register_page & (address[5:2] == 4'h0);
  assign select_status = register_page & (address[5:2] == 4'h1);
  assign select_command = register_page & (address[5:2] == 4'h2);
  assign select_capture = register_page & (address[5:2] == 4'h3);
  assign select_swap = register_page & (address[5:2] == 4'h4);
  assign select_slot = register_page & (address[5:2] == 4'h5);
  assign select_line = register_page & address[5];
  assign select_window = (address[15:14] == 2'b01) | (address[15:14] == 2'b10);

  assign fault = (size != 3'd2)
               | (address[1:0] != 2'd0)
               | (select_window & write)
               | ~(select_info | select_status | select_command | select_capture
                   | select_swap | select_slot | select_line | select_window);

  assign wait_command = (select_command | select_line) & command_busy;

  // Assemble read data
  assign status_word = {21'd0,
                        done_sync & ~capture_arm,
                        running_sync,
                        (armed_sync | capture_arm) & ~running_sync,
                        active_status[3:0] & {4{~core_reset_sync}},
                        active_status[4] & ~core_reset_sync,
                        active_status[5] & ~core_reset_sync,
                        core_reset_sync,
                        command_busy | pending_sync};

  assign line_word = line[32 * address[4:2] +: 32];

  always_comb begin
    register_data = 32'd0;
    if (select_info) begin
      register_data = {8'd0, 8'(PIPELINE), VERSION, 8'(HIDDEN)};
    end
    if (select_status) begin
      register_data = status_word;
    end
    if (select_command) begin
      register_data = {12'd0, command};
    end
    if (select_capture) begin
      register_data = {30'd0, capture_trigger, capture_arm};
    end
    if (select_swap) begin
      register_data = {16'd0, swap_slot};
    end
    if (select_slot) begin
      register_data = {16'd0, capture_slot_copy};
    end
    if (select_line) begin
      register_data = line_word;
    end
  end

  assign command_failed = command_error;
  assign capture_failed = capture_error;
  assign capture_address = {address[15], address[13:2]};

  // Run the bus state machine
  always_ff @(posedge hclk) begin
    if (rst_hclk) begin
      state <= IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      capture_request <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          ahb_hresp <= 1'b0;
          if (accept) begin
            ahb_hreadyout <= 1'b0;
            state <= ACCESS;
          end
        end

        ACCESS: begin
          if (fault) begin
            ahb_hresp <= 1'b1;
            state <= FAULT;
          end else if (wait_command) begin
            state <= ACCESS;
          end else if (select_command & write) begin
            state <= COMMAND_WAIT;
          end else if (select_window & ~capture_busy) begin
            capture_request <= 1'b1;
            state <= CAPTURE_WAIT;
          end else if (~select_window) begin
            ahb_hreadyout <= 1'b1;
            state <= IDLE;
          end
        end

        FAULT: begin
          ahb_hreadyout <= 1'b1;
          state <= IDLE;
        end

        COMMAND_WAIT: begin
          if (command_ack_sync) begin
            ahb_hresp <= command_failed;
            ahb_hreadyout <= ~command_failed;
            if (command_failed) begin
              state <= FAULT;
            end else begin
              state <= IDLE;
            end
          end
        end

        CAPTURE_WAIT: begin
          if (capture_ack_sync) begin
            capture_request <= 1'b0;
            ahb_hresp <= capture_failed;
            ahb_hreadyout <= ~capture_failed;
            if (capture_failed) begin
              state <= FAULT;
            end else begin
              state <= IDLE;
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Raise and clear the command request
  // The request and the core's acknowledge make a four-phase handshake that
  // hresetn does not cut: the request falls only once the acknowledge is seen,
  // so the acknowledge lasts until this side has seen it, and a command in
  // flight at an hclk reset finishes its handshake. A request that the bus no
  // longer waits for is dropped while the core is in reset, where the core
  // answers with an error and carries out nothing, which also gives the request
  // a value at power-up. The scan reset clears it, since a shift leaves a bit in it.
  assign command_issue = ~rst_hclk & (state == ACCESS) & ~fault & ~wait_command & select_command & write;

  always_ff @(posedge hclk) begin
    if (command_ack_sync | scan_reset) begin
      command_request <= 1'b0;
    end else if (command_issue) begin
      command_request <= 1'b1;
    end else if (core_reset_sync & (state != COMMAND_WAIT)) begin
      command_request <= 1'b0;
    end
  end

  // Take each command's result once, on the acknowledge's first synchronized edge
  // The register has no reset, so an hclk reset does not hide an acknowledge.
  always_ff @(posedge hclk) begin
    command_ack_last <= command_ack_sync;
  end

  assign command_done = command_ack_sync & ~command_ack_last & ~command_failed;

  // Gated register groups
  // Each group below loads under one enable and has no reset, so its gate's
  // enable is the group's whole next-state condition, the same expression
  // that the group's own load tests. scan_en opens every gate in scan shift.

  // Take the address phase
  assign address_load = ~rst_hclk & (state == IDLE) & accept;

  dpd_clk_gate u_gate_address (
    .clk         (hclk),
    .enable      (address_load),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    if (address_load) begin
      address <= ahb_haddr;
      write <= ahb_hwrite;
      size <= ahb_hsize;
    end
  end

  // Take the read data, from a register or from the capture
  assign rdata_access_load = (state == ACCESS) & ~fault & ~wait_command & ~(select_command & write)
                           & ~select_window;
  assign rdata_capture_load = (state == CAPTURE_WAIT) & capture_ack_sync;
  assign rdata_load = ~rst_hclk & (rdata_access_load | rdata_capture_load);

  dpd_clk_gate u_gate_rdata (
    .clk         (hclk),
    .enable      (rdata_load),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (rdata_load) begin
      ahb_hrdata <= rdata_capture_load ? capture_data : register_data;
    end
  end

  // Hold the command
  // COMMAND and the line buffer have no reset, so that a command in flight
  // at an hclk reset still sees stable fields.
  assign command_load = command_issue;

  dpd_clk_gate u_gate_command (
    .clk         (hclk),
    .enable      (command_load),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    if (command_load) begin
      command_fields <= {ahb_hwdata[19:16], ahb_hwdata[13:8], ahb_hwdata[4:0]};
    end
  end

  assign command = {command_fields[14:11], 2'd0, command_fields[10:5], 3'd0, command_fields[4:0]};

  // Write the line buffer
  assign line_write = ~rst_hclk & (state == ACCESS) & ~fault & ~wait_command & select_line & write;
  assign line_load = command_done & (command[1:0] == 2'd2);

  // Each word of the line buffer has a gate of its own
  for (genvar k = 0; k < 8; k++) begin : g_line
    logic [31:0] word;

    assign line_word_load[k] = (line_write & (address[4:2] == 3'(k))) | line_load;
    assign line[32 * k +: 32] = word;

    dpd_clk_gate u_gate_line (
      .clk         (hclk),
      .enable      (line_word_load[k]),
      .test_enable (scan_en),
      .gated_clk   (line_clk[k])
    );

    always_ff @(posedge line_clk[k]) begin
      if (line_write & (address[4:2] == 3'(k))) begin
        word <= ahb_hwdata;
      end else if (line_load) begin
        word <= coef_rdata[32 * k +: 32];
      end
    end
  end

  // Keep the last boundary slot
  assign swap_load = command_done & (command[1:0] == 2'd3);

  dpd_clk_gate u_gate_swap_slot (
    .clk         (hclk),
    .enable      (swap_load),
    .test_enable (scan_en),
    .gated_clk   (swap_clk)
  );

  always_ff @(posedge swap_clk) begin
    if (swap_load) begin
      swap_slot <= boundary_slot;
    end
  end

  // Copy the capture slot
  // The capture holds its start slot while it runs, so the copy is taken
  // only while the synchronized running bit is high.
  dpd_clk_gate u_gate_slot_copy (
    .clk         (hclk),
    .enable      (running_sync),
    .test_enable (scan_en),
    .gated_clk   (slot_copy_clk)
  );

  always_ff @(posedge slot_copy_clk) begin
    if (running_sync) begin
      capture_slot_copy <= capture_slot;
    end
  end

  // Raise and clear the arm request
  assign arm_write = (state == ACCESS) & ~fault & select_capture & write & ahb_hwdata[0];

  always_ff @(posedge hclk) begin
    if (rst_hclk) begin
      capture_arm <= 1'b0;
    end else if (arm_write & ~running_sync) begin
      capture_arm <= 1'b1;
    end else if (core_reset_sync | arm_blocked_sync | ((armed_sync | running_sync) & ~done_sync)) begin
      capture_arm <= 1'b0;
    end
  end

  // Raise and clear the trigger request
  // TRIGGER starts an armed capture without the slot strobe. It clears once
  // the synchronized running bit is seen, so a write while a capture runs is
  // ignored, and a core reset leaves it as it is. Like the arm request, the
  // register has a synchronous clear on the hclk reset.
  assign trigger_write = (state == ACCESS) & ~fault & select_capture & write & ahb_hwdata[1];

  always_ff @(posedge hclk) begin
    if (rst_hclk | running_sync) begin
      capture_trigger <= 1'b0;
    end else if (trigger_write) begin
      capture_trigger <= 1'b1;
    end
  end

endmodule
