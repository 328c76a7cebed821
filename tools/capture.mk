# Capture map test

CAPTURE_DIR ?= $(LEVEL_BUILD)/capture-map
CAPTURE_FAULT_DIR ?= $(LEVEL_BUILD)/capture-map-fault

# Revision B's top beside a wide capture
# The bench runs it with the level's top from the same capture RTL and compares the two
# cycle for cycle, so its top and its 256x64 wrapper join the level's files.
CAPTURE_PAIRS_PER_WORD = $(or $(LEVEL_PAIRS_PER_WORD),2)
CAPTURE_REFERENCE_RTL = $(if $(filter-out 2,$(CAPTURE_PAIRS_PER_WORD)),rtl/dpd_sram_256x64.sv rtl/dpd.sv)
CAPTURE_RTL = $(SIM_RTL) $(CAPTURE_REFERENCE_RTL)
CAPTURE_BENCH = tests/capture_map_tb.sv

# Planted faults of the level and the failure each must show
# The wide faults sit in the g_wide branch, so they run only where it is built. The
# narrow branch's fault is the sign-off's surviving mutant 105, which changes no read
# data, so only the gating check can see it.
ifneq ($(CAPTURE_PAIRS_PER_WORD),2)
CAPTURE_FAULTS = rtl_capture_lane_swap rtl_capture_lane_late rtl_capture_bypass_removed
else
CAPTURE_FAULTS = rtl_capture_read_select_stuck
endif
CAPTURE_MESSAGE_rtl_capture_lane_swap = FAIL full record: dut feedback pair 2 (macro 0 word 0 lane 2) holds pair 5 of the new record
CAPTURE_MESSAGE_rtl_capture_lane_late = FAIL full record: dut feedback pair 4 (macro 0 word 0 lane 4) holds pair 5 of the new record
CAPTURE_MESSAGE_rtl_capture_bypass_removed = reads the old pair where revision B returns the new pair
CAPTURE_MESSAGE_rtl_capture_read_select_stuck = and also clocked dut.u_capture.g_macro[3].u_

# A fault that must leave every read's data as it is, so that only the gating check fails
CAPTURE_DATA_CATEGORIES = full record|stopped record|running capture|read meets write
CAPTURE_DATA_UNCHANGED = rtl_capture_read_select_stuck

.PHONY: capture-test capture-test-fault capture-fault-run

capture-test: SIM_DIR = $(CAPTURE_DIR)
capture-test:
	$(call run_poppy,capture_map,capture_map_tb,$(LEVEL_DEFINES) $(CAPTURE_RTL) $(CAPTURE_BENCH),)
	@grep -E '^[a-z ]+: [0-9]+ passed, [0-9]+ failed$$' $(CAPTURE_DIR)/capture_map.log
	@grep -qE '^[0-9]+ passed, 0 failed$$' $(CAPTURE_DIR)/capture_map.log \
	  || { echo "sim: capture_map did not pass"; exit 1; }

capture-test-fault:
	@for fault in $(CAPTURE_FAULTS); do \
	  $(MAKE) --no-print-directory capture-fault-run CAPTURE_FAULT=$$fault || exit 1; \
	done

# Patch a copy of the RTL in the fault's own folder and expect the test to fail with the message
CAPTURE_FAULT_RUN_DIR = $(CAPTURE_FAULT_DIR)/$(CAPTURE_FAULT)
CAPTURE_FAULT_MESSAGE = $(CAPTURE_MESSAGE_$(CAPTURE_FAULT))

capture-fault-run:
	@test -n '$(CAPTURE_FAULT_MESSAGE)' || { echo "sim: no message given for fault $(CAPTURE_FAULT)"; exit 1; }
	@rm -rf $(CAPTURE_FAULT_RUN_DIR) && mkdir -p $(CAPTURE_FAULT_RUN_DIR)
	@cp --parents $(CAPTURE_RTL) $(CAPTURE_FAULT_RUN_DIR)/
	@patch -s -p1 -d $(CAPTURE_FAULT_RUN_DIR) < tests/faults/$(CAPTURE_FAULT).patch \
	  || { echo "sim: fault $(CAPTURE_FAULT) does not apply"; exit 1; }
	@echo "sim: fault $(CAPTURE_FAULT)"
	@if $(POPPY) sim --threads 1 --build-threads $(SIM_THREADS) --top capture_map_tb --seed 1 --timescale 1ns/1ps \
	  $(SIM_KIT_MODELS) $(SIM_MACRO_MODELS) $(LEVEL_DEFINES) $(addprefix $(CAPTURE_FAULT_RUN_DIR)/,$(CAPTURE_RTL)) \
	  $(CAPTURE_BENCH) > $(CAPTURE_FAULT_RUN_DIR)/capture_map.log 2>&1; then \
	  tail -3 $(CAPTURE_FAULT_RUN_DIR)/capture_map.log; echo "sim: capture map missed fault $(CAPTURE_FAULT)"; exit 1; fi
	@grep -qE '^[0-9]+ passed, [1-9][0-9]* failed$$' $(CAPTURE_FAULT_RUN_DIR)/capture_map.log \
	  || { tail -20 $(CAPTURE_FAULT_RUN_DIR)/capture_map.log; echo "sim: capture map stopped on $(CAPTURE_FAULT) without its summary"; exit 1; }
	@grep -m 3 -F -- '$(CAPTURE_FAULT_MESSAGE)' $(CAPTURE_FAULT_RUN_DIR)/capture_map.log \
	  || { tail -20 $(CAPTURE_FAULT_RUN_DIR)/capture_map.log; echo "sim: fault $(CAPTURE_FAULT) failed without '$(CAPTURE_FAULT_MESSAGE)'"; exit 1; }
	@grep -E '^[a-z ]+: [0-9]+ passed, [0-9]+ failed$$' $(CAPTURE_FAULT_RUN_DIR)/capture_map.log
	@if [ -n '$(filter $(CAPTURE_FAULT),$(CAPTURE_DATA_UNCHANGED))' ]; then \
	  test "$$(grep -cE '^($(CAPTURE_DATA_CATEGORIES)): [0-9]+ passed, 0 failed$$' $(CAPTURE_FAULT_RUN_DIR)/capture_map.log)" = 4 \
	    || { echo "sim: fault $(CAPTURE_FAULT) changed read data"; exit 1; }; \
	  echo "sim: fault $(CAPTURE_FAULT) changes no read data, every data check passed"; \
	fi
	@grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(CAPTURE_FAULT_RUN_DIR)/capture_map.log
	@echo "sim: capture map caught fault $(CAPTURE_FAULT)"
