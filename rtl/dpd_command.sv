// Command execution on clk_core
module dpd_command (
  input  logic        clk_core,
  input  logic        rst_core,
  input  logic        command_request,
  input  logic [19:0] command,
  output logic        command_ack,
  output logic        command_error,
  output logic        coef_write,
  output logic        coef_read,
  output logic [1:0]  coef_layer,
  output logic        coef_bank,
  output logic [5:0]  coef_word,
  input  logic        coef_rdata_valid,
  output logic        activate,
  output logic        activate_bank,
  output logic [3:0]  activate_set,
  input  logic        activation_pending,
  input  logic        active_valid,
  input  logic        active_bank
);

  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_READ = 2'd2;
  localparam logic [1:0] OP_ACTIVATE = 2'd3;

  typedef enum logic [2:0] {
    READY,
    READING,
    ACTIVATING,
    WRITE_ENABLE,
    WRITE_MACRO
  } state_t;

  state_t     state;
  logic       request_sync;
  logic [1:0] op;
  logic       refused;
  logic       start;

  // Synchronize the request
  dpd_sync u_request_sync (
    .clk (clk_core),
    .d   (command_request),
    .q   (request_sync)
  );

  // Decode the command
  // The command register is held stable by the hclk side while the request
  // is high, so its fields are read here without synchronizers.
  assign op = command[1:0];
  assign coef_layer = command[3:2];
  assign coef_bank = command[4];
  assign coef_word = command[13:8];
  assign activate_bank = command[4];
  assign activate_set = command[19:16];

  assign refused = (op == 2'd0)
                 | ((op != OP_ACTIVATE) & (coef_layer == 2'd3))
                 | (active_valid & (coef_bank == active_bank));

  assign start = (state == READY) & request_sync & ~command_ack & ~activation_pending;

  // Execute and acknowledge
  // In reset the acknowledge follows the request and the result is an
  // error, so a command that reaches a core in reset is never executed.
  // A write line is acknowledged on the edge on which its macro writes: the
  // layer registers the bank enable on the edge after coef_write and the
  // macro writes on the edge after that, held off by sram_hold, which is
  // rst_core outside scan. rst_core is this machine's reset too, so the
  // write and the OKAY happen on the same edge or neither does.
  always_ff @(posedge clk_core) begin
    coef_write <= 1'b0;
    coef_read <= 1'b0;
    activate <= 1'b0;

    if (rst_core) begin
      state <= READY;
      command_ack <= request_sync;
      if (request_sync & ~command_ack) begin
        command_error <= 1'b1;
      end
    end else begin
      case (state)
        READY: begin
          if (start & refused) begin
            command_ack <= 1'b1;
            command_error <= 1'b1;
          end else if (start & (op == OP_WRITE)) begin
            coef_write <= 1'b1;
            state <= WRITE_ENABLE;
          end else if (start & (op == OP_READ)) begin
            coef_read <= 1'b1;
            state <= READING;
          end else if (start) begin
            activate <= 1'b1;
            state <= ACTIVATING;
          end else if (command_ack & ~request_sync) begin
            command_ack <= 1'b0;
          end
        end

        WRITE_ENABLE: begin
          state <= WRITE_MACRO;
        end

        WRITE_MACRO: begin
          command_ack <= 1'b1;
          command_error <= 1'b0;
          state <= READY;
        end

        READING: begin
          if (coef_rdata_valid) begin
            command_ack <= 1'b1;
            command_error <= 1'b0;
            state <= READY;
          end
        end

        ACTIVATING: begin
          if (activation_pending) begin
            command_ack <= 1'b1;
            command_error <= 1'b0;
            state <= READY;
          end
        end

        default: begin
          state <= READY;
        end
      endcase
    end
  end

endmodule
