# Synthesis rules

SYNTH_DIR ?= $(LEVEL_BUILD)/synth
SYNTH_TOP ?= $(LEVEL)
SYNTH_SDC ?= constraints/dpd_func.sdc
SYNTH_NETLIST := $(SYNTH_DIR)/$(SYNTH_TOP).v

# Take the RTL list from the level's design file, or every file in rtl/ until it exists
ifeq ($(origin SYNTH_RTL),undefined)
ifneq ($(wildcard $(DESIGN_JSON)),)
SYNTH_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")
else
SYNTH_RTL := $(sort $(wildcard rtl/*.sv))
endif
endif

SYNTH_INPUTS = $(SYNTH_RTL) $(SYNTH_SDC) $(wildcard $(DESIGN_JSON)) tools/synth.tcl /opt/signoff/sdc.tcl

.PHONY: synth synth-inputs

synth: $(SYNTH_NETLIST)

# Rewrite the sum list only when a sum changes, so that dates never trigger a run
$(SYNTH_DIR)/inputs.md5: synth-inputs
	@mkdir -p $(@D)
	@test -n "$(SYNTH_RTL)" || { echo "synth: no RTL files found"; exit 1; }
	@{ md5sum $(SYNTH_INPUTS) && gatesyn --version; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "synth: inputs changed"; fi

export SYNTH_THREADS

# Synthesize, with SYNTH_THREADS threads (8 unless told), and drop the old netlist if the run fails
$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.md5
	@echo "synth: $(SYNTH_TOP), log in $(SYNTH_DIR)/synth.log"
	@gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl $(SYNTH_TOP) $(SYNTH_DIR) $(SYNTH_SDC) $(SYNTH_RTL) \
	    > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(SYNTH_DIR)/synth.log; rm -f $@; exit 1; }
	@grep -h "FLOW-040\|PROOF-001" $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/$(SYNTH_TOP).summary.txt
