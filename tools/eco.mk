# Release 1.2: the metal-only change on release 1.1's routed layout, on laypnr

ECO_LAYOUT_DIR ?= $(ECO_DIR)/layout
ECO_BASE_DIR ?= build/layout
ECO_BASE_DEPS ?= $(ECO_BASE_DIR)/6_final.odb
ECO_LOGS = $(ECO_LAYOUT_DIR)/logs
ECO_ENV = PLATFORM_DIR=$(LAYOUT_PLATFORM) LAYOUT_DIR=$(ECO_LAYOUT_DIR) BASE_LAYOUT_DIR=$(ECO_BASE_DIR)
ECO_THREADS ?= 8
ECO_LAYERS = $(LAYOUT_PLATFORM)/KLayout/asap7.lyp

# The rules stand only in the make that builds release 1.1 too, not in one that reads the
# change's layout as LAYOUT_DIR
ifneq ($(LAYOUT_FROM),eco)

# Inputs of each stage, compared by content
ECO_INPUTS_spare_eco = flow/spare_eco.tcl $(ECO_BASE_DIR)/6_final.odb
ECO_INPUTS_eco_route = flow/eco_route.tcl $(ECO_LAYOUT_DIR)/eco_unrouted.def $(ECO_LAYOUT_DIR)/eco_nets.txt
ECO_INPUTS_eco_finish = flow/eco_finish.tcl flow/corners.tcl $(ECO_LAYOUT_DIR)/6_final.def

.PHONY: eco-layout eco-route-check eco-masks eco-force eco-table-check

eco-layout: $(ECO_LAYOUT_DIR)/6_final.odb $(ECO_LAYOUT_DIR)/6_final.gds eco-route-check eco-table-check eco-masks

# Rewrite a stage's md5 list only when an input or the tool changed
$(ECO_LAYOUT_DIR)/%.md5: eco-force
	@mkdir -p $(@D)
	@{ md5sum $(ECO_INPUTS_$*) && $(LAYPNR) --version; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "ECO: inputs of $* changed"; fi

eco-force:

# Run one stage script: name
define run_eco
	@mkdir -p $(ECO_LOGS)
	@echo "ECO: $(1) on $(ECO_THREADS) threads, log $(ECO_LOGS)/$(1).log"
	@$(ECO_ENV) $(LAYPNR) -threads $(ECO_THREADS) -exit flow/$(1).tcl > $(ECO_LOGS)/$(1).log 2>&1 \
	  || { tail -20 $(ECO_LOGS)/$(1).log; echo "ECO: $(1) failed"; exit 1; }
endef

# Connect the spare cells and remove the touched nets' wires
$(ECO_LAYOUT_DIR)/spare_eco.md5: $(ECO_BASE_DEPS)
$(ECO_LAYOUT_DIR)/eco_unrouted.def: $(ECO_LAYOUT_DIR)/spare_eco.md5
	$(call run_eco,spare_eco)
	@grep -aE '^ECO: ' $(ECO_LOGS)/spare_eco.log
$(ECO_LAYOUT_DIR)/eco_nets.txt $(ECO_LAYOUT_DIR)/reports/eco_connections.tsv: $(ECO_LAYOUT_DIR)/eco_unrouted.def

# Route the touched nets with every other net held
$(ECO_LAYOUT_DIR)/eco_route.md5: $(ECO_LAYOUT_DIR)/eco_unrouted.def
$(ECO_LAYOUT_DIR)/eco_routed.def: $(ECO_LAYOUT_DIR)/eco_route.md5
	$(call run_eco,eco_route)
	@grep -aE '^ECO (route|detailed route):' $(ECO_LOGS)/eco_route.log

# Put the routed nets back into the held layout
$(ECO_LAYOUT_DIR)/6_final.def: $(ECO_LAYOUT_DIR)/eco_routed.def flow/def_splice.py
	$(PYTHON) flow/def_splice.py $(ECO_LAYOUT_DIR)/eco_unrouted.def $(ECO_LAYOUT_DIR)/eco_routed.def \
	  $(ECO_LAYOUT_DIR)/eco_nets.txt $@

# Write the database, netlist and parasitics
$(ECO_LAYOUT_DIR)/eco_finish.md5: $(ECO_LAYOUT_DIR)/6_final.def
$(ECO_LAYOUT_DIR)/6_final.odb: $(ECO_LAYOUT_DIR)/eco_finish.md5
	$(call run_eco,eco_finish)
$(ECO_LAYOUT_DIR)/6_final.v $(ECO_LAYOUT_DIR)/6_final_ss.spef $(ECO_LAYOUT_DIR)/6_final_ff.spef: \
  $(ECO_LAYOUT_DIR)/6_final.odb

# Stream the GDS from the spliced DEF
$(ECO_LAYOUT_DIR)/6_final.gds: $(ECO_LAYOUT_DIR)/6_final.def flow/gds.py
	@mkdir -p $(ECO_LOGS)
	PLATFORM_DIR=$(LAYOUT_PLATFORM) $(KLAYOUT) -zz -rd source=$< -rd target=$@ \
	  -r flow/gds.py > $(ECO_LOGS)/gds.log 2>&1 || { tail -20 $(ECO_LOGS)/gds.log; exit 1; }
	@grep -E '^GDS: (top|cells)' $(ECO_LOGS)/gds.log

# Hold the committed table of changed connections equal to the one that the stage wrote
eco-table-check: $(ECO_LAYOUT_DIR)/eco_unrouted.def
	@cmp -s eco/connections.tsv $(ECO_LAYOUT_DIR)/reports/eco_connections.tsv \
	  || { echo "ECO: eco/connections.tsv differs from $(ECO_LAYOUT_DIR)/reports/eco_connections.tsv"; exit 1; }
	@echo "ECO: eco/connections.tsv equals the stage's table, $$(grep -vc '^#' eco/connections.tsv) lines"

# Fail on any violation that the router left, or on a log without the count
eco-route-check: $(ECO_LAYOUT_DIR)/eco_routed.def
	@grep -aE '^ECO detailed route: [0-9]+ violations' $(ECO_LOGS)/eco_route.log \
	  || { echo "ECO: no violation count in $(ECO_LOGS)/eco_route.log"; exit 1; }
	@grep -aqE '^ECO detailed route: 0 violations' $(ECO_LOGS)/eco_route.log \
	  || { echo "ECO: the router left violations, see $(ECO_LAYOUT_DIR)/reports/eco_drc.rpt"; exit 1; }

# Count the changed shapes on each mask against release 1.1
ECO_MASKS ?= runs/masks-1.2.tsv
eco-masks: $(ECO_MASKS)
$(ECO_MASKS): $(if $(ECO_BASE_DEPS),$(ECO_BASE_DIR)/6_final.gds) $(ECO_LAYOUT_DIR)/6_final.gds flow/mask_diff.py
	$(PYTHON) flow/mask_diff.py $(ECO_BASE_DIR)/6_final.gds $(ECO_LAYOUT_DIR)/6_final.gds --layers $(ECO_LAYERS) \
	  --command "make eco-masks" --output $@

# Release 1.1 read back from its DEF, as the change's layout is
# The router's own database times some clock nets a few ps faster than the same layout read
# from DEF, so the change is compared with this copy, like with like.
ECO_BASE_COPY ?= $(ECO_DIR)/base
$(ECO_BASE_COPY)/6_final.def: $(if $(ECO_BASE_DEPS),$(ECO_BASE_DIR)/6_final.def)
	@mkdir -p $(@D)
	cp $(ECO_BASE_DIR)/6_final.def $@
$(ECO_BASE_COPY)/6_final.odb: $(ECO_BASE_COPY)/6_final.def flow/eco_finish.tcl flow/corners.tcl
	@mkdir -p $(ECO_LOGS)
	@echo "ECO: release 1.1 read from DEF, log $(ECO_LOGS)/base_finish.log"
	@PLATFORM_DIR=$(LAYOUT_PLATFORM) LAYOUT_DIR=$(ECO_BASE_COPY) $(LAYPNR) -threads $(ECO_THREADS) -exit flow/eco_finish.tcl \
	  > $(ECO_LOGS)/base_finish.log 2>&1 || { tail -20 $(ECO_LOGS)/base_finish.log; exit 1; }
$(ECO_BASE_COPY)/6_final.v $(ECO_BASE_COPY)/6_final_ss.spef $(ECO_BASE_COPY)/6_final_ff.spef: $(ECO_BASE_COPY)/6_final.odb

# Time the registers that the change touched, one corner a session
.PHONY: eco-paths
eco-paths: $(ECO_LAYOUT_DIR)/6_final.odb flow/eco_paths.tcl
	@for corner in ss ff; do \
	  $(ECO_ENV) SDC_FILE=$(LAYOUT_SDC) CORNERS=$$corner ECO_PATHS_FILE=$(ECO_LAYOUT_DIR)/reports/eco_paths_$$corner.tsv \
	    $(LAYPNR) -threads $(STAGE_THREADS) -exit flow/eco_paths.tcl > $(ECO_LOGS)/eco_paths_$$corner.log 2>&1 \
	    || { tail -20 $(ECO_LOGS)/eco_paths_$$corner.log; echo "ECO: path report at $$corner failed"; exit 1; }; \
	  grep -a '^ECO paths' $(ECO_LOGS)/eco_paths_$$corner.log; \
	done

endif
