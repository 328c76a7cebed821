// Clock gate monitor
`timescale 1ns/1ps

module gating_monitor;

  localparam int BANK_GATES = 6;
  localparam int SHOW_LIMIT = 3;

  // Capture words of the level under test
  // Revision B writes two pairs to a 64-bit word, so each record fills eight 256x64
  // macros. The ten-macro derivative writes eight pairs to a 256-bit word, so each
  // record fills two 256x256 macros, and each lane of the word is staged in a register
  // behind a gate of its own. The design's own parameter is compared with this at
  // the start of the run.
`ifdef DPD_PAIRS_PER_WORD
  localparam int PAIRS_PER_WORD = `DPD_PAIRS_PER_WORD;
`else
  localparam int PAIRS_PER_WORD = 2;
`endif
  localparam bit WIDE = PAIRS_PER_WORD != 2;
  localparam int PAIRS = 4096;
  localparam int MACRO_PAIRS = 256 * PAIRS_PER_WORD;
  localparam int WORD_BITS = $clog2(PAIRS_PER_WORD);
  localparam int MACRO_BITS = $clog2(MACRO_PAIRS);
  localparam int RECORD_MACROS = PAIRS / MACRO_PAIRS;
  localparam int CAPTURE_GATES = 2 * RECORD_MACROS;
  localparam int LANE_GATES = WIDE ? PAIRS_PER_WORD : 0;
  localparam int FIRST_CAPTURE = BANK_GATES;
  localparam int FIRST_REGISTER = FIRST_CAPTURE + CAPTURE_GATES;

  // Pipeline of the level under test
  // The pipelined grade gates each layer's once-per-sample registers, nine gates
  // that the other levels lack. The design's own parameter is compared with this
  // at the start of the run.
`ifdef DPD_PIPELINE
  localparam int PIPELINE = `DPD_PIPELINE;
`else
  localparam int PIPELINE = 0;
`endif
  localparam int FIRST_LANE_GATE = FIRST_REGISTER + 18;
  localparam int FIRST_SAMPLE_GATE = FIRST_LANE_GATE + LANE_GATES;
  localparam int SAMPLE_GATES = PIPELINE != 0 ? 9 : 0;
  localparam int GATES = FIRST_SAMPLE_GATE + SAMPLE_GATES;

  // Register gates
  localparam int ADDRESS_GATE = FIRST_REGISTER;
  localparam int BUS_RDATA_GATE = FIRST_REGISTER + 1;
  localparam int COMMAND_GATE = FIRST_REGISTER + 2;
  localparam int SWAP_SLOT_GATE = FIRST_REGISTER + 3;
  localparam int SLOT_COPY_GATE = FIRST_REGISTER + 4;
  localparam int FIRST_LINE_GATE = FIRST_REGISTER + 5;
  localparam int STATE_GATE = FIRST_REGISTER + 13;
  localparam int START_SLOT_GATE = FIRST_REGISTER + 14;
  localparam int DATA_GATE = FIRST_REGISTER + 15;
  localparam int BOUNDARY_GATE = FIRST_REGISTER + 16;
  localparam int CORE_RDATA_GATE = FIRST_REGISTER + 17;

  // Sample register gates of each layer, with the layer phase that loads them
  localparam string SAMPLE_GATE_NAMES [3] = '{"u_gate_bias", "u_gate_resolved", "u_gate_result"};
  localparam logic [1:0] SAMPLE_LOAD_PHASES [3] = '{2'd0, 2'd2, 2'd3};

  typedef enum int {CORE, DIV4, BUS} domain_t;

  // Design state of the run
  // A flat netlist keeps few of the names that the windows need, so on the
  // netlist they are read from an RTL copy of the top that takes the bench's
  // own port signals.
`ifdef GATING_NETLIST
  `define GATING_STATE reference

  gating_reference reference (
    .clk_core      (dpd_tb.clk_core),
    .rst_core_n    (dpd_tb.rst_core_n),
    .clk_div4_out  (),
    .tx_in_valid   (dpd_tb.tx_in_valid),
    .tx_in_data    (dpd_tb.tx_in_data),
    .fb_in_valid   (dpd_tb.fb_in_valid),
    .fb_in_data    (dpd_tb.fb_in_data),
    .tx_out_valid  (),
    .tx_out_data   (),
    .hclk          (dpd_tb.hclk),
    .hresetn       (dpd_tb.hresetn),
    .ahb_hsel      (dpd_tb.ahb_hsel),
    .ahb_haddr     (dpd_tb.ahb_haddr),
    .ahb_htrans    (dpd_tb.ahb_htrans),
    .ahb_hwrite    (dpd_tb.ahb_hwrite),
    .ahb_hsize     (dpd_tb.ahb_hsize),
    .ahb_hready    (dpd_tb.ahb_hready),
    .ahb_hwdata    (dpd_tb.ahb_hwdata),
    .ahb_hreadyout (),
    .ahb_hrdata    (),
    .ahb_hresp     (),
    .slot_strobe   (dpd_tb.slot_strobe),
    .scan_clk      (dpd_tb.scan_clk),
    .scan_mode     (dpd_tb.scan_mode),
    .scan_en       (dpd_tb.scan_en),
    .scan_in       (dpd_tb.scan_in),
    .scan_out      ()
  );
`else
  `define GATING_STATE dpd_tb.dut
`endif

  // Clocks and test controls
  wire clk_core = `GATING_STATE.clk_core_tree;
  wire clk_div4 = `GATING_STATE.clk_div4;
  wire hclk = `GATING_STATE.hclk_tree;
  wire scan_mode = `GATING_STATE.scan_mode;
  wire scan_en = `GATING_STATE.scan_en;

  // Gate pins
  wire [GATES-1:0] source;
  wire [GATES-1:0] gated;

`ifdef GATING_NETLIST
  // Take the netlist's pins from the list written for it
  wire [GATES-1:FIRST_REGISTER] enable;

  `include "gating_pins.svh"
`else
  `define GATE_PINS(index, gate) \
    assign source[index] = gate.clk; \
    assign gated[index] = gate.gated_clk;

  `GATE_PINS(0, dpd_tb.dut.u_datapath.u_layer1.u_bank_a.u_clock_gate)
  `GATE_PINS(1, dpd_tb.dut.u_datapath.u_layer1.u_bank_b.u_clock_gate)
  `GATE_PINS(2, dpd_tb.dut.u_datapath.u_layer2.u_bank_a.u_clock_gate)
  `GATE_PINS(3, dpd_tb.dut.u_datapath.u_layer2.u_bank_b.u_clock_gate)
  `GATE_PINS(4, dpd_tb.dut.u_datapath.u_layer3.u_bank_a.u_clock_gate)
  `GATE_PINS(5, dpd_tb.dut.u_datapath.u_layer3.u_bank_b.u_clock_gate)

  if (WIDE) begin : g_wide_pins
    for (genvar k = 0; k < RECORD_MACROS; k++) begin : g_capture_pins
      `GATE_PINS(FIRST_CAPTURE + 2 * k, dpd_tb.dut.u_capture.g_wide.g_record_macro[k].u_output.u_clock_gate)
      `GATE_PINS(FIRST_CAPTURE + 2 * k + 1, dpd_tb.dut.u_capture.g_wide.g_record_macro[k].u_feedback.u_clock_gate)
    end

    for (genvar l = 0; l < LANE_GATES; l++) begin : g_lane_pins
      `GATE_PINS(FIRST_LANE_GATE + l, dpd_tb.dut.u_capture.g_wide.g_lane[l].u_gate_lane)
    end
  end else begin : g_narrow_pins
    for (genvar k = 0; k < RECORD_MACROS; k++) begin : g_capture_pins
      `GATE_PINS(FIRST_CAPTURE + 2 * k, dpd_tb.dut.u_capture.g_macro[k].u_output.u_clock_gate)
      `GATE_PINS(FIRST_CAPTURE + 2 * k + 1, dpd_tb.dut.u_capture.g_macro[k].u_feedback.u_clock_gate)
    end
  end

  `GATE_PINS(ADDRESS_GATE, dpd_tb.dut.u_control.u_gate_address)
  `GATE_PINS(BUS_RDATA_GATE, dpd_tb.dut.u_control.u_gate_rdata)
  `GATE_PINS(COMMAND_GATE, dpd_tb.dut.u_control.u_gate_command)
  `GATE_PINS(SWAP_SLOT_GATE, dpd_tb.dut.u_control.u_gate_swap_slot)
  `GATE_PINS(SLOT_COPY_GATE, dpd_tb.dut.u_control.u_gate_slot_copy)

  for (genvar k = 0; k < 8; k++) begin : g_line_pins
    `GATE_PINS(FIRST_LINE_GATE + k, dpd_tb.dut.u_control.g_line[k].u_gate_line)
  end

  `GATE_PINS(STATE_GATE, dpd_tb.dut.u_capture.u_gate_state)
  `GATE_PINS(START_SLOT_GATE, dpd_tb.dut.u_capture.u_gate_slot)
  `GATE_PINS(DATA_GATE, dpd_tb.dut.u_capture.u_gate_data)
  `GATE_PINS(BOUNDARY_GATE, dpd_tb.dut.u_datapath.u_gate_boundary)
  `GATE_PINS(CORE_RDATA_GATE, dpd_tb.dut.u_datapath.u_gate_rdata)

  if (PIPELINE != 0) begin : g_sample_pins
    `GATE_PINS(FIRST_SAMPLE_GATE, dpd_tb.dut.u_datapath.u_layer1.g_sample_gates.u_gate_bias)
    `GATE_PINS(FIRST_SAMPLE_GATE + 1, dpd_tb.dut.u_datapath.u_layer1.g_sample_gates.u_gate_resolved)
    `GATE_PINS(FIRST_SAMPLE_GATE + 2, dpd_tb.dut.u_datapath.u_layer1.g_sample_gates.u_gate_result)
    `GATE_PINS(FIRST_SAMPLE_GATE + 3, dpd_tb.dut.u_datapath.u_layer2.g_sample_gates.u_gate_bias)
    `GATE_PINS(FIRST_SAMPLE_GATE + 4, dpd_tb.dut.u_datapath.u_layer2.g_sample_gates.u_gate_resolved)
    `GATE_PINS(FIRST_SAMPLE_GATE + 5, dpd_tb.dut.u_datapath.u_layer2.g_sample_gates.u_gate_result)
    `GATE_PINS(FIRST_SAMPLE_GATE + 6, dpd_tb.dut.u_datapath.u_layer3.g_sample_gates.u_gate_bias)
    `GATE_PINS(FIRST_SAMPLE_GATE + 7, dpd_tb.dut.u_datapath.u_layer3.g_sample_gates.u_gate_resolved)
    `GATE_PINS(FIRST_SAMPLE_GATE + 8, dpd_tb.dut.u_datapath.u_layer3.g_sample_gates.u_gate_result)
  end

  `undef GATE_PINS
`endif

  // Gate names and domains
  string   gate_name [GATES];
  domain_t gate_domain [GATES];

  initial begin
    for (int layer = 1; layer <= 3; layer++)
      for (int bank = 0; bank < 2; bank++) begin
        gate_name[2 * (layer - 1) + bank] = $sformatf("u_datapath.u_layer%0d.u_bank_%s.u_clock_gate", layer,
                                                      bank ? "b" : "a");
        gate_domain[2 * (layer - 1) + bank] = CORE;
      end
    for (int k = 0; k < RECORD_MACROS; k++) begin
      gate_name[FIRST_CAPTURE + 2 * k] = $sformatf("u_capture.%s[%0d].u_output.u_clock_gate",
                                                   WIDE ? "g_wide.g_record_macro" : "g_macro", k);
      gate_name[FIRST_CAPTURE + 2 * k + 1] = $sformatf("u_capture.%s[%0d].u_feedback.u_clock_gate",
                                                       WIDE ? "g_wide.g_record_macro" : "g_macro", k);
      gate_domain[FIRST_CAPTURE + 2 * k] = DIV4;
      gate_domain[FIRST_CAPTURE + 2 * k + 1] = DIV4;
    end
    for (int k = 0; k < 8; k++) begin
      gate_name[FIRST_LINE_GATE + k] = $sformatf("u_control.g_line[%0d].u_gate_line", k);
      gate_domain[FIRST_LINE_GATE + k] = BUS;
    end
    for (int l = 0; l < LANE_GATES; l++) begin
      gate_name[FIRST_LANE_GATE + l] = $sformatf("u_capture.g_wide.g_lane[%0d].u_gate_lane", l);
      gate_domain[FIRST_LANE_GATE + l] = DIV4;
    end
    gate_name[ADDRESS_GATE] = "u_control.u_gate_address";
    gate_name[BUS_RDATA_GATE] = "u_control.u_gate_rdata";
    gate_name[COMMAND_GATE] = "u_control.u_gate_command";
    gate_name[SWAP_SLOT_GATE] = "u_control.u_gate_swap_slot";
    gate_name[SLOT_COPY_GATE] = "u_control.u_gate_slot_copy";
    gate_name[STATE_GATE] = "u_capture.u_gate_state";
    gate_name[START_SLOT_GATE] = "u_capture.u_gate_slot";
    gate_name[DATA_GATE] = "u_capture.u_gate_data";
    gate_name[BOUNDARY_GATE] = "u_datapath.u_gate_boundary";
    gate_name[CORE_RDATA_GATE] = "u_datapath.u_gate_rdata";
    for (int g = ADDRESS_GATE; g <= SLOT_COPY_GATE; g++) gate_domain[g] = BUS;
    for (int g = STATE_GATE; g <= DATA_GATE; g++) gate_domain[g] = DIV4;
    gate_domain[BOUNDARY_GATE] = CORE;
    gate_domain[CORE_RDATA_GATE] = CORE;
    for (int g = FIRST_SAMPLE_GATE; g < GATES; g++) begin
      gate_name[g] = $sformatf("u_datapath.u_layer%0d.g_sample_gates.%s", (g - FIRST_SAMPLE_GATE) / 3 + 1,
                               SAMPLE_GATE_NAMES[(g - FIRST_SAMPLE_GATE) % 3]);
      gate_domain[g] = CORE;
    end

    // Stop on a design of another pipeline, whose sample gates this list would miss
    if (`GATING_STATE.PIPELINE != PIPELINE)
      $fatal(1, "gating: the design has PIPELINE = %0d, the monitor was built for PIPELINE = %0d",
             `GATING_STATE.PIPELINE, PIPELINE);
    $display("gating: PIPELINE = %0d, %0d register gates, %0d of them sample register gates of the layers", PIPELINE,
             GATES - FIRST_REGISTER, SAMPLE_GATES);

    // Stop on a design of another capture word, whose macro and lane gates this list would miss
    if (2 ** WORD_BITS != PAIRS_PER_WORD)
      $fatal(1, "gating: PAIRS_PER_WORD = %0d is not a power of two", PAIRS_PER_WORD);
    if (`GATING_STATE.PAIRS_PER_WORD != PAIRS_PER_WORD)
      $fatal(1, "gating: the design has PAIRS_PER_WORD = %0d, the monitor was built for PAIRS_PER_WORD = %0d",
             `GATING_STATE.PAIRS_PER_WORD, PAIRS_PER_WORD);
    if (WIDE)
      $display("gating: PAIRS_PER_WORD = %0d, %0d capture macro gates of %0d pairs each and %0d lane gates",
               PAIRS_PER_WORD, CAPTURE_GATES, MACRO_PAIRS, LANE_GATES);
`ifdef GATING_NETLIST

    // Name each gate by its netlist pin once the list is seen to match
    if (PIN_ROWS != GATES) $fatal(1, "gating: %0d pins listed for %0d gates", PIN_ROWS, GATES);
    for (int g = 0; g < GATES; g++) begin
      if (pin_gates[g] != gate_name[g])
        $fatal(1, "gating: pin %0d is listed for %s, not %s", g, pin_gates[g], gate_name[g]);
      gate_name[g] = pin_names[g];
    end
    $display("gating: %0d macro clock pins and %0d register gate outputs of %s, held to the windows of the RTL copy",
             FIRST_REGISTER, GATES - FIRST_REGISTER, PIN_NETLIST);
`endif
  end

  function automatic string domain_name(domain_t domain);
    case (domain)
      CORE: return "clk_core";
      DIV4: return "clk_div4";
      default: return "hclk";
    endcase
  endfunction

  // Expectation of each gate for the current source edge
  // A domain block sets it on the rising edge from the state just before
  // the edge, and the gate's own block judges it on the falling edge, after
  // every process of the rising edge has settled.
  logic [GATES-1:0] expect_open;
  logic [GATES-1:0] expect_needed;
  logic [GATES-1:0] expect_valid = '0;

  // A register gate passes the edge when its load or scan_en is high
  // On the netlist the load is read from the RTL copy as well, so each register
  // gate output of the netlist is held to the window in which the same gate of
  // the copy passes a pulse, as the macro clock pins are.
  function automatic void expect_register(int g, logic load);
    expect_open[g] = load | scan_en;
    expect_needed[g] = expect_open[g];
  endfunction

  // Start a domain once its reset has been seen and every window is known
  // Flops without reset, such as the synchronized running bit, stay
  // unknown for a few cycles after the domain's own reset.
  function automatic bit domain_ready(domain_t domain, int reset_edges);
    if (reset_edges < 2) return 0;
    for (int g = 0; g < GATES; g++)
      if (gate_domain[g] == domain && $isunknown({expect_open[g], expect_needed[g]})) return 0;
    return 1;
  endfunction

  function automatic void mark_domain(domain_t domain, bit checking);
    for (int g = 0; g < GATES; g++)
      if (gate_domain[g] == domain) expect_valid[g] = checking;
  endfunction

  // Core state
  wire [15:0] slot = `GATING_STATE.slot;
  wire [1:0]  phase = `GATING_STATE.phase;
  wire        rst_core = `GATING_STATE.rst_core;
  wire        activate = `GATING_STATE.activate;
  wire        activate_bank = `GATING_STATE.activate_bank;
  wire [15:0] boundary_slot = `GATING_STATE.boundary_slot;
  wire        coef_write = `GATING_STATE.coef_write;
  wire        coef_read = `GATING_STATE.coef_read;
  wire [1:0]  coef_layer = `GATING_STATE.coef_layer;
  wire        coef_bank = `GATING_STATE.coef_bank;
  wire [2:0]  layer_valid = {`GATING_STATE.u_datapath.u_layer3.current_valid,
                             `GATING_STATE.u_datapath.u_layer2.current_valid,
                             `GATING_STATE.u_datapath.u_layer1.current_valid};
  wire [2:0]  layer_bank = {`GATING_STATE.u_datapath.u_layer3.current_bank,
                            `GATING_STATE.u_datapath.u_layer2.current_bank,
                            `GATING_STATE.u_datapath.u_layer1.current_bank};
  wire [2:0][1:0] layer_phase = {`GATING_STATE.u_datapath.u_layer3.layer_phase,
                                 `GATING_STATE.u_datapath.u_layer2.layer_phase,
                                 `GATING_STATE.u_datapath.u_layer1.layer_phase};

  // Capture state
  wire        rst_div4 = `GATING_STATE.rst_div4;
  wire        capture_running = `GATING_STATE.capture_running;
  wire [11:0] capture_count = `GATING_STATE.u_capture.count;
  wire        capture_start = `GATING_STATE.u_capture.start;
  wire        read_request = `GATING_STATE.u_capture.request_sync;
  wire        capture_ack = `GATING_STATE.capture_ack;
  wire [12:0] capture_address = `GATING_STATE.capture_address;

  // Bus state
  wire        rst_hclk = `GATING_STATE.rst_hclk;

  // Place of a core edge in the activation
  // Layer L takes the activation on its own phase 0 edge, 8 + 2 * LAYER_SPAN * (L - 1)
  // core cycles after the phase 0 edge of slot B - 4, and reads both banks in the
  // 8 core cycles after that edge, up to and including the edge that makes the new
  // bank its own. The span is read from the design copy, so that a pipelined level
  // is held to its own windows.
  function automatic int switch_start(int layer);
    return 8 + 2 * `GATING_STATE.u_datapath.LAYER_SPAN * (layer - 1);
  endfunction

  function automatic int switch_position(int layer);
    logic [15:0] start_slot;
    start_slot = boundary_slot - 16'd4 + 16'(switch_start(layer) / 4);
    return 4 * int'($signed(slot - start_slot)) + int'(phase) - switch_start(layer) % 4;
  endfunction

  initial
    $display("gating: layers take an activation %0d, %0d and %0d clk_core cycles after phase 0 of slot B - 4",
             switch_start(1), switch_start(2), switch_start(3));

  // Coefficient banks, the boundary and the read word
  // The chip enable is registered once from the layer's read or command,
  // so the bank may see an edge one core edge after its demand.
  logic [BANK_GATES-1:0] bank_demand = '0;
  logic [BANK_GATES-1:0] next_demand;
  bit                    switch_live = 0;
  logic                  switch_bank;
  bit                    core_checking = 0;
  int                    core_reset_edges = 0;
  int                    phase_loaded_edges = -1;
  string                 core_state;

  always @(posedge clk_core) begin
    core_state = $sformatf("slot %0d phase %0d, layers valid %b bank %b, activation %s to bank %b at B = %0d",
                           slot, phase, layer_valid, layer_bank, switch_live ? "pending" : "none", switch_bank,
                           boundary_slot);

    // Expect this edge
    for (int g = 0; g < BANK_GATES; g++) begin
      expect_open[g] = bank_demand[g] & ~scan_mode;
      expect_needed[g] = expect_open[g];
    end
    expect_register(BOUNDARY_GATE, `GATING_STATE.u_datapath.boundary_load);
    expect_register(CORE_RDATA_GATE, `GATING_STATE.u_datapath.read_returning);
    for (int g = FIRST_SAMPLE_GATE; g < GATES; g++)
      expect_register(g, layer_phase[(g - FIRST_SAMPLE_GATE) / 3] == SAMPLE_LOAD_PHASES[(g - FIRST_SAMPLE_GATE) % 3]);

    // Register the demand for the next edge
    for (int layer = 1; layer <= 3; layer++)
      for (int bank = 0; bank < 2; bank++) begin
        logic active;
        logic switching;
        logic commanded;
        int   position;
        active = layer_valid[layer - 1] & (layer_bank[layer - 1] == bank[0]);
        position = switch_position(layer);
        switching = switch_live && switch_bank == bank[0] && position >= 1 && position <= 8;
        commanded = (coef_write | coef_read) & (coef_layer == 2'(layer - 1)) & (coef_bank == bank[0]);
        next_demand[2 * (layer - 1) + bank] = ~rst_core & (active | switching | commanded);
      end
    bank_demand = next_demand;

    // Follow the activation
    if (rst_core !== 1'b0) switch_live = 0;
    else if (activate === 1'b1) begin
      switch_live = 1;
      switch_bank = activate_bank;
    end
    else if (switch_live && switch_position(3) > 8) switch_live = 0;

    // Start after reset
    if (rst_core === 1'b1) core_reset_edges++;
    if (!core_checking && domain_ready(CORE, core_reset_edges)) begin
      core_checking = 1;
      $display("[%0.3f ns] gating: checking the clk_core gates", $realtime);
    end
    mark_domain(CORE, core_checking);
`ifdef GATING_NETLIST

    // Hold the sample gates back until the phase counters agree
    // The netlist's phase counter and the copy's run from different random values
    // until the phase load of the power-on reset, and the layers copy the phase one
    // edge after it. The sample gates open on the layer phase even in reset, so
    // they are held to the copy's windows from the second edge after that load.
    if (phase_loaded_edges >= 0) phase_loaded_edges++;
    else if (`GATING_STATE.u_clock_reset.phase_load === 1'b1) phase_loaded_edges = 0;
    if (SAMPLE_GATES > 0 && phase_loaded_edges == 2)
      $display("[%0.3f ns] gating: checking the sample register gates, two edges after the phase load", $realtime);
    if (phase_loaded_edges < 2)
      for (int g = FIRST_SAMPLE_GATE; g < GATES; g++) expect_valid[g] = 1'b0;
`endif
  end

  // Capture macros and capture registers
  // A macro holds MACRO_PAIRS pairs of a record and is written on the edge after
  // the last pair of each word is taken (count mod PAIRS_PER_WORD is
  // PAIRS_PER_WORD - 1). A read is issued from the synchronized request to the
  // acknowledge outside the slots in which revision B writes (odd counts while
  // running), whatever the word width. The chip enable is not registered, so there
  // is no latency.
  bit    div4_checking = 0;
  int    div4_reset_edges = 0;
  string capture_state;

  always @(posedge clk_div4) begin
    logic write_slot;
    logic writing;
    logic reading;
    int   g;
    capture_state = $sformatf("capture running %b count %0d, read request %b ack %b address 0x%04h",
                              capture_running, capture_count, read_request, capture_ack, capture_address);

    // Expect this edge
    write_slot = capture_running & capture_count[0];
    for (int k = 0; k < RECORD_MACROS; k++)
      for (int record = 0; record < 2; record++) begin
        g = FIRST_CAPTURE + 2 * k + record;
        writing = capture_running & (&capture_count[WORD_BITS-1:0]) & (capture_count[11:MACRO_BITS] == 12'(k));
        reading = ~rst_div4 & read_request & ~capture_ack & ~write_slot & (capture_address[11:MACRO_BITS] == 12'(k))
                & (capture_address[12] == record[0]);
        expect_open[g] = (writing | reading) & ~scan_mode;
        expect_needed[g] = writing & ~scan_mode;
      end
    expect_register(STATE_GATE, `GATING_STATE.u_capture.state_load);
    expect_register(START_SLOT_GATE, ~rst_div4 & ~capture_running & capture_start);
    expect_register(DATA_GATE, `GATING_STATE.u_capture.data_load);

    // Stage the lanes
    // Lane 0 takes pair 0 on the start edge and the first pair of each later word
    // on the edge that writes the word before it. Lane l > 0 takes a pair on the
    // edge after a count of l - 1 mod PAIRS_PER_WORD.
    for (int l = 0; l < LANE_GATES; l++)
      if (l == 0)
        expect_register(FIRST_LANE_GATE, ~rst_div4 & (capture_running
            ? (&capture_count[WORD_BITS-1:0]) & (capture_count != 12'(PAIRS - 1)) : capture_start));
      else
        expect_register(FIRST_LANE_GATE + l,
                        ~rst_div4 & capture_running & (capture_count[WORD_BITS-1:0] == 12'(l - 1)));

    // Start after reset
    if (rst_div4 === 1'b1) div4_reset_edges++;
    if (!div4_checking && domain_ready(DIV4, div4_reset_edges)) begin
      div4_checking = 1;
      $display("[%0.3f ns] gating: checking the clk_div4 gates", $realtime);
    end
    mark_domain(DIV4, div4_checking);
  end

  // Bus registers
  bit bus_checking = 0;
  int bus_reset_edges = 0;

  always @(posedge hclk) begin
    expect_register(ADDRESS_GATE, `GATING_STATE.u_control.address_load);
    expect_register(BUS_RDATA_GATE, `GATING_STATE.u_control.rdata_load);
    expect_register(COMMAND_GATE, `GATING_STATE.u_control.command_load);
    expect_register(SWAP_SLOT_GATE, `GATING_STATE.u_control.swap_load);
    expect_register(SLOT_COPY_GATE, `GATING_STATE.u_control.running_sync);
    for (int k = 0; k < 8; k++)
      expect_register(FIRST_LINE_GATE + k, `GATING_STATE.u_control.line_word_load[k]);

    // Start after reset
    if (rst_hclk === 1'b1) bus_reset_edges++;
    if (!bus_checking && domain_ready(BUS, bus_reset_edges)) begin
      bus_checking = 1;
      $display("[%0.3f ns] gating: checking the hclk gates", $realtime);
    end
    mark_domain(BUS, bus_checking);
  end

`ifdef GATING_NETLIST
  // Own enables of the netlist's register gates, shown beside a failure only
  // Each enable (ENA or SE) is latched while the gate's clock is low, as the
  // cell does, and the value held at the rising edge would open that edge.
  // The window is the RTL copy's, above: a gate tied open in the netlist opens
  // on its own enable and fails.
  logic [GATES-1:FIRST_REGISTER] latched;
  logic [GATES-1:FIRST_REGISTER] own_open;

  for (genvar g = FIRST_REGISTER; g < GATES; g++) begin : g_register_enable
    always @(source[g] or enable[g])
      if (source[g] === 1'b0) latched[g] = enable[g];

    always @(posedge source[g]) own_open[g] = latched[g];
  end

`endif
  // Tallies
  int edges [GATES];
  int seen [GATES];
  int allowed [GATES];
  int outside [GATES];
  int missed [GATES];
  int unknown [GATES];

  initial
    for (int g = 0; g < GATES; g++) begin
      edges[g] = 0;
      seen[g] = 0;
      allowed[g] = 0;
      outside[g] = 0;
      missed[g] = 0;
      unknown[g] = 0;
    end

  function automatic void show(int g, string what);
    string detail;
    case (gate_domain[g])
      CORE: detail = core_state;
      DIV4: detail = capture_state;
      default: detail = "";
    endcase
`ifdef GATING_NETLIST
    if (g >= FIRST_REGISTER)
      detail = $sformatf("%s%sRTL copy's window %b, netlist gate's own enable %b", detail, detail == "" ? "" : ", ",
                         expect_open[g], own_open[g]);
`endif
    $display("[%0.3f ns] gating: %s %s at %s edge %0d%s%s", $realtime, gate_name[g], what,
             domain_name(gate_domain[g]), edges[g], detail == "" ? "" : ", ", detail);
  endfunction

  // Judge one source edge
  function automatic void judge(int g, int rises, int unknown_rises);
    edges[g]++;
    seen[g] += rises;
    if (expect_open[g] === 1'b1) allowed[g]++;
    if (unknown_rises > 0 || $isunknown({expect_open[g], expect_needed[g]})) begin
      unknown[g]++;
      if (unknown[g] <= SHOW_LIMIT) show(g, "has an unknown clock or window");
    end
    else if (rises > 1 || (rises == 1 && expect_open[g] !== 1'b1)) begin
      outside[g] += rises - (expect_open[g] === 1'b1 ? 1 : 0);
      if (outside[g] <= SHOW_LIMIT) show(g, "rose outside its window");
    end
    else if (rises == 0 && expect_needed[g] === 1'b1) begin
      missed[g]++;
      if (missed[g] <= SHOW_LIMIT) show(g, "blocked a needed edge");
    end
  endfunction

  for (genvar g = 0; g < GATES; g++) begin : g_gate
    int rises = 0;
    int unknown_rises = 0;

    always @(posedge gated[g]) begin
      if (gated[g] === 1'b1) rises++;
      else unknown_rises++;
    end

    always @(negedge source[g]) begin
      if (expect_valid[g]) judge(g, rises, unknown_rises);
      expect_valid[g] = 1'b0;
      rises = 0;
      unknown_rises = 0;
    end
  end

  // Report
  function automatic string pad(string text, int width);
    string padded;
    padded = text;
    while (padded.len() < width) padded = {padded, " "};
    return padded;
  endfunction

  final begin
    int failures;
    int total_edges;
    int total_seen;
    int total_outside;
    int total_missed;
    int total_unknown;
    int name_width;
    failures = 0;
    total_edges = 0;
    total_seen = 0;
    total_outside = 0;
    total_missed = 0;
    total_unknown = 0;
    name_width = 46;
    for (int g = 0; g < GATES; g++)
      if (gate_name[g].len() > name_width) name_width = gate_name[g].len();
    $display("gating: %s %s %7s %7s %7s %7s %7s %8s", pad("gate", name_width), pad("clock", 8), "edges", "seen",
             "allowed", "outside", "missed", "blocked");
    for (int g = 0; g < GATES; g++)
      $display("gating: %s %s %7d %7d %7d %7d %7d %7.2f%%", pad(gate_name[g], name_width),
               pad(domain_name(gate_domain[g]), 8), edges[g], seen[g], allowed[g], outside[g], missed[g],
               edges[g] == 0 ? 0.0 : 100.0 * (edges[g] - seen[g]) / edges[g]);
    for (int g = 0; g < GATES; g++) begin
      total_edges += edges[g];
      total_seen += seen[g];
      total_outside += outside[g];
      total_missed += missed[g];
      total_unknown += unknown[g];
    end
    $display("gating: %0d pins, %0d source edges checked, %0d rising, %0d outside, %0d missed, %0d unknown", GATES,
             total_edges, total_seen, total_outside, total_missed, total_unknown);
    for (int g = 0; g < GATES; g++) begin
      string reason;
      reason = "";
      if (edges[g] == 0) reason = "no clock edge was checked";
      else if (seen[g] == 0) reason = "never opened";
      else if (outside[g] > 0) reason = $sformatf("%0d edges outside its window", outside[g]);
      else if (missed[g] > 0) reason = $sformatf("%0d needed edges blocked", missed[g]);
      else if (unknown[g] > 0) reason = $sformatf("%0d edges with an unknown clock or window", unknown[g]);
      if (reason != "") begin
        failures++;
        $display("gating: fail %s: %s", gate_name[g], reason);
      end
    end
    if (failures == 0) $display("GATING PASS");
    else $display("GATING FAIL");
  end

  `undef GATING_STATE

endmodule
