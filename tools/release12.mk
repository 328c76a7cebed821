# Scan exit on release 1.2's routed netlist

# Release 1.2 is built in a clone of its own commit, not in CI:
#   git clone REPOSITORY /var/cache/rel12 && cd /var/cache/rel12 && git checkout ffe8ac9
#   mkdir build && make synth layout && make eco-sources eco-synth eco-layout
# Its routed netlist comes from the metal-only stage, and its chains are release 1.1's.
RELEASE12_BUILD ?= /var/cache/rel12/build
RELEASE12_NETLIST ?= $(RELEASE12_BUILD)/eco/layout/6_final.v
RELEASE12_CHAINS ?= $(RELEASE12_BUILD)/layout/scan_chains.txt
RELEASE12_DIR ?= $(VERIFY_DIR)/scan_exit_1.2
SCAN_EXIT_STARTS ?= 0 1 2 3 4 5 6 7
SCAN_EXIT_STARTS_DIR ?= $(VERIFY_DIR)/scan_exit_starts

.PHONY: sim-scan-exit-1.2 sim-scan-exit-starts

# Run the scan exit bench on a prepared folder: folder, chain map, options, log
define scan_exit_run
$(POPPY) sim --threads 1 --build-threads $(SIM_THREADS) --top scan_exit_tb --seed 1 --timescale 1ns/1ps \
  $(SIM_KIT_MODELS) $(SIM_MACRO_MODELS) $(VERIFY_NETLIST_MODELS) $(1)/netlist_rvt.v -I $(1) \
  tests/scan_exit_tb.sv +chains=$(2) $(3) > $(4) 2>&1
endef

# Read the write count and the failed checks of a log into writes and failed
define scan_exit_result
writes=$$(sed -n 's/^  SRAM writes from the shift on: \([0-9][0-9]*\)$$/\1/p' $(1)); \
failed=$$(sed -n 's/^[0-9][0-9]* passed, \([0-9][0-9]*\) failed$$/\1/p' $(1)); \
if [ -z "$$writes" ] || [ -z "$$failed" ]; then tail -20 $(1); echo "sim: no result in $(1)"; exit 1; fi
endef

# Release 1.2 must fail only on the SRAM writes, and a load of zeros must pass.
# Each start names its writes, and the rule fails unless some start writes, since
# the erratum rests on those writes.
sim-scan-exit-1.2:
	@test -s $(RELEASE12_NETLIST) || { echo "sim: no release 1.2 netlist $(RELEASE12_NETLIST)"; exit 1; }
	@test -s $(RELEASE12_CHAINS) || { echo "sim: no release 1.2 chain map $(RELEASE12_CHAINS)"; exit 1; }
	@mkdir -p $(RELEASE12_DIR)
	@sed -E 's/(_ASAP7_75t_)S?L\b/\1R/g' $(RELEASE12_NETLIST) > $(RELEASE12_DIR)/netlist_rvt.v
	@$(PYTHON) tests/register_groups.py --release 1.2 --netlist $(RELEASE12_DIR)/netlist_rvt.v \
	  --out $(RELEASE12_DIR)/register_groups.svh > $(RELEASE12_DIR)/groups.log \
	  || { cat $(RELEASE12_DIR)/groups.log; exit 1; }
	@tail -1 $(RELEASE12_DIR)/groups.log
	@total=0; \
	for start in $(SCAN_EXIT_STARTS); do \
	  log=$(RELEASE12_DIR)/scan_exit_$$start.log; \
	  echo "sim: scan_exit on release 1.2, start $$start"; \
	  status=0; \
	  $(call scan_exit_run,$(RELEASE12_DIR),$(RELEASE12_CHAINS),+define+RELEASE_1_2 +start=$$start,$$log) || status=$$?; \
	  $(call scan_exit_result,$$log); \
	  if [ "$$failed" != "$$([ "$$writes" -gt 0 ] && echo 1 || echo 0)" ]; then \
	    grep -m 10 '^  FAIL' $$log; echo "sim: start $$start failed a check besides the SRAM write count"; exit 1; fi; \
	  if [ "$$failed" -eq 0 ] && [ "$$status" -ne 0 ]; then tail -20 $$log; echo "sim: the simulator failed"; exit 1; fi; \
	  shifted=$$(grep -c 'SRAM write on .* address and data from the shift$$' $$log); \
	  grep '^  SRAM write on' $$log | sed -E 's/^  SRAM write on clk_core edge ([0-9]+) after scan exit: (.*) word ([0-9]+), .*/  edge \1: \2, word \3/'; \
	  echo "sim: start $$start, $$writes SRAM writes, $$shifted with address and data from the shift"; \
	  total=$$((total + writes)); \
	done; \
	echo "sim: release 1.2, $$total SRAM writes after scan exit over starts $(SCAN_EXIT_STARTS)"; \
	if [ $$total -eq 0 ]; then echo "sim: no SRAM write on release 1.2, the erratum is not reproduced"; exit 1; fi
	@log=$(RELEASE12_DIR)/scan_exit_zero_load.log; \
	echo "sim: scan_exit on release 1.2, every flop loaded with 0"; \
	$(call scan_exit_run,$(RELEASE12_DIR),$(RELEASE12_CHAINS),+define+RELEASE_1_2 +zero_load,$$log) \
	  || { tail -20 $$log; echo "sim: the load of zeros failed"; exit 1; }; \
	$(call scan_exit_result,$$log); \
	echo "sim: load of zeros, $$writes SRAM writes, $$failed failed checks"; \
	[ "$$writes" -eq 0 ] && [ "$$failed" -eq 0 ] || exit 1

# Revision B over the same starts, each without a write or a failed check
sim-scan-exit-starts: SIM_DIR = $(SCAN_EXIT_STARTS_DIR)
sim-scan-exit-starts:
	@test -s $(VERIFY_CHAINS) || { echo "sim: no chain map $(VERIFY_CHAINS)"; exit 1; }
	$(call prepare_netlist,$(VERIFY_ROUTED_NETLIST),$(SCAN_EXIT_STARTS_DIR))
	@for start in $(SCAN_EXIT_STARTS); do \
	  log=$(SCAN_EXIT_STARTS_DIR)/scan_exit_$$start.log; \
	  echo "sim: scan_exit, start $$start"; \
	  $(call scan_exit_run,$(SCAN_EXIT_STARTS_DIR),$(VERIFY_CHAINS),$(LEVEL_DEFINES) +start=$$start,$$log) \
	    || { tail -20 $$log; echo "sim: scan_exit failed from start $$start"; exit 1; }; \
	  $(call scan_exit_result,$$log); \
	  echo "sim: start $$start, $$writes SRAM writes, $$failed failed checks"; \
	  [ "$$writes" -eq 0 ] && [ "$$failed" -eq 0 ] || exit 1; \
	done
