// Clocks and resets
module dpd_clock_reset (
  input  logic       clk_core,
  input  logic       hclk,
  input  logic       scan_clk,
  input  logic       scan_mode,
  input  logic       scan_en,
  input  logic       rst_core_n,
  input  logic       hresetn,
  output logic       clk_core_tree,
  output logic       hclk_tree,
  output logic       clk_div2,
  output logic       clk_div4,
  output logic [1:0] phase,
  output logic       rst_core,
  output logic       sram_hold,
  output logic       slot_reloaded,
  output logic       rst_div2,
  output logic       rst_div4,
  output logic       rst_hclk,
  output logic       hclk_scan_reset,
  output logic       core_reset_next
);

  logic core_reset_request;
  logic core_reset_async;
  logic core_reset_last;
  logic phase_load;
  logic divided_reset_done;
  logic phase_last;
  logic div2_enable;
  logic div4_enable;
  logic scan_exit_hold;

  // Select the scan clock
  dpd_clk_mux u_core_clock_mux (
    .clk_functional (clk_core),
    .clk_test       (scan_clk),
    .select_test    (scan_mode),
    .clk_out        (clk_core_tree)
  );

  dpd_clk_mux u_hclk_mux (
    .clk_functional (hclk),
    .clk_test       (scan_clk),
    .select_test    (scan_mode),
    .clk_out        (hclk_tree)
  );

  // Count the phases
  // The counter runs through a core reset, so that the divided domains see
  // edges. It loads phase 0 on the edge after the reset request falls, while
  // the core is still held in reset, so the phase after every reset and scan
  // exit is known, whatever the counter held.
  always_ff @(posedge clk_core_tree) begin
    core_reset_last <= core_reset_request;
  end

  assign phase_load = core_reset_last & ~core_reset_request;

  always_ff @(posedge clk_core_tree) begin
    if (phase_load) begin
      phase <= 2'd0;
    end else begin
      case (phase)
        2'd0: phase <= 2'd1;
        2'd1: phase <= 2'd2;
        2'd2: phase <= 2'd3;
        default: phase <= 2'd0;
      endcase
    end
  end

  // Gate the divided clocks
  // A gate latches its enable while clk_core is low, so the enable seen in
  // phase p passes the edge that ends phase p.
  assign phase_last = (phase == 2'd3);
  assign div2_enable = phase[0];
  assign div4_enable = phase_last;

  dpd_clk_gate u_div2_gate (
    .clk         (clk_core_tree),
    .enable      (div2_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_div2)
  );

  dpd_clk_gate u_div4_gate (
    .clk         (clk_core_tree),
    .enable      (div4_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_div4)
  );

  // Synchronize the core reset
  assign core_reset_async = ~rst_core_n | scan_mode;

  dpd_reset_sync u_core_reset_sync (
    .clk       (clk_core_tree),
    .reset_in  (core_reset_async),
    .reset_out (core_reset_request)
  );

  // Release on the second phase-0 edge after the load
  // All three registers load the same value on the same edge. The first
  // phase-0 edge after the load resets the clk_div2 and clk_div4 flops,
  // which a short request may not have reached.
  always_ff @(posedge clk_core_tree) begin
    if (core_reset_request | phase_load) begin
      divided_reset_done <= 1'b0;
    end else if (phase_last) begin
      divided_reset_done <= 1'b1;
    end
  end

  assign core_reset_next = core_reset_request | (rst_core & ~(phase_last & divided_reset_done));

  always_ff @(posedge clk_core_tree) begin
    rst_core <= core_reset_next;
  end

  // Hold the SRAMs off while rst_core is high
  // The hold reaches the macros' clock-gate enables and chip enables only from
  // flops on clk_core: rst_core, which takes the reset request on the first
  // clk_core edge after rst_core_n falls, and scan_exit_hold. rst_core is a scan
  // flop and holds a shifted bit until the first edge after scan exit, so
  // scan_exit_hold, a flop that scan_mode sets and that loads 0, covers that
  // edge; by the next one rst_core holds the request, which scan_mode keeps
  // high for two more edges. scan_exit_hold has an asynchronous set and so no
  // scan twin, and stays out of the chains.
  always_ff @(posedge clk_core_tree or posedge scan_mode) begin
    if (scan_mode) begin
      scan_exit_hold <= 1'b1;
    end else begin
      scan_exit_hold <= 1'b0;
    end
  end

  assign sram_hold = rst_core | scan_exit_hold;

  // Mark the slot that a counter load lengthens
  // A request that rises and falls between two clk_core edges reaches phase_load
  // before the first clk_div4 edge after rst_core_n falls, when the divided
  // resets have not yet taken it. The slot that ends on that clk_div4 edge then
  // ran through a broken phase sequence, and the output stage drops its sample.
  always_ff @(posedge clk_core_tree) begin
    if (phase_load) begin
      slot_reloaded <= 1'b1;
    end else if (phase_last) begin
      slot_reloaded <= 1'b0;
    end
  end

  always_ff @(posedge clk_div2) begin
    rst_div2 <= core_reset_next;
  end

  always_ff @(posedge clk_div4) begin
    rst_div4 <= core_reset_next;
  end

  // Reset the bus side
  // hresetn is released synchronously by the fabric and is used directly.
  dpd_reset_sync u_hclk_reset_sync (
    .clk       (hclk_tree),
    .reset_in  (scan_mode),
    .reset_out (hclk_scan_reset)
  );

  assign rst_hclk = ~hresetn | hclk_scan_reset;

endmodule
