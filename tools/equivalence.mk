# Equivalence rules

# Threads of each proof
EQUIVALENCE_THREADS ?= 4

ifndef SYNTH_NETLIST
include tools/synth.mk
endif

EQCHECK_DIR ?= $(LEVEL_BUILD)/equivalence
EQCHECK_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQCHECK_LIBS := $(foreach flavour,LVT RVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,\
    $(wildcard $(EQCHECK_LIB_DIR)/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_2*))) \
    $(EQCHECK_LIB_DIR)/fakeram7_64x256.lib $(EQCHECK_LIB_DIR)/fakeram_256x64.lib $(EQCHECK_LIB_DIR)/fakeram7_256x256.lib
EQCHECK_CLOCKS := clk_core hclk scan_clk
eqcheck_comma := ,
eqcheck_space := $() $()
eqcheck_list = [$(subst $(eqcheck_space),$(eqcheck_comma) ,$(strip $(1)))]

.PHONY: eqcheck equivalence

eqcheck: $(EQCHECK_DIR)/proved

equivalence: eqcheck

# Prove the netlist against the RTL, with the stages of synthesis as hints
# The checker refuses inputs in its own folder and paths through links, so it runs in the
# resolved build folder with its inputs in out/.
$(EQCHECK_DIR)/proved: $(SYNTH_NETLIST)
	@rm -rf $(EQCHECK_DIR) && mkdir -p $(EQCHECK_DIR)/out
	@cp $(SYNTH_NETLIST) $(EQCHECK_DIR)/out/$(SYNTH_TOP).v
	@cp -r $(SYNTH_DIR)/stages $(EQCHECK_DIR)/out/stages
	@echo "eqcheck: writing the reference"
	@gatesyn ref --top $(SYNTH_TOP) $(addprefix --lib ,$(EQCHECK_LIBS)) --findings $(EQCHECK_DIR)/out/ref.findings \
	    -o $(EQCHECK_DIR)/out/ref.v $(SYNTH_RTL) > $(EQCHECK_DIR)/ref.log 2>&1 || { tail -n 20 $(EQCHECK_DIR)/ref.log; exit 1; }
	@{ echo "input_paths:"; \
	   echo "  - ['out/ref.v', 'out/ref.v.boxes']"; \
	   echo "  - ['out/$(SYNTH_TOP).v', 'out/ref.v.boxes']"; \
	   echo "verilog_design1_top: '$(SYNTH_TOP)'"; \
	   echo "verilog_design2_top: '$(SYNTH_TOP)'"; \
	   echo "liberty_files: $(call eqcheck_list,$(EQCHECK_LIBS))"; \
	   echo "mode: replace"; \
	   echo "golden_x: free"; \
	   echo "coarse_cells: true"; \
	   echo "clock: $(call eqcheck_list,$(EQCHECK_CLOCKS))"; \
	   echo "control_rule: off"; \
	   echo "hints: ['out/stages']"; \
	   echo "threads: $(EQUIVALENCE_THREADS)"; \
	   echo "budget_wall_s: 3600"; \
	   echo "report_json: report.json"; \
	   echo "log_file: eqcheck.log"; } > $(EQCHECK_DIR)/job.yaml
	@echo "eqcheck: proving, log in $(EQCHECK_DIR)/eqcheck.log"
	@cd $$(realpath $(EQCHECK_DIR)) && eqcheck --config job.yaml > eqcheck.out 2>&1; \
	    status=$$?; tail -n 5 eqcheck.out; \
	    if [ $$status -ne 0 ]; then echo "eqcheck: not proved (exit $$status)"; exit 1; fi
	@echo "eqcheck: proved" && touch $@

# Routed netlist
EQCHECK_FINAL_DIR ?= $(LEVEL_BUILD)/equivalence-final
EQCHECK_FINAL_NETLIST ?= $(or $(LAYOUT_DIR),$(LEVEL_BUILD)/layout)/6_final.v
EQCHECK_FINAL_BUDGET ?= 1800

.PHONY: equivalence-final

# Prove the routed netlist against the RTL with scan shift held off
# The netlist is not a prerequisite, so that this target never starts a layout stage.
# EQCHECK_FINAL_REGISTERS may list spare flops (cell, register) that the copy names after the
# RTL registers that they build, since the checker pairs registers by name.
# The scan outputs go from both sides, because the RTL ties them to 0 and the layout drives
# them from the chains. Filler and tap cells have no pins and no Liberty, so the copy drops them.
equivalence-final:
	@test -f $(EQCHECK_FINAL_NETLIST) || { echo "eqcheck final: $(EQCHECK_FINAL_NETLIST) is missing"; exit 1; }
	@test -d $(SYNTH_DIR)/stages || { echo "eqcheck final: $(SYNTH_DIR)/stages is missing"; exit 1; }
	@rm -rf $(EQCHECK_FINAL_DIR)/out $(EQCHECK_FINAL_DIR)/proved && mkdir -p $(EQCHECK_FINAL_DIR)/out
	@cp -r $(SYNTH_DIR)/stages $(EQCHECK_FINAL_DIR)/out/stages

	@echo "eqcheck final: copying $(EQCHECK_FINAL_NETLIST) without scan_out, fillers and taps"
	@awk 'FILENAME == ARGV[1] { if ($$0 !~ /^#/ && $$1 != "cell") { register[$$1] = $$2; listed++ }; next } \
	    /^ *scan_out,$$/ { ports++; next } \
	    /^ *output \[15:0\] scan_out;$$/ { sub(/output/, "wire"); outputs++ } \
	    /^ *(FILLER|FILLERxp5|TAPCELL)_ASAP7_75t_[A-Z]+ [^ ]+ \(\);$$/ { dropped++; next } \
	    /^ *SDF[A-Za-z0-9_]+ [^ ]+ \(/ && ($$2 in register) { $$2 = "\\" register[$$2] "$$_DFF_P_ "; renamed++ } \
	    { print } \
	    END { printf "eqcheck final: %d filler and tap cells dropped, %d of %d listed registers renamed\n", dropped, renamed, listed > "/dev/stderr"; \
	          exit !(ports == 1 && outputs == 1 && renamed == listed) }' \
	    $(or $(EQCHECK_FINAL_REGISTERS),/dev/null) $(EQCHECK_FINAL_NETLIST) > $(EQCHECK_FINAL_DIR)/out/$(SYNTH_TOP).v \
	    || { echo "eqcheck final: scan_out is not a single port of the netlist, or a listed register is missing"; exit 1; }

	@echo "eqcheck final: writing the reference without scan_out"
	@gatesyn ref --top $(SYNTH_TOP) $(addprefix --lib ,$(EQCHECK_LIBS)) --remove-port scan_out \
	    --findings $(EQCHECK_FINAL_DIR)/out/ref.findings -o $(EQCHECK_FINAL_DIR)/out/ref.v $(SYNTH_RTL) \
	    > $(EQCHECK_FINAL_DIR)/ref.log 2>&1 || { tail -n 20 $(EQCHECK_FINAL_DIR)/ref.log; exit 1; }

	@{ echo "input_paths:"; \
	   echo "  - ['out/ref.v', 'out/ref.v.boxes']"; \
	   echo "  - ['out/$(SYNTH_TOP).v', 'out/ref.v.boxes']"; \
	   echo "verilog_design1_top: '$(SYNTH_TOP)'"; \
	   echo "verilog_design2_top: '$(SYNTH_TOP)'"; \
	   echo "liberty_files: $(call eqcheck_list,$(EQCHECK_LIBS))"; \
	   echo "mode: replace"; \
	   echo "golden_x: free"; \
	   echo "coarse_cells: true"; \
	   echo "clock: $(call eqcheck_list,$(EQCHECK_CLOCKS))"; \
	   echo "constants: {scan_en: 0}"; \
	   echo "control_rule: off"; \
	   echo "hints: ['out/stages']"; \
	   echo "threads: $(EQUIVALENCE_THREADS)"; \
	   echo "budget_wall_s: $(EQCHECK_FINAL_BUDGET)"; \
	   echo "report_json: report.json"; \
	   echo "log_file: eqcheck.log"; } > $(EQCHECK_FINAL_DIR)/job.yaml

	@echo "eqcheck final: proving, log in $(EQCHECK_FINAL_DIR)/eqcheck.log"
	@cd $$(realpath $(EQCHECK_FINAL_DIR)) && eqcheck --config job.yaml > eqcheck.out 2>&1; \
	    status=$$?; tail -n 1 eqcheck.out; \
	    if [ $$status -ne 0 ]; then echo "eqcheck final: not proved (exit $$status)"; exit 1; fi
	@echo "eqcheck final: proved" && touch $(EQCHECK_FINAL_DIR)/proved
