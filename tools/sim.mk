# Simulation rules

SIM_DIR ?= $(LEVEL_BUILD)/sim
SIM_THREADS ?= 4
POPPY ?= poppy
SIM_KIT_MODELS = $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/, \
  asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_AO_RVT_TT_201020.v)
SIM_MACRO_MODELS = sim/fakeram7_64x256.sv sim/fakeram_256x64.sv sim/fakeram7_256x256.sv
SIM_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")
SIM_BENCH := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['bench']['files']))")
SIM_RUNS := $(shell python3 -c "import json; print(' '.join(a.replace(' ', ',') for a in json.load(open('$(DESIGN_JSON)'))['bench']['plusargs']))")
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

# Divider phase on the RTL, in the simulation folder unless DIVIDER_DIR names another
DIVIDER_DIR ?= $(LEVEL_BUILD)/sim

sim-divider: SIM_DIR = $(DIVIDER_DIR)
sim-divider:
	$(call run_poppy,divider_phase,divider_phase_tb,$(LEVEL_DEFINES) $(SIM_RTL) tests/divider_phase_tb.sv,)

sim-units:
	$(call run_poppy,unit_conv_layer,conv_layer_tb,rtl/dpd_clk_gate.sv rtl/dpd_sram_64x256.sv rtl/dpd_conv_layer.sv tests/unit/conv_layer_tb.sv,)
	$(call run_poppy,unit_datapath,datapath_tb,-F tests/unit/datapath.f,)
	$(call run_poppy,unit_control,control_tb,$(SIM_RTL) tests/unit/control_tb.sv,)
	$(call run_poppy,unit_capture,capture_tb,$(SIM_RTL) tests/unit/capture_tb.sv,)
	$(call run_poppy,unit_activation_boundary,activation_boundary_tb,$(BOUNDARY_RTL) tests/unit/activation_boundary_tb.sv,)
	@grep -qx "UNIT PASS" $(SIM_DIR)/unit_activation_boundary.log || { echo "sim: unit_activation_boundary did not pass"; exit 1; }
	$(call run_poppy,unit_activation_boundary_491,activation_boundary_tb,-G PIPELINE=1 $(BOUNDARY_RTL) tests/unit/activation_boundary_tb.sv,)
	@grep -qx "UNIT PASS" $(SIM_DIR)/unit_activation_boundary_491.log || { echo "sim: unit_activation_boundary_491 did not pass"; exit 1; }

# ReLU6 boundary bench on copies of the RTL with a planted threshold fault each
# A fault counts as caught only when both the clamp checks and the rounding checks of
# output 0 report it, so a crash or a watchdog stop is never taken for a catch.
BOUNDARY_RTL = rtl/dpd_clk_gate.sv rtl/dpd_sram_64x256.sv rtl/dpd_conv_layer.sv rtl/dpd_activation.sv
BOUNDARY_FAULT_DIR ?= $(LEVEL_BUILD)/boundary-fault
BOUNDARY_FAULTS = rtl_relu6_threshold_raised rtl_relu6_threshold_lowered

.PHONY: sim-units-boundary-fault

sim-units-boundary-fault:
	@for fault in $(BOUNDARY_FAULTS); do \
	  dir=$(BOUNDARY_FAULT_DIR)/$$fault; \
	  rm -rf $$dir && mkdir -p $$dir && cp --parents $(BOUNDARY_RTL) $$dir/ \
	    && patch -s -p1 -d $$dir < tests/faults/$$fault.patch || { echo "sim: fault $$fault does not apply"; exit 1; }; \
	  echo "sim: fault $$fault"; \
	  if $(POPPY) sim --threads 1 --build-threads $(SIM_THREADS) --top activation_boundary_tb --seed 1 \
	    --timescale 1ns/1ps $(SIM_KIT_MODELS) $(SIM_MACRO_MODELS) $(addprefix $$dir/,$(BOUNDARY_RTL)) \
	    tests/unit/activation_boundary_tb.sv > $$dir/run.log 2>&1; then \
	    tail -3 $$dir/run.log; echo "sim: boundary bench missed fault $$fault"; exit 1; fi; \
	  grep -qx "UNIT FAIL" $$dir/run.log && grep -q "^FAIL clamp " $$dir/run.log && grep -qE "^FAIL rounding .*, output 0:" $$dir/run.log \
	    || { tail -20 $$dir/run.log; echo "sim: boundary bench stopped on $$fault without a failed check"; exit 1; }; \
	  grep -m 1 "^FAIL clamp " $$dir/run.log; \
	  grep -m 1 -E "^FAIL rounding .*, output 0:" $$dir/run.log; \
	  grep -E "^(clamp|rounding): [0-9]+ checks" $$dir/run.log; \
	  echo "sim: boundary bench caught fault $$fault"; \
	done

# Run every bench run of design.json on the RTL
sim-bench:
	@for run in $(SIM_RUNS); do \
	  $(MAKE) --no-print-directory sim-bench-run SIM_RUN=$$run || exit 1; \
	done

sim-bench-run:
	$(call run_poppy,bench_$(SIM_RUN),dpd_tb,$(SIM_RTL) $(SIM_BENCH),$(subst $(comma), ,$(SIM_RUN)))
	@tail -1 $(SIM_DIR)/bench_$(SIM_RUN).log | grep -qx "BENCH PASS" || { echo "sim: bench $(SIM_RUN) did not pass"; exit 1; }

comma := ,

# Scan shift through every chain of the stitched layout
SCAN_DIR ?= $(LEVEL_BUILD)/scan
SCAN_ODB ?= $(LAYOUT_DIR)/3_2_stitch.odb
SCAN_CHAINS ?= $(LAYOUT_DIR)/scan_chains.txt
SCAN_NETLIST ?= $(SCAN_DIR)/$(LEVEL)_stitch.v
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
	  $(LEVEL_DEFINES) -nospecify $(SCAN_KIT_MODELS) $(SIM_MACRO_MODELS) $(SCAN_SIM_NETLIST) tests/scan_shift_tb.sv \
	  +chains=$(SCAN_CHAINS) > $(SCAN_LOG) 2>&1 || { tail -40 $(SCAN_LOG); echo "sim: scan_shift failed"; exit 1; }
	@tail -1 $(SCAN_LOG)

# Four-state reset check on the RTL and on a netlist
# Neither run sets an initial value, so every flop and SRAM word starts at X,
# the simulator's four-state default. The netlist is the routed one once it exists.
FOUR_STATE_DIR ?= $(LEVEL_BUILD)/fourstate
FOUR_STATE_RTL ?= $(SIM_RTL)
FOUR_STATE_NETLIST ?= $(firstword $(wildcard $(LAYOUT_DIR)/6_final.v) $(SYNTH_NETLIST))
FOUR_STATE_SIM_NETLIST = $(FOUR_STATE_DIR)/$(notdir $(basename $(FOUR_STATE_NETLIST)))_rvt.v
FOUR_STATE_MORE_MODELS = -nospecify $(filter-out $(SIM_KIT_MODELS),$(SCAN_KIT_MODELS))

.PHONY: sim-four-state sim-four-state-rtl sim-four-state-netlist

sim-four-state: sim-four-state-rtl sim-four-state-netlist

sim-four-state-rtl sim-four-state-netlist: SIM_DIR = $(FOUR_STATE_DIR)

sim-four-state-rtl:
	$(call run_poppy,four_state_rtl,four_state_tb,$(LEVEL_DEFINES) $(FOUR_STATE_RTL) tests/four_state_tb.sv,)
	@grep -qE '^[0-9]+ passed, 0 failed$$' $(FOUR_STATE_DIR)/four_state_rtl.log || { echo "sim: four_state_rtl did not pass"; exit 1; }

# Name LVT and SLVT cells by their RVT models, as for the scan netlist
# The netlist is not a prerequisite, so that this check never starts synthesis or the layout.
sim-four-state-netlist:
	@test -s $(FOUR_STATE_NETLIST) || { echo "sim: no netlist $(FOUR_STATE_NETLIST)"; exit 1; }
	@mkdir -p $(FOUR_STATE_DIR)
	@sed -E 's/(_ASAP7_75t_)S?L\b/\1R/g' $(FOUR_STATE_NETLIST) > $(FOUR_STATE_SIM_NETLIST)
	@echo "sim: $(FOUR_STATE_NETLIST) with $$(grep -cE '_ASAP7_75t_S?L\b' $(FOUR_STATE_NETLIST)) LVT and SLVT cells named by RVT models"
	$(call run_poppy,four_state_netlist,four_state_tb,$(LEVEL_DEFINES) $(FOUR_STATE_MORE_MODELS) $(FOUR_STATE_SIM_NETLIST) \
	  tests/four_state_tb.sv,)
	@grep -qE '^[0-9]+ passed, 0 failed$$' $(FOUR_STATE_DIR)/four_state_netlist.log || { echo "sim: four_state_netlist did not pass"; exit 1; }

# Reset and handshake races on the RTL, or on another copy of it named by RACES_RTL
RACES_RTL ?= $(SIM_RTL)

.PHONY: sim-reset-races

sim-reset-races:
	$(call run_poppy,reset_races,reset_races_tb,$(LEVEL_DEFINES) $(RACES_RTL) tests/reset_races_tb.sv,)
	@grep -qx "RACES PASS" $(SIM_DIR)/reset_races.log || { echo "sim: reset_races did not pass"; exit 1; }

# Project benches on copies of the RTL with one planted mutant each
# A fault counts as caught only when the bench ends with its fail verdict and reports the
# check named for the fault, so a crash, a time-out or a compile error is never a catch.
RTL_FAULT_DIR ?= $(LEVEL_BUILD)/rtl-fault

.PHONY: sim-rtl-faults sim-reset-races-faults sim-four-state-faults sim-units-control-faults

sim-rtl-faults: sim-reset-races-faults sim-four-state-faults sim-units-control-faults

# Run a bench on a faulty RTL copy: fault, top, options, bench, failed check, verdict
define expect_rtl_fault
	@echo "sim: fault $(1) on $(2)"
	@rm -rf $(RTL_FAULT_DIR)/$(1) && mkdir -p $(RTL_FAULT_DIR)/$(1) && cp --parents $(SIM_RTL) $(RTL_FAULT_DIR)/$(1)/ \
	  && patch -s -p1 -d $(RTL_FAULT_DIR)/$(1) < tests/faults/$(1).patch \
	  || { echo "sim: fault $(1) does not apply"; exit 1; }
	@$(PYTHON) tests/register_groups.py $(REGISTER_GROUPS_ARGS) --out $(RTL_FAULT_DIR)/$(1)/register_groups.svh \
	  > $(RTL_FAULT_DIR)/$(1)/groups.log || { cat $(RTL_FAULT_DIR)/$(1)/groups.log; exit 1; }
	@if $(POPPY) sim --threads 1 --build-threads $(SIM_THREADS) --top $(2) --seed 1 --timescale 1ns/1ps \
	  $(SIM_KIT_MODELS) $(SIM_MACRO_MODELS) $(3) -I $(RTL_FAULT_DIR)/$(1) $(addprefix $(RTL_FAULT_DIR)/$(1)/,$(SIM_RTL)) \
	  $(4) > $(RTL_FAULT_DIR)/$(1)/run.log 2>&1; then \
	  tail -3 $(RTL_FAULT_DIR)/$(1)/run.log; echo "sim: $(2) missed fault $(1)"; exit 1; fi
	@! grep -qE 'watchdog|time-out' $(RTL_FAULT_DIR)/$(1)/run.log && grep -qF -- '$(6)' $(RTL_FAULT_DIR)/$(1)/run.log \
	  && grep -F -- '$(5)' $(RTL_FAULT_DIR)/$(1)/run.log | grep -m 1 'FAIL' \
	  || { tail -20 $(RTL_FAULT_DIR)/$(1)/run.log; echo "sim: $(2) stopped on $(1) without the failed check"; exit 1; }
	@echo "sim: $(2) caught fault $(1)"
endef

# Arm block that never clears after a short core reset
sim-reset-races-faults:
	$(call expect_rtl_fault,rtl_arm_block_never_clears,reset_races_tb,$(LEVEL_DEFINES),tests/reset_races_tb.sv,\
	  STATUS bit 9 never read 1 (capture started by ARM with TRIGGER kept),RACES FAIL)

# Command request kept in reset, unknown from power-up
sim-four-state-faults:
	$(call expect_rtl_fault,rtl_command_request_kept_in_reset,four_state_tb,$(LEVEL_DEFINES),tests/four_state_tb.sv,\
	  read of STATUS returns 0000000X,four-state reset check failed)

# SWAP_SLOT load inverted, read data loaded on ERROR
sim-units-control-faults:
	$(call expect_rtl_fault,rtl_swap_slot_load_inverted,control_tb,,tests/unit/control_tb.sv,\
	  SWAP_SLOT kept after an activation cut by a core reset,control bench failed)
	$(call expect_rtl_fault,rtl_read_data_loads_on_fault,control_tb,,tests/unit/control_tb.sv,\
	  HRDATA kept through the ERROR of a halfword STATUS read,control bench failed)
