// Output stage

module dpd_output_stage (
  input  logic             clk_div4,
  input  logic             rst_div4,
  input  logic             slot_reloaded,
  input  logic [1:0][31:0] layer_result,
  input  logic             result_valid,
  input  logic             network_enabled,
  output logic             tx_out_valid,
  output logic [31:0]      tx_out_data
);

  logic [1:0][15:0] saturated;

  // Saturate I and Q to 16 bits
  for (genvar c = 0; c < 2; c++) begin : g_channel
    logic signed [31:0] value;

    assign value = layer_result[c];

    always_comb begin
      if (value > 32'sd32767) begin
        saturated[c] = 16'h7fff;
      end else if (value < -32'sd32768) begin
        saturated[c] = 16'h8000;
      end else begin
        saturated[c] = value[15:0];
      end
    end
  end

  // Port registers, with zero data outside valid slots and before the first activation
  // A slot that the divider counter's load lengthened after a short core reset
  // request ends with an invalid, zero sample, as in reset.
  always_ff @(posedge clk_div4) begin
    if (rst_div4 | slot_reloaded) begin
      tx_out_valid <= 1'b0;
      tx_out_data <= 32'd0;
    end else begin
      tx_out_valid <= result_valid;
      tx_out_data <= (result_valid && network_enabled) ? {saturated[0], saturated[1]} : 32'd0;
    end
  end

endmodule
