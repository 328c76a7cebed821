# Clock gate checks on the workload run

# RTL check
# The monitor is a second top beside the bench. A gate tied open changes no
# function, so the bench passes each fault and only the monitor can catch it.
GATING_DIR ?= $(LEVEL_BUILD)/gating
GATING_MONITOR = tests/gating_monitor.sv
GATING_TOPS = dpd_tb --top gating_monitor
GATING_FAULTS = rtl_macro_gate_open rtl_bank_gate_open rtl_line_gate_open rtl_capture_read_every_macro
GATING_FAULT_DIR = $(GATING_DIR)/fault/$(GATING_FAULT)

# Pipeline of the level
# The monitor and the pin finder list the layers' sample register gates only when
# it is set, and the monitor stops when the design's parameter differs.
GATING_PIPELINE = $(or $(LEVEL_PIPELINE),0)
GATING_DEFINES = +define+DPD_PIPELINE=$(GATING_PIPELINE)

# Sample register gates exist on the pipelined grade alone
# A fault listed with a pattern must fail exactly the gates whose names match it.
ifneq ($(GATING_PIPELINE),0)
GATING_FAULTS += rtl_result_gate_open
endif
GATING_FAULT_GATES_rtl_result_gate_open = u_datapath\.u_layer[123]\.g_sample_gates\.u_gate_result

# Capture word of the level
# With more than two pairs to a word the capture has its own macro wrapper and
# staging lanes, so the monitor and the pin finder take the parameter, and the
# capture faults are the wide branch's own: every 256x256 macro gate tied open,
# a read enabling both macros of its record, and one lane gate tied open.
GATING_PAIRS_PER_WORD = $(or $(LEVEL_PAIRS_PER_WORD),2)
GATING_PINS_ARGS = $(if $(LEVEL_PAIRS_PER_WORD),--pairs-per-word $(LEVEL_PAIRS_PER_WORD))

ifneq ($(GATING_PAIRS_PER_WORD),2)
GATING_DEFINES += +define+DPD_PAIRS_PER_WORD=$(GATING_PAIRS_PER_WORD)
GATING_FAULTS := $(strip $(patsubst rtl_macro_gate_open,rtl_m10_macro_gate_open,\
  $(patsubst rtl_capture_read_every_macro,rtl_m10_capture_read_every_macro,$(GATING_FAULTS))) rtl_m10_lane_gate_open)
endif
GATING_FAULT_GATES_rtl_m10_macro_gate_open = u_capture\.g_wide\.g_record_macro\[[0-9]+\]\.u_(output|feedback)\.u_clock_gate
GATING_FAULT_GATES_rtl_m10_lane_gate_open = u_capture\.g_wide\.g_lane\[3\]\.u_gate_lane

# The workload reads one feedback pair of the first macro's window, so the read
# that enables both macros of its record shows at the second feedback macro alone
GATING_FAULT_GATES_rtl_m10_capture_read_every_macro = u_capture\.g_wide\.g_record_macro\[1\]\.u_feedback\.u_clock_gate

.PHONY: gating-check gating-check-fault gating-fault-run

gating-check: SIM_DIR = $(GATING_DIR)
gating-fault-run: SIM_DIR = $(GATING_FAULT_DIR)
gating-fault-run: GATING_FAULT_GATES = $(GATING_FAULT_GATES_$(GATING_FAULT))

gating-check:
	$(call run_poppy,gating_workload,$(GATING_TOPS),$(GATING_DEFINES) $(SIM_RTL) $(SIM_BENCH) $(GATING_MONITOR),\
	  +test=workload)
	@grep -qx "BENCH PASS" $(GATING_DIR)/gating_workload.log || { echo "sim: gating workload did not pass the bench"; exit 1; }
	@tail -1 $(GATING_DIR)/gating_workload.log | grep -qx "GATING PASS" \
	  || { grep '^gating: fail' $(GATING_DIR)/gating_workload.log; echo "sim: gating check failed"; exit 1; }
	@grep '^gating: ' $(GATING_DIR)/gating_workload.log

gating-check-fault:
	@for fault in $(GATING_FAULTS); do \
	  $(MAKE) --no-print-directory gating-fault-run GATING_FAULT=$$fault || exit 1; \
	done

# Check the gates that a fault fails against the fault's pattern: log
# The bench must pass, every failing gate must match and every matching gate must fail.
define gating_fault_gates
grep -qx "BENCH PASS" $(1) || { echo "sim: the bench did not pass fault $(GATING_FAULT)"; exit 1; }; \
	  expected=$$(sed -nE 's/^gating: ($(GATING_FAULT_GATES)) .*/\1/p' $(1) | sort -u); \
	  failed=$$(sed -nE 's/^gating: fail ([^:]+):.*/\1/p' $(1) | sort -u); \
	  test -n "$$expected" && test "$$expected" = "$$failed" \
	    || { echo "sim: fault $(GATING_FAULT) must fail exactly the gates matching $(GATING_FAULT_GATES)"; exit 1; }
endef

# Patch a copy of the RTL and leave the work tree alone
gating-fault-run:
	@rm -rf $(GATING_FAULT_DIR)
	@mkdir -p $(GATING_FAULT_DIR)
	@cp --parents $(SIM_RTL) $(GATING_FAULT_DIR)/
	@patch -s -p1 -d $(GATING_FAULT_DIR) < tests/faults/$(GATING_FAULT).patch
	@echo "sim: fault $(GATING_FAULT)"
	$(call run_poppy,gating_workload,$(GATING_TOPS),$(GATING_DEFINES) \
	  $(addprefix $(GATING_FAULT_DIR)/,$(SIM_RTL)) $(SIM_BENCH) $(GATING_MONITOR),+test=workload)
	@grep -x "BENCH.*" $(GATING_FAULT_DIR)/gating_workload.log
	@tail -1 $(GATING_FAULT_DIR)/gating_workload.log | grep -qx "GATING FAIL" \
	  || { echo "sim: gating check missed fault $(GATING_FAULT)"; exit 1; }
	@grep '^gating: fail' $(GATING_FAULT_DIR)/gating_workload.log
	$(if $(GATING_FAULT_GATES),@$(call gating_fault_gates,$(GATING_FAULT_DIR)/gating_workload.log))
	@echo "sim: gating check caught fault $(GATING_FAULT)"

# Routed netlist check
# The bench drives the netlist. Macro clock pins and register gate outputs are
# held to the RTL check's windows, taken from an RTL copy of the top (module
# gating_reference) that the bench's port signals drive in the same run, so a
# gate tied open in the netlist fails. The netlist's flops start from random values, as in the
# sign-off's gate-level runs, because the divider's phase counter has no reset.
# From an unknown start clk_div4_out toggles unknown through the power-on reset,
# and the bench reports divider faults.
GATING_NETLIST ?= $(LAYOUT_DIR)/6_final.v
GATING_NETLIST_DIR ?= $(LEVEL_BUILD)/gating-netlist
GATING_NETLIST_FAULT_DIR ?= $(LEVEL_BUILD)/gating-netlist-fault
GATING_NETLIST_REGISTER_FAULT_DIR ?= $(LEVEL_BUILD)/gating-netlist-fault-register
GATING_NETLIST_START ?= random:1
GATING_NETLIST_MODELS = -nospecify $(filter-out $(SIM_KIT_MODELS),$(SCAN_KIT_MODELS))
GATING_FAULT_WRAPPER ?= u_datapath.u_layer2.u_bank_b
GATING_FAULT_REGISTER_GATE ?= u_datapath.u_gate_boundary
GATING_TOP := $(shell python3 -c "import json; print(json.load(open('$(DESIGN_JSON)'))['top'])")

# Netlist faults of a wide capture
# Revision B's two faults stay, and the same two are planted again in a 256x256
# macro and in a lane gate, each in a folder of its own.
GATING_NETLIST_FAULTS = gating-check-netlist-macro-fault gating-check-netlist-register-fault
ifneq ($(GATING_PAIRS_PER_WORD),2)
GATING_NETLIST_FAULTS += gating-check-netlist-capture-fault gating-check-netlist-lane-fault
endif
GATING_CAPTURE_FAULT_WRAPPER ?= u_capture.g_wide.g_record_macro[1].u_output
GATING_LANE_FAULT_GATE ?= u_capture.g_wide.g_lane[3].u_gate_lane
GATING_NETLIST_CAPTURE_FAULT_DIR ?= $(LEVEL_BUILD)/gating-netlist-fault-capture
GATING_NETLIST_LANE_FAULT_DIR ?= $(LEVEL_BUILD)/gating-netlist-fault-lane

.PHONY: gating-check-netlist gating-check-netlist-fault gating-check-netlist-macro-fault \
  gating-check-netlist-register-fault gating-check-netlist-capture-fault gating-check-netlist-lane-fault

# Run the monitor on a netlist: netlist, folder
# The RTL list goes into a file list with the top renamed, because the flat
# netlist holds a module of the top's name.
define gating_netlist_run
	@test -s $(1) || { echo "sim: no netlist $(1)"; exit 1; }
	@mkdir -p $(2)
	@rm -f $(2)/netlist_rvt.v $(2)/gating_pins.svh $(2)/pins.log $(2)/gating_reference.sv $(2)/reference.f \
	  $(2)/gating_workload.log
	@sed -E 's/(_ASAP7_75t_)S?L\b/\1R/g' $(1) > $(2)/netlist_rvt.v
	@echo "sim: $(1) with $$(grep -cE '_ASAP7_75t_S?L\b' $(1)) LVT and SLVT cells named by RVT models"
	@$(PYTHON) tests/gating_pins.py --netlist $(2)/netlist_rvt.v --out $(2)/gating_pins.svh --pipeline $(GATING_PIPELINE) \
	  $(GATING_PINS_ARGS) > $(2)/pins.log \
	  || { cat $(2)/pins.log; echo "sim: no pin list for $(1)"; exit 1; }
	@grep -E '^gating pins|note:' $(2)/pins.log
	@for file in $(SIM_RTL); do \
	  if grep -qE '^module $(GATING_TOP)\b' $$file; then \
	    sed -E 's/^module $(GATING_TOP)\b/module gating_reference/' $$file > $(2)/gating_reference.sv; \
	  else echo $$file; fi; \
	done > $(2)/reference.f
	@test -s $(2)/gating_reference.sv || { echo "sim: no file of $(DESIGN_JSON) holds module $(GATING_TOP)"; exit 1; }
	@echo $(2)/gating_reference.sv >> $(2)/reference.f
	$(call run_poppy,gating_workload,$(GATING_TOPS),+define+GATING_NETLIST $(GATING_DEFINES) -initreg $(GATING_NETLIST_START) \
	  $(GATING_NETLIST_MODELS) $(2)/netlist_rvt.v -f $(2)/reference.f -I $(2) $(SIM_BENCH) $(GATING_MONITOR),+test=workload)
endef

gating-check-netlist: SIM_DIR = $(GATING_NETLIST_DIR)
gating-check-netlist:
	$(call gating_netlist_run,$(GATING_NETLIST),$(GATING_NETLIST_DIR))
	@grep -qx "BENCH PASS" $(SIM_DIR)/gating_workload.log || { echo "sim: the netlist did not pass the bench"; exit 1; }
	@tail -1 $(SIM_DIR)/gating_workload.log | grep -qx "GATING PASS" \
	  || { grep '^gating: fail' $(SIM_DIR)/gating_workload.log; echo "sim: netlist gating check failed"; exit 1; }
	@grep '^gating: ' $(SIM_DIR)/gating_workload.log

# The planted netlist faults, each in a folder of its own
gating-check-netlist-fault: $(GATING_NETLIST_FAULTS)

# Move one macro's clock pin onto its gate's clock input: wrapper, folder
# Only that pin may fail, and only on edges outside its window.
define gating_netlist_macro_fault
	@test -s $(GATING_NETLIST) || { echo "sim: no netlist $(GATING_NETLIST)"; exit 1; }
	@mkdir -p $(2)
	@$(PYTHON) tests/faults/netlist_macro_clock_ungated.py $(GATING_NETLIST) $(2)/fault.v '$(1)'
	$(call gating_netlist_run,$(2)/fault.v,$(2))
	@grep -x "BENCH.*" $(2)/gating_workload.log
	@tail -1 $(2)/gating_workload.log | grep -qx "GATING FAIL" \
	  || { echo "sim: netlist gating check missed fault netlist_macro_clock_ungated"; exit 1; }
	@grep '^gating: fail' $(2)/gating_workload.log
	@test "$$(grep -c '^gating: fail' $(2)/gating_workload.log)" = 1 \
	  && grep -qE '^gating: fail $(subst .,\.,$(subst [,\[,$(1)))\.u_macro/clk: [0-9]+ edges outside its window$$' \
	  $(2)/gating_workload.log \
	  || { echo "sim: the fault must fail $(1).u_macro alone, on edges outside its window"; exit 1; }
	@echo "sim: netlist gating check caught fault netlist_macro_clock_ungated"
endef

# Tie one register gate's enable open: gate, folder
# The bench must pass, and only that gate's output may fail, on edges outside its window.
define gating_netlist_register_fault
	@test -s $(GATING_NETLIST) || { echo "sim: no netlist $(GATING_NETLIST)"; exit 1; }
	@mkdir -p $(2)
	@$(PYTHON) tests/faults/netlist_register_gate_open.py $(GATING_NETLIST) $(2)/fault.v '$(1)'
	$(call gating_netlist_run,$(2)/fault.v,$(2))
	@grep -x "BENCH.*" $(2)/gating_workload.log
	@grep -qx "BENCH PASS" $(2)/gating_workload.log \
	  || { echo "sim: the netlist with fault netlist_register_gate_open did not pass the bench"; exit 1; }
	@tail -1 $(2)/gating_workload.log | grep -qx "GATING FAIL" \
	  || { echo "sim: netlist gating check missed fault netlist_register_gate_open"; exit 1; }
	@grep '^gating: fail' $(2)/gating_workload.log
	@test "$$(grep -c '^gating: fail' $(2)/gating_workload.log)" = 1 \
	  && grep -qE '^gating: fail $(subst .,\.,$(subst [,\[,$(1)))\.u_cell/GCLK: [0-9]+ edges outside its window$$' \
	  $(2)/gating_workload.log \
	  || { echo "sim: the fault must fail $(1).u_cell alone, on edges outside its window"; exit 1; }
	@echo "sim: netlist gating check caught fault netlist_register_gate_open"
endef

gating-check-netlist-macro-fault: SIM_DIR = $(GATING_NETLIST_FAULT_DIR)
gating-check-netlist-macro-fault:
	$(call gating_netlist_macro_fault,$(GATING_FAULT_WRAPPER),$(GATING_NETLIST_FAULT_DIR))

gating-check-netlist-register-fault: SIM_DIR = $(GATING_NETLIST_REGISTER_FAULT_DIR)
gating-check-netlist-register-fault:
	$(call gating_netlist_register_fault,$(GATING_FAULT_REGISTER_GATE),$(GATING_NETLIST_REGISTER_FAULT_DIR))

gating-check-netlist-capture-fault: SIM_DIR = $(GATING_NETLIST_CAPTURE_FAULT_DIR)
gating-check-netlist-capture-fault:
	$(call gating_netlist_macro_fault,$(GATING_CAPTURE_FAULT_WRAPPER),$(GATING_NETLIST_CAPTURE_FAULT_DIR))

gating-check-netlist-lane-fault: SIM_DIR = $(GATING_NETLIST_LANE_FAULT_DIR)
gating-check-netlist-lane-fault:
	$(call gating_netlist_register_fault,$(GATING_LANE_FAULT_GATE),$(GATING_NETLIST_LANE_FAULT_DIR))
