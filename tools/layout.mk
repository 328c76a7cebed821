# Layout stages on laypnr

LAYOUT_DIR ?= $(LEVEL_BUILD)/layout
LAYOUT_NETLIST ?= $(LEVEL_BUILD)/synth/$(LEVEL).v
LAYOUT_SDC ?= constraints/dpd_func.sdc
LAYOUT_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
PICTURE_FOLDER = $(if $(filter dpd,$(LEVEL)),doc,doc/$(LEVEL))
LAYOUT_PICTURE ?= $(PICTURE_FOLDER)/layout_place.png

# Each level has a macro plan and outline of its own, so that a change to the derivative's
# floorplan never touches revision B's inputs
FLOORPLAN_SCRIPT = $(if $(filter dpd,$(LEVEL)),flow/floorplan.tcl,flow/floorplan_$(patsubst dpd_%,%,$(LEVEL)).tcl)
FLOORPLAN_TARGETS = $(if $(filter dpd,$(LEVEL)),,--targets flow/floorplan_$(patsubst dpd_%,%,$(LEVEL)).targets)

# The grade draws a third more current through revision B's bumps, so it has a grid of its own
PDN_SCRIPT = $(if $(filter dpd_491,$(LEVEL)),flow/pdn_491.tcl,flow/pdn.tcl)

# The grade's floorplan builds one of several outlines, named by FLOORPLAN_OUTLINE (empty for the
# script's own). The name joins the stage's inputs, so that another outline reruns the floorplan.
FLOORPLAN_OUTLINE ?=
LAYOUT_SETTINGS_floorplan = $(strip $(if $(filter dpd_491,$(LEVEL)),FLOORPLAN_OUTLINE=$(FLOORPLAN_OUTLINE)) \
  $(if $(filter dpd_m10,$(LEVEL)),CAPTURE_CHANNEL=$(CAPTURE_CHANNEL)))

# The ten-macro derivative has its own capture macro, and its capture channel width is set by
# CAPTURE_CHANNEL (empty for the floorplan script's own). It takes every signal pin from
# revision B's released abstract.
CAPTURE_MACRO = $(if $(filter dpd_m10,$(LEVEL)),fakeram7_256x256,fakeram_256x64)
CAPTURE_CHANNEL ?=
PINS_SCRIPT = $(if $(filter dpd_m10,$(LEVEL)),flow/pins_m10.tcl,flow/pins.tcl)
PIN_ABSTRACT = $(if $(filter dpd_m10,$(LEVEL)),views/2.0/dpd.lef)

LAYOUT_LOGS = $(LAYOUT_DIR)/logs

LAYPNR ?= laypnr
OPENROAD ?= openroad
KLAYOUT ?= klayout
PLACE_THREADS ?= 8
STAGE_THREADS ?= 4

# REPAIR_ARGS holds the router's own repair option that also buffers ports under case
# analysis, so that scan_en and scan_mode get buffer trees.
REPAIR_ARGS ?= -case_ports

LAYOUT_ENV = PLATFORM_DIR=$(LAYOUT_PLATFORM) LAYOUT_DIR=$(LAYOUT_DIR) REPAIR_ARGS="$(REPAIR_ARGS)" \
  NETLIST=$(LAYOUT_NETLIST) SDC_FILE=$(LAYOUT_SDC) CAPTURE_MACRO=$(CAPTURE_MACRO) PIN_ABSTRACT=$(PIN_ABSTRACT)

# Inputs of each stage, compared by content
LAYOUT_SDC_INPUTS = $(LAYOUT_SDC) /opt/signoff/sdc.tcl
LAYOUT_INPUTS_floorplan = $(FLOORPLAN_SCRIPT) flow/libraries.tcl flow/macros.tcl $(LAYOUT_NETLIST) $(LAYOUT_SDC_INPUTS)
LAYOUT_INPUTS_pins = $(PINS_SCRIPT) $(PIN_ABSTRACT) $(LAYOUT_DIR)/2_1_floorplan.odb
LAYOUT_INPUTS_pdn = $(PDN_SCRIPT) flow/macros.tcl $(LAYOUT_DIR)/2_2_pins.odb
LAYOUT_INPUTS_scan_swap = flow/scan_swap.tcl $(LAYOUT_DIR)/2_3_pdn.odb
LAYOUT_INPUTS_place = flow/place.tcl flow/libraries.tcl flow/macros.tcl flow/parasitics.tcl $(LAYOUT_SDC_INPUTS) \
  $(LAYOUT_DIR)/2_4_scan.odb
LAYOUT_INPUTS_report_place = flow/report_place.tcl flow/libraries.tcl flow/macros.tcl flow/parasitics.tcl $(LAYOUT_SDC_INPUTS) \
  $(LAYOUT_DIR)/3_place.odb
LAYOUT_INPUTS_picture = flow/picture.tcl flow/macros.tcl flow/shrink_picture.py $(LAYOUT_DIR)/3_place.def

.PHONY: layout layout-floorplan layout-place layout-report layout-picture layout-clean layout-force

layout: layout-report layout-picture
layout-floorplan: $(LAYOUT_DIR)/2_4_scan.odb
layout-place: $(LAYOUT_DIR)/3_place.odb
layout-report: $(LAYOUT_DIR)/reports/3_place.rpt
layout-picture: $(LAYOUT_PICTURE)

# Check a stage when an input is newer than its stamp, and rewrite its md5 list only when a sum
# changed, so that the list's date and the stage move only then. The check runs while make
# expands the recipe, so that a dry run checks too and prints only the outcome.
LAYPNR_PATH := $(shell command -v $(LAYPNR))
LAYOUT_DRY_RUN = $(findstring n,$(firstword -$(MAKEFLAGS)))
layout_record = $(strip $(LAYOUT_INPUTS_$(1)) $(LAYOUT_SETTINGS_$(1)) $(LAYPNR_PATH))

# List the inputs that a dry run takes as rebuilt but that are not newer than the stamp on disk
layout_pending = $(notdir $(shell for file in $(filter-out layout-force,$?); do [ $$file -nt $@ ] || echo $$file; done))

# Write the sums of stage $(1) beside its md5 list, and replace the list when they differ
layout_sums = mkdir -p $(@D) && list=$(@D)/$(1).md5 && \
  { md5sum $(LAYOUT_INPUTS_$(1)) && $(if $(LAYOUT_SETTINGS_$(1)),echo '$(LAYOUT_SETTINGS_$(1))' &&) $(LAYPNR) --version; } > $$list.$$$$ \
  || { rm -f $$list.$$$$; exit 1; }; if cmp -s $$list.$$$$ $$list; then rm $$list.$$$$; else mv $$list.$$$$ $$list && echo changed; fi

# Check stage $(1), or only name what it waits for when a dry run lacks one of its inputs
define layout_check
$(eval layout_waits := $(if $(LAYOUT_DRY_RUN),$(layout_pending)))
$(if $(layout_waits),$(info Layout: $(1) is checked after the rebuild of $(layout_waits)))
$(if $(and $(LAYOUT_DRY_RUN),$(filter-out $(wildcard $(LAYOUT_INPUTS_$(1))),$(LAYOUT_INPUTS_$(1)))),,$(call layout_compare,$(1)))
endef

define layout_compare
$(if $(shell $(call layout_sums,$(1))),$(info Layout: inputs of $(1) changed))
$(if $(filter 0,$(.SHELLSTATUS)),$(file >$@,$(call layout_record,$(1))),$(error Layout: check of $(1) failed))
endef

$(LAYOUT_DIR)/%.checked:
	+$(call layout_check,$*)

# The + makes make read the list's date again after the check, also in a dry run
$(LAYOUT_DIR)/%.md5: $(LAYOUT_DIR)/%.checked
	+

layout-force:

# Run one stage script: name, threads, and the script when it is not flow/NAME.tcl
define run_laypnr
	@mkdir -p $(LAYOUT_LOGS)
	@echo "Layout: $(1) on $(2) threads, log $(LAYOUT_LOGS)/$(1).log"
	@$(LAYOUT_ENV) $(LAYPNR) -threads $(2) -exit $(or $(3),flow/$(1).tcl) > $(LAYOUT_LOGS)/$(1).log 2>&1 \
	  || { tail -20 $(LAYOUT_LOGS)/$(1).log; echo "Layout: $(1) failed"; exit 1; }
endef

$(LAYOUT_DIR)/2_1_floorplan.odb: export FLOORPLAN_OUTLINE := $(FLOORPLAN_OUTLINE)
$(LAYOUT_DIR)/2_1_floorplan.odb: export CAPTURE_CHANNEL := $(CAPTURE_CHANNEL)
$(LAYOUT_DIR)/2_1_floorplan.odb: $(LAYOUT_DIR)/floorplan.md5
	$(call run_laypnr,floorplan,$(STAGE_THREADS),$(FLOORPLAN_SCRIPT))
	@grep -E '^(Floorplan|Macro)' $(LAYOUT_LOGS)/floorplan.log

$(LAYOUT_DIR)/2_2_pins.odb: $(LAYOUT_DIR)/pins.md5
	$(call run_laypnr,pins,$(STAGE_THREADS),$(PINS_SCRIPT))
	@grep -E '^Pins' $(LAYOUT_LOGS)/pins.log

$(LAYOUT_DIR)/2_3_pdn.odb: $(LAYOUT_DIR)/pdn.md5
	$(call run_laypnr,pdn,$(STAGE_THREADS),$(PDN_SCRIPT))

$(LAYOUT_DIR)/2_4_scan.odb: $(LAYOUT_DIR)/scan_swap.md5
	$(call run_laypnr,scan_swap,$(STAGE_THREADS))
	@grep -E '^Scan swap' $(LAYOUT_LOGS)/scan_swap.log

$(LAYOUT_DIR)/3_place.odb: $(LAYOUT_DIR)/place.md5
	$(call run_laypnr,place,$(PLACE_THREADS))

$(LAYOUT_DIR)/3_place.def: $(LAYOUT_DIR)/3_place.odb ;

# Stitch the scan chains by placement
LAYOUT_INPUTS_scan_stitch = flow/scan_stitch.tcl $(LAYOUT_DIR)/3_place.odb
.PHONY: layout-stitch
layout: layout-stitch
layout-stitch: $(LAYOUT_DIR)/3_2_stitch.odb
$(LAYOUT_DIR)/3_2_stitch.odb: $(LAYOUT_DIR)/scan_stitch.md5
	$(call run_laypnr,scan_stitch,$(STAGE_THREADS))
	@grep -E '^Scan (chains|wire|enable)' $(LAYOUT_LOGS)/scan_stitch.log
$(LAYOUT_DIR)/3_2_stitch.def $(LAYOUT_DIR)/scan_chains.txt: $(LAYOUT_DIR)/3_2_stitch.odb ;

$(LAYOUT_DIR)/reports/3_place.rpt: $(LAYOUT_DIR)/report_place.md5
	@mkdir -p $(@D)
	$(call run_laypnr,report_place,$(STAGE_THREADS))
	@cp $(LAYOUT_LOGS)/report_place.log $@
	@grep -E '^(Utilization|Setup|Path +-?[0-9])' $@

# Draw the placed layout at full size, then scale it to 800 px
$(LAYOUT_PICTURE): $(LAYOUT_DIR)/picture.md5
	@mkdir -p $(LAYOUT_LOGS) $(@D)
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(LAYOUT_PLATFORM) CAPTURE_MACRO=$(CAPTURE_MACRO) PICTURE_DEF=$(LAYOUT_DIR)/3_place.def \
	  PICTURE=$(LAYOUT_DIR)/3_place_full.png \
	  $(OPENROAD) -no_splash -exit flow/picture.tcl > $(LAYOUT_LOGS)/picture.log 2>&1
	$(KLAYOUT) -zz -rd source=$(LAYOUT_DIR)/3_place_full.png -rd target=$@ -rd width=800 \
	  -r flow/shrink_picture.py >> $(LAYOUT_LOGS)/picture.log 2>&1
	@tail -1 $(LAYOUT_LOGS)/picture.log

# Pictures of the routed layout, its clock trees and the global-route congestion before detailed routing
ROUTE_PICTURE ?= $(PICTURE_FOLDER)/layout_route.png
CLOCK_PICTURE ?= $(PICTURE_FOLDER)/clock_trees.png
CONGESTION_PICTURE ?= $(PICTURE_FOLDER)/congestion.png
PICTURE_DIR ?= $(LAYOUT_DIR)/pictures
PICTURE_ENV = QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(LAYOUT_PLATFORM) CAPTURE_MACRO=$(CAPTURE_MACRO)
LAYOUT_INPUTS_route_picture = flow/picture.tcl flow/macros.tcl flow/finish_picture.py $(LAYOUT_DIR)/6_final.def
LAYOUT_INPUTS_clock_picture = flow/clock_picture.tcl flow/macros.tcl flow/finish_picture.py $(LAYOUT_DIR)/6_final.def
LAYOUT_INPUTS_congestion = flow/congestion.tcl flow/congestion_picture.py flow/corners.tcl flow/macros.tcl $(LAYOUT_SDC_INPUTS) \
  $(LAYOUT_DIR)/4_2_scan_hold.def

.PHONY: pictures
pictures: $(LAYOUT_PICTURE) $(ROUTE_PICTURE) $(CLOCK_PICTURE) $(CONGESTION_PICTURE)

# Scale a full-size picture to 800 px with an 8-bit palette: source, target, legend entries
define finish_picture
	$(PICTURE_ENV) $(KLAYOUT) -z -nc -rx -rd source=$(1) -rd target=$(2) -rd width=800 -rd "legend=$(3)" \
	  -r flow/finish_picture.py
endef

$(ROUTE_PICTURE): $(LAYOUT_DIR)/route_picture.md5
	@mkdir -p $(PICTURE_DIR) $(@D)
	$(PICTURE_ENV) PICTURE_DEF=$(LAYOUT_DIR)/6_final.def PICTURE=$(PICTURE_DIR)/6_final_full.png \
	  $(OPENROAD) -no_splash -exit flow/picture.tcl > $(PICTURE_DIR)/route_picture.log 2>&1 \
	  || { tail -20 $(PICTURE_DIR)/route_picture.log; exit 1; }
	$(call finish_picture,$(PICTURE_DIR)/6_final_full.png,$@,)

# Red clk_core, cyan clk_div2 and yellow clk_div4, the colours of the picture's highlight groups
$(CLOCK_PICTURE): $(LAYOUT_DIR)/clock_picture.md5
	@mkdir -p $(PICTURE_DIR) $(@D)
	$(PICTURE_ENV) PICTURE_DEF=$(LAYOUT_DIR)/6_final.def PICTURE=$(PICTURE_DIR)/clock_trees_full.png \
	  $(OPENROAD) -no_splash -exit flow/clock_picture.tcl > $(PICTURE_DIR)/clock_picture.log 2>&1 \
	  || { tail -20 $(PICTURE_DIR)/clock_picture.log; exit 1; }
	@grep -E '^Clock picture' $(PICTURE_DIR)/clock_picture.log
	$(call finish_picture,$(PICTURE_DIR)/clock_trees_full.png,$@,clk_core=#ff0000;clk_div2=#00ffff;clk_div4=#ffff00)

# Route once with the nets and once without, then draw the share of the free tracks in use
$(CONGESTION_PICTURE): $(LAYOUT_DIR)/congestion.md5
	@mkdir -p $(PICTURE_DIR) $(@D)
	@for pass in routed blocked; do \
	  echo "Congestion: $$pass pass, log $(PICTURE_DIR)/congestion_$$pass.log"; \
	  $(PICTURE_ENV) CORNERS=ss SDC_FILE=$(LAYOUT_SDC) CONGESTION_DEF=$(LAYOUT_DIR)/4_2_scan_hold.def \
	    CONGESTION_PASS=$$pass CONGESTION_MAP=$(PICTURE_DIR)/congestion_$$pass.csv \
	    $(OPENROAD) -no_splash -exit flow/congestion.tcl > $(PICTURE_DIR)/congestion_$$pass.log 2>&1 \
	    || { tail -20 $(PICTURE_DIR)/congestion_$$pass.log; exit 1; }; \
	done
	$(PICTURE_ENV) $(KLAYOUT) -z -nc -rx -rd routed_map=$(PICTURE_DIR)/congestion_routed.csv \
	  -rd blocked_map=$(PICTURE_DIR)/congestion_blocked.csv -rd target=$@ -rd width=800 \
	  -r flow/congestion_picture.py

layout-clean:
	rm -rf $(LAYOUT_DIR)

# Clock trees, routing and the final views
# CTS_ARGS holds the router's own tree options: a skew bound, since its tree builder
# otherwise spends skew on timing, and no copies of the clock muxes and gates, which
# the constraints name.
CTS_ARGS ?= -max_skew 40 -no_gate_clones
ROUTE_THREADS ?= 8
LAYOUT_SCAN_SDC ?= constraints/dpd_scan_shift.sdc
LAYOUT_CORNER_INPUTS = flow/corners.tcl flow/macros.tcl flow/parasitics.tcl $(LAYOUT_SDC_INPUTS)
LAYOUT_INPUTS_cts = flow/cts.tcl flow/clock_roots.tcl $(LAYOUT_CORNER_INPUTS) $(LAYOUT_DIR)/3_2_stitch.odb
LAYOUT_INPUTS_report_clocks = flow/report_clocks.tcl $(LAYOUT_CORNER_INPUTS) $(LAYOUT_DIR)/4_cts.odb
LAYOUT_INPUTS_scan_hold = flow/scan_hold.tcl $(LAYOUT_CORNER_INPUTS) $(LAYOUT_SCAN_SDC) $(LAYOUT_DIR)/4_cts.odb
LAYOUT_INPUTS_route = flow/route.tcl flow/clock_roots.tcl $(LAYOUT_CORNER_INPUTS) $(LAYOUT_SCAN_SDC) $(LAYOUT_DIR)/4_2_scan_hold.odb
# The grade follows the hold ECO with a threshold recovery of its own
# and the ten-macro derivative with a setup recovery on its crossing paths
ECO_SCRIPTS = $(if $(filter dpd_491,$(LEVEL)),flow/eco_491.tcl flow/eco.tcl,$(if $(filter dpd_m10,$(LEVEL)),flow/eco_m10.tcl flow/eco.tcl,flow/eco.tcl))
LAYOUT_INPUTS_eco = $(ECO_SCRIPTS) flow/scan_balance.tcl $(LAYOUT_CORNER_INPUTS) $(LAYOUT_SCAN_SDC) $(LAYOUT_DIR)/5_route.odb
# The derivative, the grade and the ten-macro derivative choose their hclk tree's delay cell again
# on the routed layout, by the skew of the pairs between the trees in scan shift
# (flow/scan_balance.tcl). Revision B's tree is within the skew limit without it.
SCAN_BALANCE = $(if $(filter dpd_h3 dpd_491 dpd_m10,$(LEVEL)),1,0)
LAYOUT_SETTINGS_eco = SCAN_BALANCE=$(SCAN_BALANCE)
LAYOUT_INPUTS_finish = flow/finish.tcl flow/corners.tcl $(LAYOUT_DIR)/5_3_eco.odb
LAYOUT_INPUTS_gds = flow/gds.py $(LAYOUT_DIR)/6_final.def
LAYOUT_INPUTS_report_final = flow/report_final.tcl flow/report_clocks.tcl $(LAYOUT_CORNER_INPUTS) $(LAYOUT_SCAN_SDC) \
  $(LAYOUT_DIR)/6_final.odb $(LAYOUT_DIR)/6_final_ss.spef $(LAYOUT_DIR)/6_final_ff.spef

.PHONY: layout-cts layout-scan-hold layout-route layout-final layout-gds layout-clocks layout-final-report layout-route-check
layout: layout-gds layout-clocks layout-final-report layout-route-check
.PHONY: layout-eco layout-eco-check
layout: layout-eco-check
layout-eco: $(LAYOUT_DIR)/5_3_eco.odb
layout-cts: $(LAYOUT_DIR)/4_cts.odb
layout-scan-hold: $(LAYOUT_DIR)/4_2_scan_hold.odb
layout-route: $(LAYOUT_DIR)/5_route.odb
layout-final: $(LAYOUT_DIR)/6_final.odb
layout-gds: $(LAYOUT_DIR)/6_final.gds
layout-clocks: $(LAYOUT_DIR)/reports/4_cts_clocks.rpt
layout-final-report: $(LAYOUT_DIR)/reports/6_final.rpt

$(LAYOUT_DIR)/4_cts.odb: export CTS_ARGS := $(CTS_ARGS)
$(LAYOUT_DIR)/4_cts.odb: $(LAYOUT_DIR)/cts.md5
	$(call run_laypnr,cts,$(ROUTE_THREADS))
	@grep -aE '^(Clock tree|worst slack|tns|Design area)' $(LAYOUT_LOGS)/cts.log

# Repair hold in scan shift, whose constraints the other stages never read
$(LAYOUT_DIR)/4_2_scan_hold.odb: export SCAN_SDC_FILE := $(LAYOUT_SCAN_SDC)
$(LAYOUT_DIR)/4_2_scan_hold.odb: $(LAYOUT_DIR)/scan_hold.md5
	$(call run_laypnr,scan_hold,$(ROUTE_THREADS))
	@grep -aE '^(worst slack min|tns min)' $(LAYOUT_LOGS)/scan_hold.log

# Repair shift hold on the global routes too
$(LAYOUT_DIR)/5_route.odb: export SCAN_SDC_FILE := $(LAYOUT_SCAN_SDC)
$(LAYOUT_DIR)/5_route.odb: $(LAYOUT_DIR)/route.md5
	$(call run_laypnr,route,$(ROUTE_THREADS))
	@grep -aE '^(Global route|Detailed route|Design area)|GRT-9011|ANT-000' $(LAYOUT_LOGS)/route.log

# Lift hold margins on the routed layout with delay cells
$(LAYOUT_DIR)/5_3_eco.odb: export SCAN_SDC_FILE := $(LAYOUT_SCAN_SDC)
$(LAYOUT_DIR)/5_3_eco.odb: export SCAN_BALANCE := $(SCAN_BALANCE)
$(LAYOUT_DIR)/5_3_eco.odb: $(LAYOUT_DIR)/eco.md5
	$(call run_laypnr,eco,$(ROUTE_THREADS),$(firstword $(ECO_SCRIPTS)))
	@grep -aE '^(ECO( (before|after|detailed route)|:)|Threshold recovery|Setup recovery|Scan balance: (before|chosen|routed))' $(LAYOUT_LOGS)/eco.log

$(LAYOUT_DIR)/6_final.odb: $(LAYOUT_DIR)/finish.md5
	$(call run_laypnr,finish,$(ROUTE_THREADS))

# Each stage writes these with its database. The empty recipes make a dry run take them as
# rebuilt with the database, and a real run read their dates again.
$(LAYOUT_DIR)/4_cts.def: $(LAYOUT_DIR)/4_cts.odb ;
$(LAYOUT_DIR)/4_2_scan_hold.def: $(LAYOUT_DIR)/4_2_scan_hold.odb ;
$(LAYOUT_DIR)/5_route.def: $(LAYOUT_DIR)/5_route.odb ;
$(LAYOUT_DIR)/5_3_eco.def $(LAYOUT_DIR)/reports/5_3_eco.rpt: $(LAYOUT_DIR)/5_3_eco.odb ;
$(LAYOUT_DIR)/6_final.def $(LAYOUT_DIR)/6_final.v $(LAYOUT_DIR)/6_final_ss.spef $(LAYOUT_DIR)/6_final_ff.spef: \
  $(LAYOUT_DIR)/6_final.odb ;

# Fail on any violation that the router left. The count line is kept once it passes, so that a
# later dry run lists nothing and a failed check runs again.
layout-route-check: $(LAYOUT_DIR)/reports/route_check.txt
$(LAYOUT_DIR)/reports/route_check.txt: $(LAYOUT_DIR)/5_route.odb
	@mkdir -p $(@D) && rm -f $@
	@grep -aE '^Detailed route: [0-9]+ violations' $(LAYOUT_LOGS)/route.log
	@grep -aqE '^Detailed route: 0 violations' $(LAYOUT_LOGS)/route.log \
	  || { echo "Layout: the router left violations, see $(LAYOUT_DIR)/reports/5_2_route_drc.rpt"; exit 1; }
	@grep -aE '^Detailed route: 0 violations' $(LAYOUT_LOGS)/route.log > $@

# Fail on any violation that the ECO's routing left, or on a log without the count
layout-eco-check: $(LAYOUT_DIR)/reports/eco_check.txt
$(LAYOUT_DIR)/reports/eco_check.txt: $(LAYOUT_DIR)/5_3_eco.odb
	@mkdir -p $(@D) && rm -f $@
	@grep -aE '^ECO detailed route: [0-9]+ violations' $(LAYOUT_LOGS)/eco.log \
	  || { echo "Layout: no violation count in $(LAYOUT_LOGS)/eco.log"; exit 1; }
	@grep -aqE '^ECO detailed route: 0 violations' $(LAYOUT_LOGS)/eco.log \
	  || { echo "Layout: the ECO left routing violations, see $(LAYOUT_DIR)/reports/5_3_eco_drc.rpt"; exit 1; }
	@grep -aE '^ECO detailed route: 0 violations' $(LAYOUT_LOGS)/eco.log > $@

# Stream the GDS from the final DEF and the cells' own layouts
$(LAYOUT_DIR)/6_final.gds: $(LAYOUT_DIR)/gds.md5
	@mkdir -p $(LAYOUT_LOGS)
	PLATFORM_DIR=$(LAYOUT_PLATFORM) CAPTURE_MACRO=$(CAPTURE_MACRO) $(KLAYOUT) -zz -rd source=$(LAYOUT_DIR)/6_final.def -rd target=$@ \
	  -r flow/gds.py > $(LAYOUT_LOGS)/gds.log 2>&1 || { tail -20 $(LAYOUT_LOGS)/gds.log; exit 1; }
	@grep -E '^GDS: (top|cells)' $(LAYOUT_LOGS)/gds.log

# Measure insertion and skew, one corner a session
$(LAYOUT_DIR)/reports/4_cts_clocks.rpt: $(LAYOUT_DIR)/report_clocks.md5
	@mkdir -p $(@D) $(LAYOUT_LOGS)
	@status=0; for corner in ss ff; do \
	  $(LAYOUT_ENV) LAYOUT_DB=$(LAYOUT_DIR)/4_cts.odb CORNERS=$$corner \
	    $(LAYPNR) -threads $(STAGE_THREADS) -exit flow/report_clocks.tcl > $(LAYOUT_LOGS)/report_clocks_$$corner.log 2>&1 \
	    || status=1; \
	  grep -E '^(Insertion|Skew|Clocks)' $(LAYOUT_LOGS)/report_clocks_$$corner.log; \
	done; \
	if [ $$status -ne 0 ]; then echo "Layout: clock check failed"; exit 1; fi
	@cat $(LAYOUT_LOGS)/report_clocks_ss.log $(LAYOUT_LOGS)/report_clocks_ff.log > $@

# Time the routed layout from its SPEF, one mode and corner a session
$(LAYOUT_DIR)/reports/6_final.rpt: $(LAYOUT_DIR)/report_final.md5
	@mkdir -p $(@D) $(LAYOUT_LOGS)
	@status=0; for corner in ss ff; do \
	  $(LAYOUT_ENV) CORNERS=$$corner \
	    $(LAYPNR) -threads $(STAGE_THREADS) -exit flow/report_final.tcl > $(LAYOUT_LOGS)/report_final_$$corner.log 2>&1 \
	    || status=1; \
	  $(LAYOUT_ENV) LAYOUT_DB=$(LAYOUT_DIR)/6_final.odb SPEF_FILE=$(LAYOUT_DIR)/6_final_$$corner.spef CORNERS=$$corner \
	    $(LAYPNR) -threads $(STAGE_THREADS) -exit flow/report_clocks.tcl >> $(LAYOUT_LOGS)/report_final_$$corner.log 2>&1 \
	    || status=1; \
	  grep -aE '^(Utilization|Setup|Hold|Insertion|Skew|Clocks)' $(LAYOUT_LOGS)/report_final_$$corner.log; \
	  $(LAYOUT_ENV) SDC_FILE=$(LAYOUT_SCAN_SDC) CORNERS=$$corner \
	    $(LAYPNR) -threads $(STAGE_THREADS) -exit flow/report_final.tcl > $(LAYOUT_LOGS)/report_final_scan_$$corner.log 2>&1 \
	    || status=1; \
	  grep -aE '^(Setup|Hold)' $(LAYOUT_LOGS)/report_final_scan_$$corner.log | sed 's/^/Scan shift: /'; \
	done; \
	if [ $$status -ne 0 ]; then echo "Layout: final timing report failed"; exit 1; fi
	@cat $(LAYOUT_LOGS)/report_final_ss.log $(LAYOUT_LOGS)/report_final_ff.log \
	  $(LAYOUT_LOGS)/report_final_scan_ss.log $(LAYOUT_LOGS)/report_final_scan_ff.log > $@

# Tabulate insertion and skew of the routed trees in both modes, one mode and corner a session
# Release 3.5 holds the grade's views; revision B, dpd_h3 and dpd_m10 are release 3.4's. Each
# level's views stand in a folder of their own.
LEVEL_RELEASE = $(if $(filter dpd_491,$(LEVEL)),3.5,3.4)
LEVEL_VIEWS = views/$(LEVEL_RELEASE)/$(LEVEL)
CLOCK_TABLE_RELEASE = $(LEVEL_RELEASE)
CLOCK_TABLE ?= runs/clock-table-$(CLOCK_TABLE_RELEASE)$(if $(filter dpd,$(LEVEL)),,-$(LEVEL)).txt
CLOCK_TABLE_DIR ?= $(LAYOUT_DIR)/clocks
.PHONY: clock-table
clock-table: $(CLOCK_TABLE)
$(CLOCK_TABLE): flow/clock_table.tcl flow/clock_table_scan.tcl flow/clock_table.py $(LAYOUT_CORNER_INPUTS) \
  $(LAYOUT_SCAN_SDC) $(LAYOUT_DIR)/6_final.odb $(LAYOUT_DIR)/6_final_ss.spef $(LAYOUT_DIR)/6_final_ff.spef
	@mkdir -p $(CLOCK_TABLE_DIR)
	@status=0; for corner in ss ff; do \
	  $(LAYOUT_ENV) LAYOUT_DB=$(LAYOUT_DIR)/6_final.odb SPEF_FILE=$(LAYOUT_DIR)/6_final_$$corner.spef CORNERS=$$corner \
	    CLOCK_TABLE_FILE=$(CLOCK_TABLE_DIR)/clocks_$$corner.tsv \
	    $(LAYPNR) -threads $(STAGE_THREADS) -exit flow/clock_table.tcl > $(CLOCK_TABLE_DIR)/clock_table_$$corner.log 2>&1 \
	    || status=1; \
	  grep -aE '^(Insertion|Skew|Clocks|FAIL|Error)' $(CLOCK_TABLE_DIR)/clock_table_$$corner.log; \
	  $(LAYOUT_ENV) LAYOUT_DB=$(LAYOUT_DIR)/6_final.odb SPEF_FILE=$(LAYOUT_DIR)/6_final_$$corner.spef CORNERS=$$corner \
	    SDC_FILE=$(LAYOUT_SCAN_SDC) CLOCK_TABLE_MODE=scan_shift CLOCK_TABLE_FILE=$(CLOCK_TABLE_DIR)/scan_clocks_$$corner.tsv \
	    $(LAYPNR) -threads $(STAGE_THREADS) -exit flow/clock_table.tcl > $(CLOCK_TABLE_DIR)/scan_clock_table_$$corner.log 2>&1 \
	    || status=1; \
	  grep -aE '^(Clock pins|Insertion|Lockup|Skew|Clocks|FAIL|Error)' $(CLOCK_TABLE_DIR)/scan_clock_table_$$corner.log; \
	done; \
	if [ $$status -ne 0 ]; then echo "Layout: clock table failed, logs in $(CLOCK_TABLE_DIR)"; exit 1; fi
	$(PYTHON) flow/clock_table.py --command "make clock-table" -o $@ \
	  $(CLOCK_TABLE_DIR)/clocks_ss.tsv $(CLOCK_TABLE_DIR)/clocks_ff.tsv \
	  --scan $(CLOCK_TABLE_DIR)/scan_clocks_ss.tsv $(CLOCK_TABLE_DIR)/scan_clocks_ff.tsv

# Show that the scan shift table fails on a bad input: a copy of the routed layout with three
# delay cells ahead of one chain flop's clock pin must fail at both corners, on a chain pair that
# names that flop
CLOCK_FAULT_DIR ?= $(LAYOUT_DIR)/clocks_fault
.PHONY: check-clock-table-fault
check-clock-table-fault: flow/clock_table_fault.tcl flow/clock_table.tcl flow/clock_table_scan.tcl $(LAYOUT_DIR)/6_final.odb \
  $(LAYOUT_DIR)/6_final_ss.spef $(LAYOUT_DIR)/6_final_ff.spef
	@rm -rf $(CLOCK_FAULT_DIR) && mkdir -p $(CLOCK_FAULT_DIR)
	@$(LAYOUT_ENV) LAYOUT_DB=$(LAYOUT_DIR)/6_final.odb FAULT_DB=$(CLOCK_FAULT_DIR)/6_final_fault.odb \
	  $(LAYPNR) -threads $(STAGE_THREADS) -exit flow/clock_table_fault.tcl > $(CLOCK_FAULT_DIR)/fault.log 2>&1 \
	  || { tail -5 $(CLOCK_FAULT_DIR)/fault.log; exit 1; }
	@grep -a '^Clock table fault' $(CLOCK_FAULT_DIR)/fault.log
	@victim=$$(sed -n 's/^Clock table fault: .* ahead of \(.*\)$$/\1/p' $(CLOCK_FAULT_DIR)/fault.log); \
	if [ -z "$$victim" ]; then echo "Clock table fault: no flop named in $(CLOCK_FAULT_DIR)/fault.log"; exit 1; fi; \
	for corner in ss ff; do \
	  log=$(CLOCK_FAULT_DIR)/scan_clock_table_$$corner.log; \
	  if $(LAYOUT_ENV) LAYOUT_DB=$(CLOCK_FAULT_DIR)/6_final_fault.odb SPEF_FILE=$(LAYOUT_DIR)/6_final_$$corner.spef \
	      CORNERS=$$corner SDC_FILE=$(LAYOUT_SCAN_SDC) CLOCK_TABLE_MODE=scan_shift \
	      CLOCK_TABLE_FILE=$(CLOCK_FAULT_DIR)/scan_clocks_$$corner.tsv \
	      $(LAYPNR) -threads $(STAGE_THREADS) -exit flow/clock_table.tcl > $$log 2>&1; then \
	    echo "Clock table fault: the table passed the bad layout at $$corner"; exit 1; fi; \
	  grep -a '^Skew scan_clk chain' $$log; \
	  if ! grep -aF "FAIL: skew scan_clk chain neighbours" $$log | grep -qF "$$victim"; then \
	    echo "Clock table fault: no chain failure naming $$victim at $$corner, see $$log"; exit 1; fi; \
	  if ! grep -aqE "^Clocks $$corner scan shift: [0-9]+ FAIL" $$log; then \
	    echo "Clock table fault: the table did not end with its verdict at $$corner, see $$log"; exit 1; fi; \
	  echo "Clock table fault: $$corner fails on the chain pair of $$victim, as it should"; \
	done

# Time scan_clk in scan shift, one corner a session
SCAN_CLOCK_DIR ?= $(LAYOUT_DIR)/scan_clock
.PHONY: scan-clock
scan-clock: $(LAYOUT_DIR)/6_final.odb $(LAYOUT_DIR)/6_final_ss.spef $(LAYOUT_DIR)/6_final_ff.spef flow/scan_clock.tcl
	@mkdir -p $(SCAN_CLOCK_DIR)
	@status=0; for corner in ss ff; do \
	  $(LAYOUT_ENV) LAYOUT_DB=$(LAYOUT_DIR)/6_final.odb SPEF_FILE=$(LAYOUT_DIR)/6_final_$$corner.spef SDC_FILE=$(LAYOUT_SCAN_SDC) \
	    CORNERS=$$corner $(LAYPNR) -threads $(STAGE_THREADS) -exit flow/scan_clock.tcl > $(SCAN_CLOCK_DIR)/scan_clock_$$corner.log 2>&1 \
	    || { tail -5 $(SCAN_CLOCK_DIR)/scan_clock_$$corner.log; status=1; }; \
	  grep -a '^Scan clock' $(SCAN_CLOCK_DIR)/scan_clock_$$corner.log; \
	done; \
	if [ $$status -ne 0 ]; then echo "Layout: scan clock report failed, logs in $(SCAN_CLOCK_DIR)"; exit 1; fi

# Hand-off views of the block
VIEWS_DIR = $(LAYOUT_DIR)/views
VIEW_CELL = $(LEVEL)
VIEW_MODELS = $(VIEWS_DIR)/$(VIEW_CELL)_ss.lib $(VIEWS_DIR)/$(VIEW_CELL)_tt.lib $(VIEWS_DIR)/$(VIEW_CELL)_ff.lib \
  $(VIEWS_DIR)/$(VIEW_CELL)_scan_shift_ss.lib
VIEW_LARGE = $(VIEWS_DIR)/$(VIEW_CELL).gds $(VIEWS_DIR)/$(VIEW_CELL)_ss.spef $(VIEWS_DIR)/$(VIEW_CELL)_tt.spef \
  $(VIEWS_DIR)/$(VIEW_CELL)_ff.spef $(VIEWS_DIR)/$(VIEW_CELL).def $(VIEWS_DIR)/$(VIEW_CELL).v \
  $(VIEWS_DIR)/$(VIEW_CELL)_func.sdc $(VIEWS_DIR)/$(VIEW_CELL)_scan_shift.sdc
LAYOUT_VIEWS = $(VIEWS_DIR)/$(VIEW_CELL).lef $(VIEW_MODELS) $(VIEW_LARGE)

# The derivative's flat netlist must share no module name with revision B's, the grade's with
# either, and the ten-macro derivative's with any of the three
VIEWS_OTHER_NETLIST = $(if $(filter dpd_h3,$(LEVEL)),build/layout/views/dpd.v) \
  $(if $(filter dpd_491,$(LEVEL)),build/layout/views/dpd.v build/dpd_h3/layout/views/dpd_h3.v) \
  $(if $(filter dpd_m10,$(LEVEL)),build/layout/views/dpd.v build/dpd_h3/layout/views/dpd_h3.v \
    build/dpd_491/layout/views/dpd_491.v)

.PHONY: views
views: $(LAYOUT_VIEWS) $(VIEWS_OTHER_NETLIST)
	$(PYTHON) flow/check_views.py $(VIEWS_DIR) --top $(VIEW_CELL) $(addprefix --other ,$(VIEWS_OTHER_NETLIST))
	$(PYTHON) flow/check_view_clocks.py $(VIEWS_DIR)/$(VIEW_CELL)_func.sdc $(LAYOUT_SDC)
	$(PYTHON) flow/check_view_clocks.py $(VIEWS_DIR)/$(VIEW_CELL)_scan_shift.sdc $(LAYOUT_SCAN_SDC)

$(VIEWS_DIR)/$(VIEW_CELL).lef: $(LAYOUT_DIR)/6_final.odb flow/abstract.tcl flow/lef_pin_order.py flow/view_title.py
	@mkdir -p $(@D) $(LAYOUT_LOGS)
	@echo "Views: abstract, log $(LAYOUT_LOGS)/views_abstract.log"
	@$(LAYOUT_ENV) VIEW_FILE=$@ $(LAYPNR) -threads $(STAGE_THREADS) -exit flow/abstract.tcl \
	  > $(LAYOUT_LOGS)/views_abstract.log 2>&1 || { tail -20 $(LAYOUT_LOGS)/views_abstract.log; exit 1; }
	@$(PYTHON) flow/lef_pin_order.py $@
	@$(PYTHON) flow/view_title.py $@ "$(VIEW_CELL) abstract, written by make views (flow/abstract.tcl)"

# Time the models without the boundary driver, which would be counted into every arc
$(LAYOUT_DIR)/views_model.sdc: $(LAYOUT_SDC)
	@mkdir -p $(@D)
	sed '/^set_driving_cell/d' $< > $@

$(LAYOUT_DIR)/views_model_scan_shift.sdc: $(LAYOUT_SCAN_SDC)
	@mkdir -p $(@D)
	sed '/^set_driving_cell/d' $< > $@

# The kit has one set of extraction rules, so the typical corner takes the same extraction as SS and FF
$(LAYOUT_DIR)/6_final_tt.spef: $(LAYOUT_DIR)/6_final_ss.spef
	cp $< $@

# Write one model: mode, corner, constraints
VIEW_MODEL_INPUTS = $(LAYOUT_DIR)/6_final.odb flow/timing_model.tcl flow/corners.tcl flow/parasitics.tcl flow/view_title.py
define run_timing_model
	@mkdir -p $(@D) $(LAYOUT_LOGS)
	@echo "Views: timing model $(1) $(2), log $(LAYOUT_LOGS)/views_model_$(1)_$(2).log"
	@$(LAYOUT_ENV) SDC_FILE=$(3) CORNERS=$(2) VIEW_FILE=$@ \
	  $(LAYPNR) -threads $(STAGE_THREADS) -exit flow/timing_model.tcl > $(LAYOUT_LOGS)/views_model_$(1)_$(2).log 2>&1 \
	  || { tail -20 $(LAYOUT_LOGS)/views_model_$(1)_$(2).log; exit 1; }
	@$(PYTHON) flow/view_title.py $@ "$(VIEW_CELL) timing model of the $(1) mode at the $(2) corner, written by make views (flow/timing_model.tcl)"
endef

# Write each mode and corner's model in a session of its own
$(VIEWS_DIR)/$(VIEW_CELL)_scan_shift_ss.lib: $(LAYOUT_DIR)/6_final_ss.spef $(LAYOUT_DIR)/views_model_scan_shift.sdc $(VIEW_MODEL_INPUTS)
	$(call run_timing_model,scan_shift,ss,$(LAYOUT_DIR)/views_model_scan_shift.sdc)

$(VIEWS_DIR)/$(VIEW_CELL)_%.lib: $(LAYOUT_DIR)/6_final_%.spef $(LAYOUT_DIR)/views_model.sdc $(VIEW_MODEL_INPUTS)
	$(call run_timing_model,func,$*,$(LAYOUT_DIR)/views_model.sdc)

$(VIEWS_DIR)/$(VIEW_CELL)_%.spef: $(LAYOUT_DIR)/6_final_%.spef
	@mkdir -p $(@D)
	cp $< $@

# Write each mode's constraints from the timer, so that the port budgets name their registers
# The functional view takes the level's own constraints, since the grade's clock periods are not revision B's.
VIEW_SDC_INPUTS = $(LAYOUT_DIR)/6_final.odb $(LAYOUT_DIR)/6_final_ss.spef flow/write_constraints.tcl flow/corners.tcl \
  flow/parasitics.tcl

# Write one mode's constraints: mode, constraints
define write_view_constraints
	@mkdir -p $(@D) $(LAYOUT_LOGS)
	@$(LAYOUT_ENV) SDC_FILE=$(2) CORNERS=ss VIEW_FILE=$@ VIEW_MODE=$(1) \
	  $(LAYPNR) -threads $(STAGE_THREADS) -exit flow/write_constraints.tcl > $(LAYOUT_LOGS)/views_sdc_$(1).log 2>&1 \
	  || { tail -20 $(LAYOUT_LOGS)/views_sdc_$(1).log; exit 1; }
endef

$(VIEWS_DIR)/$(VIEW_CELL)_func.sdc: $(LAYOUT_SDC) $(VIEW_SDC_INPUTS)
	$(call write_view_constraints,func,$(LAYOUT_SDC))

$(VIEWS_DIR)/$(VIEW_CELL)_scan_shift.sdc: $(LAYOUT_SCAN_SDC) $(VIEW_SDC_INPUTS)
	$(call write_view_constraints,scan_shift,$(LAYOUT_SCAN_SDC))

$(VIEWS_DIR)/$(VIEW_CELL).v: $(LAYOUT_DIR)/6_final.v
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(VIEW_CELL).def: $(LAYOUT_DIR)/6_final.def
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(VIEW_CELL).gds: $(LAYOUT_DIR)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

# Check the models against the flat routed timing, one mode and corner a session
LIBERTY_MODELS ?= $(LEVEL_VIEWS)
LIBERTY_CHECK_DIR = $(LAYOUT_DIR)/liberty
LIBERTY_FLAT = $(LIBERTY_CHECK_DIR)/flat_func_ss.txt $(LIBERTY_CHECK_DIR)/flat_func_tt.txt \
  $(LIBERTY_CHECK_DIR)/flat_func_ff.txt $(LIBERTY_CHECK_DIR)/flat_scan_shift_ss.txt
LIBERTY_FLAT_INPUTS = $(LAYOUT_DIR)/6_final.odb flow/liberty_timing.tcl flow/corners.tcl flow/parasitics.tcl

# The flat sessions set their own zero input delays, so the constraints' port budgets are dropped
$(LIBERTY_CHECK_DIR)/func.sdc: $(LAYOUT_DIR)/views_model.sdc
	@mkdir -p $(@D)
	sed '/^set_input_delay/d' $< > $@

$(LIBERTY_CHECK_DIR)/scan_shift.sdc: $(LAYOUT_DIR)/views_model_scan_shift.sdc
	@mkdir -p $(@D)
	sed '/^set_input_delay/d' $< > $@

# Time one mode and corner flat: mode, corner
define run_liberty_timing
	@mkdir -p $(@D) $(LAYOUT_LOGS)
	@echo "Liberty check: flat timing $(1) $(2), log $(LAYOUT_LOGS)/liberty_$(1)_$(2).log"
	@$(LAYOUT_ENV) MODE=$(1) CORNERS=$(2) SDC_FILE=$(LIBERTY_CHECK_DIR)/$(1).sdc \
	  SPEF_FILE=$(LAYOUT_DIR)/6_final_$(2).spef FLAT_FILE=$@ \
	  $(LAYPNR) -threads $(STAGE_THREADS) -exit flow/liberty_timing.tcl > $(LAYOUT_LOGS)/liberty_$(1)_$(2).log 2>&1 \
	  || { tail -20 $(LAYOUT_LOGS)/liberty_$(1)_$(2).log; exit 1; }
endef

$(LIBERTY_CHECK_DIR)/flat_scan_shift_ss.txt: $(LIBERTY_CHECK_DIR)/scan_shift.sdc $(LAYOUT_DIR)/6_final_ss.spef $(LIBERTY_FLAT_INPUTS)
	$(call run_liberty_timing,scan_shift,ss)

$(LIBERTY_CHECK_DIR)/flat_func_%.txt: $(LIBERTY_CHECK_DIR)/func.sdc $(LAYOUT_DIR)/6_final_%.spef $(LIBERTY_FLAT_INPUTS)
	$(call run_liberty_timing,func,$*)

LIBERTY_CHECK_RECORD ?= runs/liberty-check-$(LEVEL_RELEASE)$(if $(filter dpd,$(LEVEL)),,-$(LEVEL)).txt
.PHONY: check-liberty
check-liberty: $(LIBERTY_FLAT)
	@set -o pipefail; \
	{ echo "# Written by make check-liberty, models from $(LIBERTY_MODELS), flat timing from $(LIBERTY_CHECK_DIR)"; \
	  $(PYTHON) flow/check_liberty.py $(LIBERTY_MODELS) $(LIBERTY_CHECK_DIR) --cell $(VIEW_CELL); } | tee $(LIBERTY_CHECK_RECORD)

# Closure record by class, one mode and corner a session
# The TT session reads the SS SPEF, because the kit has one set of extraction rules. The
# routed layout is built when it is missing, and otherwise read as it stands, so that a
# changed constraint file is timed on the same layout.
CLOSURE_DIR ?= $(LAYOUT_DIR)/closure
CLOSURE_MODES ?= func scan_shift
CLOSURE_CORNERS ?= ss ff tt
CLOSURE_EXCERPT ?=
CLOSURE_AGAINST ?= $(if $(filter dpd,$(LEVEL)),runs/closure-1.1-database.tsv,runs/closure-2.0-database$(if $(filter dpd_491 dpd_m10,$(LEVEL)),-$(LEVEL)).tsv)
# A level's note on its record, where one is committed, goes into the record as a section
CLOSURE_NOTE ?= $(wildcard runs/closure-note-$(LEVEL).txt)

CLOSURE_LAYOUT = $(if $(wildcard $(LAYOUT_DIR)/6_final.odb $(LAYOUT_DIR)/6_final_ss.spef $(LAYOUT_DIR)/6_final_ff.spef),,\
  $(LAYOUT_DIR)/6_final.odb $(LAYOUT_DIR)/6_final_ss.spef $(LAYOUT_DIR)/6_final_ff.spef)

.PHONY: closure
closure: $(CLOSURE_LAYOUT)
	@mkdir -p $(CLOSURE_DIR)
	@status=0; for mode in $(CLOSURE_MODES); do for corner in $(CLOSURE_CORNERS); do \
	  spef=$(LAYOUT_DIR)/6_final_$$([ $$corner = tt ] && echo ss || echo $$corner).spef; \
	  echo "Closure: $$mode $$corner, log $(CLOSURE_DIR)/$${mode}_$$corner.log"; \
	  rm -f $(CLOSURE_DIR)/$${mode}_$$corner.tsv; \
	  $(LAYOUT_ENV) SDC_FILE=$$([ $$mode = func ] && echo $(FUNC_SDC) || echo constraints/dpd_$$mode.sdc) SPEF_FILE=$$spef CORNERS=$$corner CLOSURE_MODE=$$mode \
	    CLOSURE_FILE=$(CLOSURE_DIR)/$${mode}_$$corner.tsv \
	    $(LAYPNR) -threads $(STAGE_THREADS) -exit flow/closure_report.tcl > $(CLOSURE_DIR)/$${mode}_$$corner.log 2>&1 \
	    || { tail -5 $(CLOSURE_DIR)/$${mode}_$$corner.log; echo "Closure: $$mode $$corner session failed"; status=1; }; \
	done; done; \
	$(PYTHON) flow/closure_record.py $(CLOSURE_DIR) --modes $(CLOSURE_MODES) --corners $(CLOSURE_CORNERS) \
	  $(if $(CLOSURE_EXCERPT),--excerpt $(CLOSURE_EXCERPT)) $(if $(CLOSURE_AGAINST),--against $(CLOSURE_AGAINST)) $(if $(CLOSURE_NOTE),--note $(CLOSURE_NOTE)) \
	  $(if $(filter-out fakeram_256x64,$(CAPTURE_MACRO)),--capture-macro $(CAPTURE_MACRO)) || status=1; \
	exit $$status

# Check the spare cells and list them, in each mode a session
SPARE_DIR ?= $(LAYOUT_DIR)/spares
SPARE_LIST ?= $(SPARE_DIR)/spares.rst
SPARE_USED_FILE ?=
.PHONY: spare-list
spare-list: $(LAYOUT_DIR)/6_final.odb flow/spare_report.tcl flow/spare_list.py flow/corners.tcl
	@mkdir -p $(SPARE_DIR)
	@for mode in func scan_shift; do \
	  echo "Spares: $$mode mode, log $(SPARE_DIR)/spares_$$mode.log"; \
	  $(LAYOUT_ENV) SDC_FILE=$$([ $$mode = func ] && echo $(FUNC_SDC) || echo constraints/dpd_$$mode.sdc) CORNERS=ss SPARE_FILE=$(SPARE_DIR)/spares_$$mode.tsv \
	    SPARE_USED_FILE=$(SPARE_USED_FILE) \
	    $(LAYPNR) -threads $(STAGE_THREADS) -exit flow/spare_report.tcl > $(SPARE_DIR)/spares_$$mode.log 2>&1 \
	    || { grep -a '^FAIL' $(SPARE_DIR)/spares_$$mode.log | head -20; tail -3 $(SPARE_DIR)/spares_$$mode.log; exit 1; }; \
	  grep -a '^Spares' $(SPARE_DIR)/spares_$$mode.log; \
	done
	$(PYTHON) flow/spare_list.py $(SPARE_DIR)/spares_func.tsv $(SPARE_LIST)

# Stamp rules, one for each LAYOUT_INPUTS_ variable. A stage is checked regardless when its
# record (input list, settings and router) differs from its stamp's or its md5 list is missing.
define layout_stamp
$(LAYOUT_DIR)/$(1).checked: $(LAYOUT_INPUTS_$(1)) $(LAYPNR_PATH)
ifneq ($$(call layout_record,$(1)),$$(file <$(LAYOUT_DIR)/$(1).checked))
$(LAYOUT_DIR)/$(1).checked: layout-force
endif
ifeq ($$(wildcard $(LAYOUT_DIR)/$(1).md5),)
$(LAYOUT_DIR)/$(1).checked: layout-force
endif
endef
$(foreach stage,$(patsubst LAYOUT_INPUTS_%,%,$(filter LAYOUT_INPUTS_%,$(.VARIABLES))),$(eval $(call layout_stamp,$(stage))))
