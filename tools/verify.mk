# Netlist simulation rules

VERIFY_DIR ?= $(LEVEL_BUILD)/verify
VERIFY_SYNTH_NETLIST ?= $(SYNTH_NETLIST)
VERIFY_ROUTED_NETLIST ?= $(LAYOUT_DIR)/6_final.v
VERIFY_CHAINS ?= $(LAYOUT_DIR)/scan_chains.txt
VERIFY_NETLIST_MODELS = -nospecify $(filter-out $(SIM_KIT_MODELS),$(SCAN_KIT_MODELS))

.PHONY: verify verify-four-state four-state-groups-rtl four-state-groups-netlist sim-scan-exit sim-divider-netlist

verify: verify-four-state sim-scan-exit sim-divider sim-divider-netlist verify-faults

# Register groups of the four-state check
# The bench includes the list that tests/register_groups.py writes, with the RTL
# names or with the flops of the netlist under test, so both four-state rules of
# sim.mk take it as a prerequisite and find it through an include folder. A wide
# capture adds its staging lanes, each a group behind its own gate.
REGISTER_GROUPS_ARGS = $(if $(LEVEL_PAIRS_PER_WORD),--pairs-per-word $(LEVEL_PAIRS_PER_WORD))
FOUR_STATE_RTL += -I $(FOUR_STATE_DIR)/rtl_groups
FOUR_STATE_MORE_MODELS += -I $(FOUR_STATE_DIR)/netlist_groups

sim-four-state-rtl: four-state-groups-rtl
sim-four-state-netlist: four-state-groups-netlist

four-state-groups-rtl:
	@mkdir -p $(FOUR_STATE_DIR)/rtl_groups
	@$(PYTHON) tests/register_groups.py $(REGISTER_GROUPS_ARGS) --out $(FOUR_STATE_DIR)/rtl_groups/register_groups.svh \
	  > $(FOUR_STATE_DIR)/rtl_groups/groups.log || { cat $(FOUR_STATE_DIR)/rtl_groups/groups.log; exit 1; }
	@tail -1 $(FOUR_STATE_DIR)/rtl_groups/groups.log

four-state-groups-netlist:
	@test -s $(FOUR_STATE_NETLIST) || { echo "sim: no netlist $(FOUR_STATE_NETLIST)"; exit 1; }
	@mkdir -p $(FOUR_STATE_DIR)/netlist_groups
	@$(PYTHON) tests/register_groups.py $(REGISTER_GROUPS_ARGS) --netlist $(FOUR_STATE_NETLIST) \
	  --out $(FOUR_STATE_DIR)/netlist_groups/register_groups.svh > $(FOUR_STATE_DIR)/netlist_groups/groups.log \
	  || { cat $(FOUR_STATE_DIR)/netlist_groups/groups.log; exit 1; }
	@grep -E '^  [a-z].*: [0-9]+ flops?' $(FOUR_STATE_DIR)/netlist_groups/groups.log
	@tail -1 $(FOUR_STATE_DIR)/netlist_groups/groups.log

# Four-state check on the RTL and on both netlists, each in a folder of its own
verify-four-state:
	@$(MAKE) --no-print-directory sim-four-state-rtl FOUR_STATE_DIR=$(VERIFY_DIR)/four_state_rtl
	@$(MAKE) --no-print-directory sim-four-state-netlist FOUR_STATE_DIR=$(VERIFY_DIR)/four_state_synth \
	  FOUR_STATE_NETLIST=$(VERIFY_SYNTH_NETLIST)
	@$(MAKE) --no-print-directory sim-four-state-netlist FOUR_STATE_DIR=$(VERIFY_DIR)/four_state_routed \
	  FOUR_STATE_NETLIST=$(VERIFY_ROUTED_NETLIST)

# Copy a netlist with RVT models and list its register groups: netlist, folder
define prepare_netlist
	@test -s $(1) || { echo "sim: no netlist $(1)"; exit 1; }
	@mkdir -p $(2)
	@sed -E 's/(_ASAP7_75t_)S?L\b/\1R/g' $(1) > $(2)/netlist_rvt.v
	@$(PYTHON) tests/register_groups.py $(REGISTER_GROUPS_ARGS) --netlist $(2)/netlist_rvt.v --out $(2)/register_groups.svh \
	  > $(2)/groups.log || { cat $(2)/groups.log; exit 1; }
	@tail -1 $(2)/groups.log
endef

# Scan shift of the routed netlist, then a functional pass without a port reset
SCAN_EXIT_DIR = $(VERIFY_DIR)/scan_exit

sim-scan-exit: SIM_DIR = $(SCAN_EXIT_DIR)
sim-scan-exit:
	@test -s $(VERIFY_CHAINS) || { echo "sim: no chain map $(VERIFY_CHAINS)"; exit 1; }
	$(call prepare_netlist,$(VERIFY_ROUTED_NETLIST),$(SCAN_EXIT_DIR))
	$(call run_poppy,scan_exit,scan_exit_tb,$(LEVEL_DEFINES) $(VERIFY_NETLIST_MODELS) $(SCAN_EXIT_DIR)/netlist_rvt.v \
	  -I $(SCAN_EXIT_DIR) tests/scan_exit_tb.sv,+chains=$(VERIFY_CHAINS))
	@grep -qE '^[0-9]+ passed, 0 failed$$' $(SIM_DIR)/scan_exit.log || { echo "sim: scan_exit did not pass"; exit 1; }

# Divider phase on the routed netlist
DIVIDER_NETLIST_DIR = $(VERIFY_DIR)/divider_netlist

sim-divider-netlist: SIM_DIR = $(DIVIDER_NETLIST_DIR)
sim-divider-netlist:
	$(call prepare_netlist,$(VERIFY_ROUTED_NETLIST),$(DIVIDER_NETLIST_DIR))
	$(call run_poppy,divider_phase_netlist,divider_phase_tb,+define+NETLIST $(LEVEL_DEFINES) $(VERIFY_NETLIST_MODELS) \
	  $(DIVIDER_NETLIST_DIR)/netlist_rvt.v -I $(DIVIDER_NETLIST_DIR) tests/divider_phase_tb.sv,)
	@grep -qE '^[0-9]+ passed, 0 failed$$' $(SIM_DIR)/divider_phase_netlist.log \
	  || { echo "sim: divider_phase_netlist did not pass"; exit 1; }

# Planted faults
# Each rule passes only if its check fails on the fault with the message given.
FAULT_DIR = $(VERIFY_DIR)/faults
FAULTS = fault-four-state-rtl fault-four-state-netlist fault-scan-exit-netlist fault-scan-exit-chains \
  fault-divider-netlist

# A wide capture has its own macro wrappers, whose writes the scan exit run counts by name
ifneq ($(LEVEL_PAIRS_PER_WORD),)
FAULTS += fault-scan-exit-writes
endif

.PHONY: verify-faults $(FAULTS)

verify-faults: $(FAULTS)

# Run a simulation that must fail: fault, top, files, plusargs, message
define expect_failure
	@echo "fault: $(1)"
	@if $(POPPY) sim --threads 1 --build-threads $(SIM_THREADS) --top $(2) --seed 1 --timescale 1ns/1ps \
	  $(SIM_KIT_MODELS) $(SIM_MACRO_MODELS) $(LEVEL_DEFINES) $(3) $(4) > $(FAULT_DIR)/$(1)/run.log 2>&1; then \
	  echo "fault: $(1) passed the check, see $(FAULT_DIR)/$(1)/run.log"; exit 1; fi
	@grep -m 3 -F -- '$(5)' $(FAULT_DIR)/$(1)/run.log \
	  || { tail -20 $(FAULT_DIR)/$(1)/run.log; echo "fault: $(1) failed without '$(5)'"; exit 1; }
	@grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(FAULT_DIR)/$(1)/run.log || true
	@echo "fault: $(1) fails as it must"
endef

# Capture state gate without rst_div4 in its enable, on the RTL
fault-four-state-rtl:
	@rm -rf $(FAULT_DIR)/$@ && mkdir -p $(FAULT_DIR)/$@/rtl
	@cp rtl/*.sv $(FAULT_DIR)/$@/rtl/
	@patch -s -p1 -d $(FAULT_DIR)/$@ < tests/faults/rtl_state_gate_blocks_reset.patch
	@$(PYTHON) tests/register_groups.py $(REGISTER_GROUPS_ARGS) --out $(FAULT_DIR)/$@/register_groups.svh \
	  > $(FAULT_DIR)/$@/groups.log
	$(call expect_failure,$@,four_state_tb,$(addprefix $(FAULT_DIR)/$@/,$(SIM_RTL)) -I $(FAULT_DIR)/$@ \
	  tests/four_state_tb.sv,,is closed on an edge with its reset asserted)

# Capture state gate closed in reset, on the routed netlist
fault-four-state-netlist:
	@rm -rf $(FAULT_DIR)/$@ && mkdir -p $(FAULT_DIR)/$@
	@$(PYTHON) tests/faults/netlist_state_gate_blocks_reset.py $(VERIFY_ROUTED_NETLIST) $(FAULT_DIR)/$@/fault.v
	$(call prepare_netlist,$(FAULT_DIR)/$@/fault.v,$(FAULT_DIR)/$@)
	$(call expect_failure,$@,four_state_tb,$(VERIFY_NETLIST_MODELS) $(FAULT_DIR)/$@/netlist_rvt.v \
	  -I $(FAULT_DIR)/$@ tests/four_state_tb.sv,,u_capture.capture_armed (capture state) is x)

fault-scan-exit-netlist:
	@rm -rf $(FAULT_DIR)/$@ && mkdir -p $(FAULT_DIR)/$@
	@$(PYTHON) tests/faults/netlist_state_gate_blocks_reset.py $(VERIFY_ROUTED_NETLIST) $(FAULT_DIR)/$@/fault.v
	$(call prepare_netlist,$(FAULT_DIR)/$@/fault.v,$(FAULT_DIR)/$@)
	$(call expect_failure,$@,scan_exit_tb,$(VERIFY_NETLIST_MODELS) $(FAULT_DIR)/$@/netlist_rvt.v \
	  -I $(FAULT_DIR)/$@ tests/scan_exit_tb.sv,+chains=$(VERIFY_CHAINS),u_capture.capture_armed (capture state) is 1)

# Chain map without one flop of the capture state
fault-scan-exit-chains:
	@rm -rf $(FAULT_DIR)/$@ && mkdir -p $(FAULT_DIR)/$@
	@test "$$(grep -c -F 'u_capture.count[3]$$' $(VERIFY_CHAINS))" = 1 \
	  || { echo "fault: u_capture.count[3] is not once in $(VERIFY_CHAINS)"; exit 1; }
	@grep -v -F 'u_capture.count[3]$$' $(VERIFY_CHAINS) > $(FAULT_DIR)/$@/scan_chains.txt
	$(call prepare_netlist,$(VERIFY_ROUTED_NETLIST),$(FAULT_DIR)/$@)
	$(call expect_failure,$@,scan_exit_tb,$(VERIFY_NETLIST_MODELS) $(FAULT_DIR)/$@/netlist_rvt.v \
	  -I $(FAULT_DIR)/$@ tests/scan_exit_tb.sv,+chains=$(FAULT_DIR)/$@/scan_chains.txt,is on no chain)

# Write enable of the first output capture macro tied high, on the routed netlist
# The run reads the output capture window, so each of those reads writes the word.
SCAN_EXIT_WRITES_WRAPPER ?= u_capture.g_wide.g_record_macro[0].u_output

fault-scan-exit-writes:
	@rm -rf $(FAULT_DIR)/$@ && mkdir -p $(FAULT_DIR)/$@
	@$(PYTHON) tests/faults/netlist_macro_write_tied.py $(VERIFY_ROUTED_NETLIST) $(FAULT_DIR)/$@/fault.v \
	  '$(SCAN_EXIT_WRITES_WRAPPER)'
	$(call prepare_netlist,$(FAULT_DIR)/$@/fault.v,$(FAULT_DIR)/$@)
	$(call expect_failure,$@,scan_exit_tb,$(VERIFY_NETLIST_MODELS) $(FAULT_DIR)/$@/netlist_rvt.v \
	  -I $(FAULT_DIR)/$@ tests/scan_exit_tb.sv,+chains=$(VERIFY_CHAINS),where the run makes none)

# Core reset synchronizer deaf to scan_mode, on the routed netlist
fault-divider-netlist:
	@rm -rf $(FAULT_DIR)/$@ && mkdir -p $(FAULT_DIR)/$@
	@$(PYTHON) tests/faults/netlist_scan_skips_core_reset.py $(VERIFY_ROUTED_NETLIST) $(FAULT_DIR)/$@/fault.v
	$(call prepare_netlist,$(FAULT_DIR)/$@/fault.v,$(FAULT_DIR)/$@)
	$(call expect_failure,$@,divider_phase_tb,+define+NETLIST $(VERIFY_NETLIST_MODELS) \
	  $(FAULT_DIR)/$@/netlist_rvt.v -I $(FAULT_DIR)/$@ tests/divider_phase_tb.sv,,release on a phase-0 edge)
