// Campobasso-DPD top
module dpd #(
  parameter int PAIRS_PER_WORD = 2,
  parameter int PIPELINE = 0,
  parameter int HIDDEN = 6
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  output logic        clk_div4_out,

  input  logic        tx_in_valid,
  input  logic [31:0] tx_in_data,
  input  logic        fb_in_valid,
  input  logic [31:0] fb_in_data,
  output logic        tx_out_valid,
  output logic [31:0] tx_out_data,

  input  logic        hclk,
  input  logic        hresetn,
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic        ahb_hready,
  input  logic [31:0] ahb_hwdata,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  input  logic        slot_strobe,

  input  logic        scan_clk,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  logic         clk_core_tree;
  logic         hclk_tree;
  logic         clk_div2;
  logic         clk_div4;
  logic [1:0]   phase;
  logic         rst_core;
  logic         sram_hold;
  logic         slot_reloaded;
  logic         rst_div2;
  logic         rst_div4;
  logic         rst_hclk;
  logic         hclk_scan_reset;
  logic         core_reset_next;
  logic         capture_trigger;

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
  logic         coef_rdata_valid;
  logic         activate;
  logic         activate_bank;
  logic [3:0]   activate_set;
  logic         activation_pending;
  logic [15:0]  boundary_slot;
  logic         active_valid;
  logic         active_bank;
  logic [3:0]   active_set;
  logic [15:0]  slot;

  logic         capture_arm;
  logic         capture_request;
  logic [12:0]  capture_address;
  logic         capture_ack;
  logic         capture_error;
  logic [31:0]  capture_data;
  logic         capture_armed;
  logic         capture_running;
  logic         capture_done;
  logic         capture_arm_blocked;
  logic [15:0]  capture_slot;

  // Make the clocks and resets
  dpd_clock_reset u_clock_reset (
    .clk_core      (clk_core),
    .hclk          (hclk),
    .scan_clk      (scan_clk),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .rst_core_n    (rst_core_n),
    .hresetn       (hresetn),
    .clk_core_tree (clk_core_tree),
    .hclk_tree     (hclk_tree),
    .clk_div2      (clk_div2),
    .clk_div4      (clk_div4),
    .phase         (phase),
    .rst_core      (rst_core),
    .sram_hold     (sram_hold),
    .slot_reloaded (slot_reloaded),
    .rst_div2      (rst_div2),
    .rst_div4      (rst_div4),
    .rst_hclk      (rst_hclk),
    .hclk_scan_reset (hclk_scan_reset),
    .core_reset_next    (core_reset_next)
  );

  assign clk_div4_out = clk_div4;

  // Run the network
  dpd_datapath #(
    .HIDDEN   (HIDDEN),
    .PIPELINE (PIPELINE)
  ) u_datapath (
    .clk_core           (clk_core_tree),
    .clk_div2           (clk_div2),
    .clk_div4           (clk_div4),
    .rst_core           (rst_core),
    .sram_hold          (sram_hold),
    .rst_div2           (rst_div2),
    .rst_div4           (rst_div4),
    .slot_reloaded      (slot_reloaded),
    .phase              (phase),
    .scan_mode          (scan_mode),
    .scan_en            (scan_en),
    .tx_in_valid        (tx_in_valid),
    .tx_in_data         (tx_in_data),
    .tx_out_valid       (tx_out_valid),
    .tx_out_data        (tx_out_data),
    .slot               (slot),
    .coef_write         (coef_write),
    .coef_read          (coef_read),
    .coef_layer         (coef_layer),
    .coef_bank          (coef_bank),
    .coef_word          (coef_word),
    .coef_wdata         (line),
    .coef_rdata         (coef_rdata),
    .coef_rdata_valid   (coef_rdata_valid),
    .activate           (activate),
    .activate_bank      (activate_bank),
    .activate_set       (activate_set),
    .activation_pending (activation_pending),
    .boundary_slot      (boundary_slot),
    .active_valid       (active_valid),
    .active_bank        (active_bank),
    .active_set         (active_set)
  );

  // Serve the bus
  dpd_control #(
    .HIDDEN   (HIDDEN),
    .PIPELINE (PIPELINE)
  ) u_control (
    .hclk               (hclk_tree),
    .rst_hclk           (rst_hclk),
    .scan_reset         (hclk_scan_reset),
    .scan_en            (scan_en),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hready         (ahb_hready),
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
    .capture_trigger    (capture_trigger),
    .capture_request    (capture_request),
    .capture_address    (capture_address),
    .capture_ack        (capture_ack),
    .capture_error      (capture_error),
    .capture_data       (capture_data),
    .capture_armed      (capture_armed),
    .capture_running    (capture_running),
    .capture_done       (capture_done),
    .capture_arm_blocked (capture_arm_blocked),
    .capture_slot       (capture_slot)
  );

  // Execute commands
  dpd_command u_command (
    .clk_core           (clk_core_tree),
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

  // Record the streams
  dpd_capture #(
    .PAIRS_PER_WORD (PAIRS_PER_WORD),
    .PIPELINE       (PIPELINE)
  ) u_capture (
    .clk_core         (clk_core_tree),
    .clk_div4         (clk_div4),
    .rst_div4         (rst_div4),
    .sram_hold        (sram_hold),
    .core_reset_next  (core_reset_next),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .fb_in_valid     (fb_in_valid),
    .fb_in_data      (fb_in_data),
    .tx_out_data     (tx_out_data),
    .slot            (slot),
    .slot_strobe     (slot_strobe),
    .capture_arm     (capture_arm),
    .capture_trigger (capture_trigger),
    .capture_request (capture_request),
    .capture_address (capture_address),
    .capture_ack     (capture_ack),
    .capture_error   (capture_error),
    .capture_data    (capture_data),
    .capture_armed   (capture_armed),
    .capture_running (capture_running),
    .capture_done    (capture_done),
    .capture_arm_blocked (capture_arm_blocked),
    .capture_slot    (capture_slot)
  );

  // Tie off scan_out until the layout stitches the chains
  assign scan_out = 16'd0;

endmodule
