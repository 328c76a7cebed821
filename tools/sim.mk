# Simulation rules

SIM_DIR ?= build/sim
SIM_THREADS ?= 4
POPPY ?= poppy
SIM_KIT_MODELS = $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/, \
  asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_AO_RVT_TT_201020.v)
SIM_MACRO_MODELS = sim/fakeram7_64x256.sv sim/fakeram_256x64.sv
SIM_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SIM_BENCH := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
SIM_RUNS := $(shell python3 -c "import json; print(' '.join(a.replace(' ', ',') for a in json.load(open('design.json'))['bench']['plusargs']))")
SIM_UNITS = conv_layer control capture

.PHONY: sim sim-divider sim-units sim-bench

sim: sim-divider sim-units sim-bench

# Run one simulation: name, top, files, plusargs
define run_poppy
	@mkdir -p $(SIM_DIR)
	@echo "sim: $(1)"
	@$(POPPY) sim --threads 1 --build-threads $(SIM_THREADS) --top $(2) --seed 1 --timescale 1ns/1ps \
	  $(SIM_KIT_MODELS) $(SIM_MACRO_MODELS) $(3) $(4) > $(SIM_DIR)/$(1).log 2>&1 \
	  || { tail -20 $(SIM_DIR)/$(1).log; echo "sim: $(1) failed"; exit 1; }
	@tail -1 $(SIM_DIR)/$(1).log
endef

sim-divider:
	$(call run_poppy,divider_phase,divider_phase_tb,$(SIM_RTL) tests/divider_phase_tb.sv,)

sim-units:
	$(call run_poppy,unit_conv_layer,conv_layer_tb,rtl/dpd_clk_gate.sv rtl/dpd_sram_64x256.sv rtl/dpd_conv_layer.sv tests/unit/conv_layer_tb.sv,)
	$(call run_poppy,unit_datapath,datapath_tb,-F tests/unit/datapath.f,)
	$(call run_poppy,unit_control,control_tb,$(SIM_RTL) tests/unit/control_tb.sv,)
	$(call run_poppy,unit_capture,capture_tb,$(SIM_RTL) tests/unit/capture_tb.sv,)

# Run every bench run of design.json on the RTL
sim-bench:
	@for run in $(SIM_RUNS); do \
	  $(MAKE) --no-print-directory sim-bench-run SIM_RUN=$$run || exit 1; \
	done

sim-bench-run:
	$(call run_poppy,bench_$(SIM_RUN),dpd_tb,$(SIM_RTL) $(SIM_BENCH),$(subst $(comma), ,$(SIM_RUN)))
	@tail -1 $(SIM_DIR)/bench_$(SIM_RUN).log | grep -qx "BENCH PASS" || { echo "sim: bench $(SIM_RUN) did not pass"; exit 1; }

comma := ,

# Clock gate check on the workload run
# The monitor is a second top beside the bench. A gate tied open changes no
# function, so the bench passes each fault and only the monitor can catch it.
GATING_DIR ?= build/gating
GATING_MONITOR = tests/gating_monitor.sv
GATING_TOPS = dpd_tb --top gating_monitor
GATING_FAULTS = rtl_macro_gate_open rtl_bank_gate_open rtl_line_gate_open rtl_capture_read_every_macro
GATING_FAULT_DIR = $(GATING_DIR)/fault/$(GATING_FAULT)

.PHONY: gating-check gating-check-fault gating-fault-run

gating-check: SIM_DIR = $(GATING_DIR)
gating-fault-run: SIM_DIR = $(GATING_FAULT_DIR)

gating-check:
	$(call run_poppy,gating_workload,$(GATING_TOPS),$(SIM_RTL) $(SIM_BENCH) $(GATING_MONITOR),+test=workload)
	@grep -qx "BENCH PASS" $(GATING_DIR)/gating_workload.log || { echo "sim: gating workload did not pass the bench"; exit 1; }
	@tail -1 $(GATING_DIR)/gating_workload.log | grep -qx "GATING PASS" \
	  || { grep '^gating: fail' $(GATING_DIR)/gating_workload.log; echo "sim: gating check failed"; exit 1; }
	@grep '^gating: ' $(GATING_DIR)/gating_workload.log

gating-check-fault:
	@for fault in $(GATING_FAULTS); do \
	  $(MAKE) --no-print-directory gating-fault-run GATING_FAULT=$$fault || exit 1; \
	done

# Patch a copy of the RTL and leave the work tree alone
gating-fault-run:
	@rm -rf $(GATING_FAULT_DIR)
	@mkdir -p $(GATING_FAULT_DIR)
	@cp --parents $(SIM_RTL) $(GATING_FAULT_DIR)/
	@patch -s -p1 -d $(GATING_FAULT_DIR) < tests/faults/$(GATING_FAULT).patch
	@echo "sim: fault $(GATING_FAULT)"
	$(call run_poppy,gating_workload,$(GATING_TOPS),$(addprefix $(GATING_FAULT_DIR)/,$(SIM_RTL)) $(SIM_BENCH) $(GATING_MONITOR),+test=workload)
	@grep -x "BENCH.*" $(GATING_FAULT_DIR)/gating_workload.log
	@tail -1 $(GATING_FAULT_DIR)/gating_workload.log | grep -qx "GATING FAIL" \
	  || { echo "sim: gating check missed fault $(GATING_FAULT)"; exit 1; }
	@grep '^gating: fail' $(GATING_FAULT_DIR)/gating_workload.log
	@echo "sim: gating check caught fault $(GATING_FAULT)"

# Scan shift through every chain of the stitched layout
SCAN_DIR ?= build/scan
SCAN_ODB ?= build/layout/3_2_stitch.odb
SCAN_CHAINS ?= build/layout/scan_chains.txt
SCAN_NETLIST ?= $(SCAN_DIR)/dpd_stitch.v
SCAN_SIM_NETLIST ?= $(basename $(SCAN_NETLIST))_rvt.v
SCAN_LOG ?= $(SCAN_DIR)/scan_shift.log
SCAN_KIT_MODELS = $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/, \
  asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
  asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v empty.v)

.PHONY: sim-scan

$(basename $(SCAN_NETLIST))_rvt.v: $(SCAN_ODB) tests/scan_netlist.tcl
	@mkdir -p $(SCAN_DIR)
	@STITCH_ODB=$(SCAN_ODB) SCAN_NETLIST=$(SCAN_NETLIST) $(LAYPNR) -threads 1 -exit tests/scan_netlist.tcl \
	  > $(SCAN_DIR)/netlist.log 2>&1 || { tail -20 $(SCAN_DIR)/netlist.log; echo "sim: scan netlist failed"; exit 1; }
	@grep '^Scan netlist' $(SCAN_DIR)/netlist.log

sim-scan: $(SCAN_SIM_NETLIST) $(SCAN_CHAINS)
	@echo "sim: scan_shift on $(SCAN_SIM_NETLIST)"
	@$(POPPY) sim --threads 1 --build-threads $(SIM_THREADS) --top scan_shift_tb --seed 1 --timescale 1ns/1ps \
	  -nospecify $(SCAN_KIT_MODELS) $(SIM_MACRO_MODELS) $(SCAN_SIM_NETLIST) tests/scan_shift_tb.sv \
	  +chains=$(SCAN_CHAINS) > $(SCAN_LOG) 2>&1 || { tail -40 $(SCAN_LOG); echo "sim: scan_shift failed"; exit 1; }
	@tail -1 $(SCAN_LOG)

# Four-state reset check on the RTL and on a netlist
# Neither run sets an initial value, so every flop and SRAM word starts at X,
# the simulator's four-state default. The netlist is the routed one once it exists.
FOUR_STATE_DIR ?= build/fourstate
FOUR_STATE_RTL ?= $(SIM_RTL)
FOUR_STATE_NETLIST ?= $(firstword $(wildcard build/layout/6_final.v) build/synth/dpd.v)
FOUR_STATE_SIM_NETLIST = $(FOUR_STATE_DIR)/$(notdir $(basename $(FOUR_STATE_NETLIST)))_rvt.v
FOUR_STATE_MORE_MODELS = -nospecify $(filter-out $(SIM_KIT_MODELS),$(SCAN_KIT_MODELS))

.PHONY: sim-four-state sim-four-state-rtl sim-four-state-netlist

sim-four-state: sim-four-state-rtl sim-four-state-netlist

sim-four-state-rtl sim-four-state-netlist: SIM_DIR = $(FOUR_STATE_DIR)

sim-four-state-rtl:
	$(call run_poppy,four_state_rtl,four_state_tb,$(FOUR_STATE_RTL) tests/four_state_tb.sv,)
	@grep -qE '^[0-9]+ passed, 0 failed$$' $(FOUR_STATE_DIR)/four_state_rtl.log || { echo "sim: four_state_rtl did not pass"; exit 1; }

# Name LVT and SLVT cells by their RVT models, as for the scan netlist
# The netlist is not a prerequisite, so that this check never starts synthesis or the layout.
sim-four-state-netlist:
	@test -s $(FOUR_STATE_NETLIST) || { echo "sim: no netlist $(FOUR_STATE_NETLIST)"; exit 1; }
	@mkdir -p $(FOUR_STATE_DIR)
	@sed -E 's/(_ASAP7_75t_)S?L\b/\1R/g' $(FOUR_STATE_NETLIST) > $(FOUR_STATE_SIM_NETLIST)
	@echo "sim: $(FOUR_STATE_NETLIST) with $$(grep -cE '_ASAP7_75t_S?L\b' $(FOUR_STATE_NETLIST)) LVT and SLVT cells named by RVT models"
	$(call run_poppy,four_state_netlist,four_state_tb,$(FOUR_STATE_MORE_MODELS) $(FOUR_STATE_SIM_NETLIST) tests/four_state_tb.sv,)
	@grep -qE '^[0-9]+ passed, 0 failed$$' $(FOUR_STATE_DIR)/four_state_netlist.log || { echo "sim: four_state_netlist did not pass"; exit 1; }
