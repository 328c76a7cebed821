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

# Check the inputs when one is newer than the stamp, and rewrite the sum list only when a sum
# changes, so that dates never trigger a run. The check runs while make expands the recipe, so
# that a dry run checks too and prints only the outcome.
GATESYN_PATH := $(shell command -v gatesyn)
SYNTH_RECORD = $(strip $(SYNTH_INPUTS) $(GATESYN_PATH))
synth_sums = mkdir -p $(SYNTH_DIR) && list=$(SYNTH_DIR)/inputs.md5 && \
  { md5sum $(SYNTH_INPUTS) && gatesyn --version; } > $$list.$$$$ \
  || { rm -f $$list.$$$$; exit 1; }; if cmp -s $$list.$$$$ $$list; then rm $$list.$$$$; else mv $$list.$$$$ $$list && echo changed; fi

define synth_check
$(if $(SYNTH_RTL),,$(error synth: no RTL files found))
$(if $(shell $(synth_sums)),$(info synth: inputs changed))
$(if $(filter 0,$(.SHELLSTATUS)),$(file >$@,$(SYNTH_RECORD)),$(error synth: input check failed))
endef

# Check regardless when the input list or the tool differs from the stamp's, or the list is missing
$(SYNTH_DIR)/inputs.checked: $(SYNTH_INPUTS) $(GATESYN_PATH)
	+$(synth_check)
ifneq ($(SYNTH_RECORD),$(file <$(SYNTH_DIR)/inputs.checked))
$(SYNTH_DIR)/inputs.checked: synth-inputs
endif
ifeq ($(wildcard $(SYNTH_DIR)/inputs.md5),)
$(SYNTH_DIR)/inputs.checked: synth-inputs
endif

# The + makes make read the list's date again after the check, also in a dry run
$(SYNTH_DIR)/inputs.md5: $(SYNTH_DIR)/inputs.checked
	+

export SYNTH_THREADS

# Synthesize, with SYNTH_THREADS threads (8 unless told), and drop the old netlist if the run fails
$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.md5
	@echo "synth: $(SYNTH_TOP), log in $(SYNTH_DIR)/synth.log"
	@gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl $(SYNTH_TOP) $(SYNTH_DIR) $(SYNTH_SDC) $(SYNTH_RTL) \
	    > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(SYNTH_DIR)/synth.log; rm -f $@; exit 1; }
	@grep -h "FLOW-040\|PROOF-001" $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/$(SYNTH_TOP).summary.txt
