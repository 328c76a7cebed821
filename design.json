{
  "top": "dpd",
  "files": [
    "rtl/dpd_sync.sv",
    "rtl/dpd_reset_sync.sv",
    "rtl/dpd_clk_gate.sv",
    "rtl/dpd_clk_mux.sv",
    "rtl/dpd_clock_reset.sv",
    "rtl/dpd_sram_64x256.sv",
    "rtl/dpd_conv_layer.sv",
    "rtl/dpd_feature.sv",
    "rtl/dpd_activation.sv",
    "rtl/dpd_output_stage.sv",
    "rtl/dpd_datapath.sv",
    "rtl/dpd_sram_256x64.sv",
    "rtl/dpd_capture.sv",
    "rtl/dpd_command.sv",
    "rtl/dpd_control.sv",
    "rtl/dpd.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.678168, "target_ns": 0.678168},
    {"port": "hclk", "period_ns": 2.5, "target_ns": 2.5},
    {"port": "scan_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": true}],
  "bench": {
    "top": "dpd_tb",
    "files": ["tb/dpd_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=swap",
      "+test=core_reset",
      "+test=core_reset_activate",
      "+test=hclk_reset",
      "+test=scan_exit",
      "+test=capture",
      "+test=invalid",
      "+test=saturation",
      "+test=registers",
      "+test=trigger",
      "+test=trigger_resets"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dpd_model.py",
  "macros": ["fakeram7_64x256", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "tools/layout.mk", "sdc": ["constraints/dpd_func.sdc"]},
  "goal": {"figure": "bench_throughput_msps", "claimed": null},
  "lineage": {"kind": "own", "documents": ["A Modular 1D-CNN Architecture for Real-time Digital Pre-distortion (RWW 2022)"]}
}
