// Coefficient SRAM wrapper

module dpd_sram_64x256 (
  input  logic         clk,
  input  logic         scan_mode,
  input  logic         enable,
  input  logic         write,
  input  logic [5:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  // Hold the chip enable off in scan so that a shift writes nothing
  logic macro_enable;
  logic macro_clk;

  assign macro_enable = enable & ~scan_mode;

  // Clock the macro only on the edges at which its chip enable is 1
  // The enable is the registered chip enable, so the gate opens on exactly
  // the cycles in which the macro reads or writes. A macro whose clock
  // stops holds its read data. The gate stays closed in scan shift, where
  // the chip enable is off, so no test enable is needed.
  dpd_clk_gate u_clock_gate (
    .clk         (clk),
    .enable      (macro_enable),
    .test_enable (1'b0),
    .gated_clk   (macro_clk)
  );

  fakeram7_64x256 u_macro (
    .clk     (macro_clk),
    .ce_in   (macro_enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
