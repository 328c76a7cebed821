# Campobasso-DPD build

SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
SIGNOFF ?= signoff
# Cores for each sign-off run, pinned so that a run repeats; CI gives each level its own share, since
# four levels' benches and mutants at the default of every core oversubscribed the machine, and one
# mutant run then failed to start ("Text file busy" from the sign-off's own script)
SIGNOFF_THREADS ?= 8
SIGNOFF_RUN = $(SIGNOFF) run -j $(SIGNOFF_THREADS)

.PHONY: all ci cases check-cases test-model bench early check-floorplan check-vt power-sources pin-list ir-corners signoff clean

all: synth layout

# Level: revision B (dpd), the three-channel derivative (make LEVEL=dpd_h3), the
# 491.52 Msample/s grade (make LEVEL=dpd_491) or the ten-macro derivative (make LEVEL=dpd_m10)
# Revision B keeps the build folders of its release, and the others build under build/LEVEL.
LEVEL ?= dpd
ifeq ($(LEVEL),dpd)
LEVEL_BUILD = build
LEVEL_HIDDEN = 6
else ifeq ($(LEVEL),dpd_h3)
LEVEL_BUILD = build/dpd_h3
LEVEL_HIDDEN = 3
else ifeq ($(LEVEL),dpd_491)
LEVEL_BUILD = build/dpd_491
LEVEL_HIDDEN = 6
LEVEL_PIPELINE = 1
else ifeq ($(LEVEL),dpd_m10)
LEVEL_BUILD = build/dpd_m10
LEVEL_HIDDEN = 6
LEVEL_PAIRS_PER_WORD = 8
else
$(error LEVEL must be dpd, dpd_h3, dpd_491 or dpd_m10, not $(LEVEL))
endif
DESIGN_JSON = $(if $(filter dpd,$(LEVEL)),design.json,design_$(LEVEL).json)
SIGNOFF_CONFIG = signoff/$(LEVEL).toml
LEVEL_DEFINES = +define+DPD_TOP=$(LEVEL) +define+DPD_HIDDEN=$(LEVEL_HIDDEN) $(if $(LEVEL_PIPELINE),+define+DPD_PIPELINE=$(LEVEL_PIPELINE)) \
  $(if $(LEVEL_PAIRS_PER_WORD),+define+DPD_PAIRS_PER_WORD=$(LEVEL_PAIRS_PER_WORD))

# The grade has functional constraints of its own, for its clock periods; the scan shift
# mode does not depend on them
FUNC_SDC = constraints/$(if $(filter dpd_491,$(LEVEL)),dpd_491,dpd)_func.sdc
SYNTH_SDC = $(FUNC_SDC)
LAYOUT_SDC = $(FUNC_SDC)

include tools/synth.mk
include tools/layout.mk
include tools/sim.mk
include tools/gating.mk
include tools/equivalence.mk
include tools/verify.mk
include tools/release12.mk
include tools/capture.mk

# Reference model and bench vectors
# Revision B's vectors (six channels) stay in tests/cases, the derivative's in tests/cases_h3.
cases:
	$(PYTHON) model/make_cases.py
	$(PYTHON) model/make_cases.py --hidden 3

check-cases:
	@rm -rf build/cases && mkdir -p build/cases
	$(PYTHON) model/make_cases.py --out build/cases/hidden6
	@diff -r -q tests/cases build/cases/hidden6 && echo "cases: tests/cases matches the model at six channels"
	$(PYTHON) model/make_cases.py --hidden 3 --out build/cases/hidden3
	@diff -r -q tests/cases_h3 build/cases/hidden3 && echo "cases: tests/cases_h3 matches the model at three channels"

# The derivative's top and testbench, compared with their generators' output
.PHONY: check-generated
check-generated:
	$(PYTHON) rtl/make_dpd_h3.py --check
	$(PYTHON) tb/make_dpd_h3_tb.py --check
	$(PYTHON) rtl/make_dpd_491.py --check
	$(PYTHON) tb/make_dpd_491_tb.py --check
	$(PYTHON) rtl/make_dpd_m10.py --check
	$(PYTHON) tb/make_dpd_m10_tb.py --check

test-model:
	$(PYTHON) -m pytest -q tests/test_model.py

# Sign-off: lock, design and bench on the RTL, with coverage and mutants
bench:
	$(SIGNOFF_RUN) $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(LEVEL_BUILD)/signoff-bench

# Sign-off: constraints and taps on the placed design
early: $(LAYOUT_DIR)/3_place.def
	$(SIGNOFF_RUN) $(SIGNOFF_CONFIG) --early $(LAYOUT_DIR)/3_place.def --out $(LEVEL_BUILD)/signoff-early

# Floorplan and scan targets of the placed design
check-floorplan: $(LAYOUT_DIR)/3_place.def $(LAYOUT_DIR)/2_1_floorplan.def
	$(PYTHON) flow/check_floorplan.py $(LAYOUT_DIR)/3_place.def --floorplan $(LAYOUT_DIR)/2_1_floorplan.def $(FLOORPLAN_TARGETS)

# Outline and pins of the abstract against revision B's released one
# Revision B and the ten-macro derivative hold release 2.0's outline and pins, so that the chip
# floorplan takes either. The fault moves one pin by an M5 pitch and must fail the check.
ABSTRACT_REFERENCE = views/2.0/dpd.lef
.PHONY: check-abstract check-abstract-fault
check-abstract: $(VIEWS_DIR)/$(VIEW_CELL).lef
	$(PYTHON) flow/check_abstract.py $< $(ABSTRACT_REFERENCE)

check-abstract-fault: $(VIEWS_DIR)/$(VIEW_CELL).lef
	@mkdir -p $(LEVEL_BUILD)/abstract-fault
	$(PYTHON) tests/faults/lef_pin_moved.py $< $(LEVEL_BUILD)/abstract-fault/$(VIEW_CELL).lef
	@if $(PYTHON) flow/check_abstract.py $(LEVEL_BUILD)/abstract-fault/$(VIEW_CELL).lef $(ABSTRACT_REFERENCE) \
	  > $(LEVEL_BUILD)/abstract-fault/check.log 2>&1; then \
	  cat $(LEVEL_BUILD)/abstract-fault/check.log; echo "fault: lef_pin_moved passed the check"; exit 1; fi
	@grep -F 'FAIL pin ahb_haddr[3] shapes' $(LEVEL_BUILD)/abstract-fault/check.log \
	  || { cat $(LEVEL_BUILD)/abstract-fault/check.log; echo "fault: lef_pin_moved failed on another item"; exit 1; }
	@tail -1 $(LEVEL_BUILD)/abstract-fault/check.log
	@echo "fault: lef_pin_moved fails as it must"

# Feed points of the IR-drop analysis, from the routed grid
power-sources: $(LAYOUT_DIR)/6_final.def
	$(PYTHON) flow/power_sources.py $< signoff/$(LEVEL).power.toml

# Pin list of the routed layout, for the integration notes
pin-list: $(LAYOUT_DIR)/6_final.def $(LAYOUT_DIR)/6_final.v
	$(PYTHON) flow/pin_list.py $(LAYOUT_DIR)/6_final.def $(LAYOUT_DIR)/6_final.v $(PICTURE_FOLDER)/pins.rst

# List the large views, which stay build products, with their sizes and checksums
views: $(VIEWS_DIR)/MANIFEST.txt
$(VIEWS_DIR)/MANIFEST.txt: $(VIEW_LARGE) flow/views_manifest.py
	$(PYTHON) flow/views_manifest.py --command "make views" -o $@ $(VIEW_LARGE)

# Copy the abstract, the models and the manifest into views/RELEASE for commit
VIEWS_COMMIT ?= $(LEVEL_VIEWS)
.PHONY: views-release
views-release: views
	@mkdir -p $(VIEWS_COMMIT)
	cp $(VIEWS_DIR)/$(VIEW_CELL).lef $(VIEW_MODELS) $(VIEWS_DIR)/MANIFEST.txt $(VIEWS_COMMIT)/

# Static IR drop at the slow and fast corners
# The sign-off run takes its power at the typical corner, so each corner gets a copy of
# the configuration that names it.
IR_CONFIG ?= $(LEVEL)
IR_DIR ?= $(LEVEL_BUILD)/ir
ir-corners: $(LAYOUT_DIR)/6_final.def $(LAYOUT_DIR)/6_final.gds
	@mkdir -p $(IR_DIR)
	@for corner in SS FF; do \
	  cp signoff/$(IR_CONFIG).toml $(IR_DIR)/$(IR_CONFIG)_ir_$$corner.toml; \
	  printf '\n[power]\ncorner = "%s"\n' $$corner >> $(IR_DIR)/$(IR_CONFIG)_ir_$$corner.toml; \
	  $(SIGNOFF_RUN) $(IR_DIR)/$(IR_CONFIG)_ir_$$corner.toml --only power,ir --out $(IR_DIR)/$$corner || exit 1; \
	done

# SLVT share of the netlist
check-vt: $(LAYOUT_DIR)/6_final.v $(SYNTH_NETLIST)
	$(PYTHON) flow/count_vt.py $(LAYOUT_DIR)/6_final.v

# Paths from the raw core reset
# rst_core_n may reach the SRAM clock-gate enables and the macro pins only through a flop's data pin.
# The fault moves one macro gate's enable onto the reset synchronizer's set net and must fail on that pin.
RESET_PATHS_NETLIST ?= $(SYNTH_NETLIST)
RESET_PATHS_FINAL_NETLIST ?= $(LAYOUT_DIR)/6_final.v
RESET_PATHS_FAULT_DIR ?= $(LEVEL_BUILD)/reset-paths-fault
RESET_PATHS_FAULT_GATE ?= u_datapath.u_layer2.u_bank_b.u_clock_gate.u_cell
.PHONY: check-reset-paths check-reset-paths-final check-reset-paths-fault
check-reset-paths: $(RESET_PATHS_NETLIST)
	$(PYTHON) tests/reset_paths.py $<

check-reset-paths-final: $(RESET_PATHS_FINAL_NETLIST)
	$(PYTHON) tests/reset_paths.py $<

check-reset-paths-fault: $(RESET_PATHS_NETLIST)
	@rm -rf $(RESET_PATHS_FAULT_DIR) && mkdir -p $(RESET_PATHS_FAULT_DIR)
	@$(PYTHON) tests/faults/netlist_reset_reaches_macro.py $< $(RESET_PATHS_FAULT_DIR)/fault.v --gate '$(RESET_PATHS_FAULT_GATE)'
	@if $(PYTHON) tests/reset_paths.py $(RESET_PATHS_FAULT_DIR)/fault.v > $(RESET_PATHS_FAULT_DIR)/check.log 2>&1; then \
	  cat $(RESET_PATHS_FAULT_DIR)/check.log; echo "fault: netlist_reset_reaches_macro passed the check"; exit 1; fi
	@grep -A1 -F 'FAIL rst_core_n reaches $(RESET_PATHS_FAULT_GATE)/ENA (' $(RESET_PATHS_FAULT_DIR)/check.log \
	  || { tail -20 $(RESET_PATHS_FAULT_DIR)/check.log; echo "fault: netlist_reset_reaches_macro failed on another item"; exit 1; }
	@tail -1 $(RESET_PATHS_FAULT_DIR)/check.log
	@echo "fault: netlist_reset_reaches_macro fails as it must"

# Clocks of the hand-off constraints against the grade's own
# A sample of the grade's functional view must pass, and the same view with revision B's periods must
# fail on clk_core.
VIEW_CLOCKS_FAULT_DIR ?= $(LEVEL_BUILD)/view-clocks-fault
.PHONY: check-view-clocks-fault
check-view-clocks-fault:
	@mkdir -p $(VIEW_CLOCKS_FAULT_DIR)
	$(PYTHON) flow/check_view_clocks.py tests/views/dpd_491_func.sdc constraints/dpd_491_func.sdc
	@if $(PYTHON) flow/check_view_clocks.py tests/faults/view_491_func_rev_b.sdc constraints/dpd_491_func.sdc \
	  > $(VIEW_CLOCKS_FAULT_DIR)/check.log 2>&1; then \
	  cat $(VIEW_CLOCKS_FAULT_DIR)/check.log; echo "fault: view_491_func_rev_b passed the check"; exit 1; fi
	@grep -F 'FAIL clock clk_core period 678.1680 in the view, 508.6260 in dpd_491_func.sdc' $(VIEW_CLOCKS_FAULT_DIR)/check.log \
	  || { cat $(VIEW_CLOCKS_FAULT_DIR)/check.log; echo "fault: view_491_func_rev_b failed on another item"; exit 1; }
	@tail -1 $(VIEW_CLOCKS_FAULT_DIR)/check.log
	@echo "fault: view_491_func_rev_b fails as it must"

# Everything CI runs, for the four levels side by side
# The model, the generated files, the proof and the unit tests do not depend on the level and run once.
# Each level then runs in its own build folder with CI_THREADS threads for every tool, so that the four
# stay within the machine's cores; the netlists and routed databases do not depend on the thread
# count. The views of the later levels are checked against the earlier levels' netlists once all
# four have ended, since each level's run builds only its own views.
CI_LEVEL = bench sim-reset-races gating-check gating-check-fault synth check-reset-paths check-reset-paths-fault layout \
  check-reset-paths-final check-floorplan spare-list early equivalence \
  equivalence-final sim-scan verify check-vt views check-liberty closure gating-check-netlist gating-check-netlist-fault \
  capture-test capture-test-fault $(if $(filter dpd dpd_m10,$(LEVEL)),check-abstract check-abstract-fault)
CI_LEVELS = dpd dpd_h3 dpd_491 dpd_m10
CI_THREADS ?= 3
CI_LOGS = build/ci
.PHONY: ci-level ci-levels
ci: test-model check-cases check-generated prove-scale prove-bias prove-start sim-units sim-units-boundary-fault \
  sim-rtl-faults check-view-clocks-fault
	$(MAKE) ci-levels

ci-levels:
	@mkdir -p $(CI_LOGS)
	@start=$$(date +%s); \
	for level in $(CI_LEVELS); do \
	  echo "ci: $$level on $(CI_THREADS) threads, log $(CI_LOGS)/$$level.log"; \
	  { $(MAKE) --no-print-directory LEVEL=$$level PLACE_THREADS=$(CI_THREADS) ROUTE_THREADS=$(CI_THREADS) \
	      STAGE_THREADS=$(CI_THREADS) SIM_THREADS=$(CI_THREADS) SYNTH_THREADS=$(CI_THREADS) \
	      EQUIVALENCE_THREADS=$(CI_THREADS) SIGNOFF_THREADS=$(CI_THREADS) VIEWS_OTHER_NETLIST= sim-divider sim-bench ci-level \
	      > $(CI_LOGS)/$$level.log 2>&1; result=$$?; echo $$result > $(CI_LOGS)/$$level.status; \
	    echo "ci: $$level ended with status $$result after $$(( ($$(date +%s) - start) / 60 )) minutes"; } & \
	done; \
	wait; \
	status=0; \
	for level in $(CI_LEVELS); do \
	  echo "ci: ---- $$level ----"; cat $(CI_LOGS)/$$level.log; \
	  if [ "$$(cat $(CI_LOGS)/$$level.status)" != 0 ]; then echo "ci: $$level FAILED"; status=1; fi; \
	done; \
	echo "ci: four levels in $$(( ($$(date +%s) - start) / 60 )) minutes"; \
	exit $$status
	$(MAKE) LEVEL=dpd_h3 views
	$(MAKE) LEVEL=dpd_491 views
	$(MAKE) LEVEL=dpd_m10 views

ci-level: $(CI_LEVEL)

# Whole sign-off; the views and the Liberty check's flat timing must exist for its rebuilt
# and faults checks
SIGNOFF_ARGS ?=
# The run starts without make's flags and without LEVEL, which make exports from its command line,
# since a fault's own make command would otherwise take this one's level
signoff: views check-liberty
	env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u MAKEOVERRIDES -u LEVEL $(SIGNOFF_RUN) $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS)

# Release: everything from an empty build folder, then the sign-off with its release bars
.PHONY: release distclean
# Each level's released routed database, against which the release compares its own: revision B,
# dpd_h3 and dpd_m10 of release 3.4, as CI built them on commit c8e287b's tree (run 55), and the grade
# of release 3.5, whose threshold recovery keeps the cells that drive a clock (run 62)
RELEASE_ODB_MD5_dpd = a9b7b342f4ffef45efbdb394609cd395
RELEASE_ODB_MD5_dpd_h3 = e9f3acb931c24ae821a2c466864bb91d
RELEASE_ODB_MD5_dpd_491 = a3a230bc264c7e9610c849225d79b9a6
RELEASE_ODB_MD5_dpd_m10 = dfbd7f921af8d577053804ceca485247
RELEASE_LEVELS = dpd dpd_h3 dpd_491 dpd_m10

release:
	@if [ -n "$$(ls -A build/ 2>/dev/null)" ]; then echo "Release: build/ must start empty, run make distclean"; exit 1; fi
	$(MAKE) LEVEL=dpd synth layout views check-liberty closure clock-table
	$(MAKE) LEVEL=dpd_h3 synth layout views check-liberty closure clock-table
	$(MAKE) LEVEL=dpd_491 synth layout views check-liberty closure clock-table
	$(MAKE) LEVEL=dpd_m10 synth layout views check-liberty closure clock-table
	@for level in $(RELEASE_LEVELS); do \
	  folder=$$([ $$level = dpd ] && echo build || echo build/$$level); \
	  sum=$$(md5sum < $$folder/layout/6_final.odb | cut -d' ' -f1); \
	  case $$level in dpd) was=$(RELEASE_ODB_MD5_dpd);; dpd_h3) was=$(RELEASE_ODB_MD5_dpd_h3);; \
	    dpd_491) was=$(RELEASE_ODB_MD5_dpd_491);; dpd_m10) was=$(RELEASE_ODB_MD5_dpd_m10);; esac; \
	  if [ "$$sum" = "$$was" ]; then echo "Release: $$level's routed database $$sum equals the released one"; \
	  else echo "Release: $$level's routed database $$sum differs from the released $$was"; fi; \
	done
	@for table in runs/clock-table-3.4.txt runs/clock-table-3.4-dpd_h3.txt runs/clock-table-3.5-dpd_491.txt \
	  runs/clock-table-3.4-dpd_m10.txt; do echo "Release: $$table"; cat $$table; done
	$(SIGNOFF_RUN) signoff/dpd.toml --release $(SIGNOFF_ARGS)
	$(SIGNOFF_RUN) signoff/dpd_h3.toml --release $(SIGNOFF_ARGS)
	$(SIGNOFF_RUN) signoff/dpd_491.toml --release $(SIGNOFF_ARGS)
	$(SIGNOFF_RUN) signoff/dpd_m10.toml --release $(SIGNOFF_ARGS)

distclean:
	find build/ -mindepth 1 -maxdepth 1 -exec rm -rf {} +

clean:
	rm -rf build/synth build/layout build/sim build/signoff* build/cases build/equivalence

# Proof that layer 1's switch start needs no phase term: a layer that sees the start in every phase
# of its slot sequences its coefficient sets exactly as one that sees it in phase 0 alone, at both
# sizes and on the grade (dpd_m10's surviving mutant 100 drops the term). The bad task, whose start
# comes in phase 1, must fail, which shows that the proof can.
.PHONY: prove-start
prove-start:
	@mkdir -p build/proofs
	@cp tests/proofs/start_phase.sby tests/proofs/start_phase.sv build/proofs/
	@cd build/proofs && sed -i 's|\.\./\.\./rtl/|$(CURDIR)/rtl/|; s|^start_phase.sv|$(CURDIR)/tests/proofs/start_phase.sv|' start_phase.sby
	@cd build/proofs && for task in layer1 layer1_h3 layer1_491; do \
	  sby -f start_phase.sby $$task > start_$$task.log 2>&1 && echo "Proof start $$task: PASS" \
	    || { echo "Proof start $$task: FAIL, see build/proofs/start_$$task.log"; exit 1; }; \
	done
	@cd build/proofs && sby -f start_phase.sby bad > start_bad.log 2>&1; \
	if grep -q 'DONE (FAIL' start_bad.log && grep -q 'Assert failed' start_bad.log; then echo "Proof start bad: fails as it must"; \
	else echo "Proof start bad: no counterexample, see build/proofs/start_bad.log"; exit 1; fi

# Proof that a bias constant register with its output inverted for every reader still gives the
# accumulator the true constant outside the core reset, at both sizes and in every layer (the
# derivative's surviving mutant 28 inverts bit 5 of layer 3's output 1). The read_only and
# during_reset tasks must fail, which shows that the proof can, and so must the grade's, whose
# bias register has no hold edge between its load and the preload.
.PHONY: prove-bias
prove-bias:
	@mkdir -p build/proofs
	@cp tests/proofs/bias_hold.sby tests/proofs/bias_shadow.sv build/proofs/
	@cd build/proofs && sed -i 's|\.\./\.\./rtl/|$(CURDIR)/rtl/|; s|^bias_shadow.sv|$(CURDIR)/tests/proofs/bias_shadow.sv|' bias_hold.sby
	@cd build/proofs && for task in layer3_h3 every_layer1_h3 every_layer2_h3 every_layer3_h3 every_layer1 every_layer2 every_layer3; do \
	  sby -f bias_hold.sby $$task > bias_$$task.log 2>&1 && echo "Proof bias $$task: PASS" \
	    || { echo "Proof bias $$task: FAIL, see build/proofs/bias_$$task.log"; exit 1; }; \
	done
	@cd build/proofs && for task in read_only_h3 during_reset_h3 layer3_491; do \
	  sby -f bias_hold.sby $$task > bias_$$task.log 2>&1; \
	  if grep -q 'DONE (FAIL' bias_$$task.log && grep -q 'Assert failed' bias_$$task.log; then echo "Proof bias $$task: fails as it must"; \
	  else echo "Proof bias $$task: no counterexample, see build/proofs/bias_$$task.log"; exit 1; fi; \
	done

# Proof that the scale sample register's enable is not seen at the layer's result
# The bad and during_reset tasks must fail, which shows that the proof can.
.PHONY: prove-scale
prove-scale:
	@mkdir -p build/proofs
	@cp tests/proofs/scale_sample.sby tests/proofs/scale_shadow.sv build/proofs/
	@cd build/proofs && sed -i 's|\.\./\.\./rtl/|$(CURDIR)/rtl/|; s|^scale_shadow.sv|$(CURDIR)/tests/proofs/scale_shadow.sv|' scale_sample.sby
	@cd build/proofs && for task in layer1 layer2 layer3 layer1_h3 layer2_h3 layer3_h3 layer1_491 layer2_491 layer3_491; do \
	  sby -f scale_sample.sby $$task > $$task.log 2>&1 && echo "Proof $$task: PASS" \
	    || { echo "Proof $$task: FAIL, see build/proofs/$$task.log"; exit 1; }; \
	done
	@cd build/proofs && for task in bad during_reset; do \
	  sby -f scale_sample.sby $$task > $$task.log 2>&1; \
	  if grep -q 'DONE (FAIL' $$task.log && grep -q 'Assert failed' $$task.log; then echo "Proof $$task: fails as it must"; \
	  else echo "Proof $$task: no counterexample, see build/proofs/$$task.log"; exit 1; fi; \
	done
