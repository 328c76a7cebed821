// Capture SRAM wrapper for a 256x256 macro, eight pairs to a word
module dpd_sram_256x256 (
  input  logic         clk,
  input  logic         scan_mode,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  logic chip_enable;
  logic macro_clk;

  // Keep the macro off during scan shift
  assign chip_enable = enable & ~scan_mode;

  // Clock the macro only on the edges at which its chip enable is 1
  // The capture enables a macro for the words that it writes and for a read
  // of its window, so the gate is closed whenever neither is under way. A
  // macro whose clock stops holds its read data. The gate stays closed in
  // scan shift, where the chip enable is off, so no test enable is needed.
  dpd_clk_gate u_clock_gate (
    .clk         (clk),
    .enable      (chip_enable),
    .test_enable (1'b0),
    .gated_clk   (macro_clk)
  );

  fakeram7_256x256 u_macro (
    .clk     (macro_clk),
    .ce_in   (chip_enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
