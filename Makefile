# Campobasso-DPD build

SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
SIGNOFF ?= signoff

.PHONY: all ci cases check-cases test-model bench early check-floorplan check-vt power-sources pin-list ir-corners signoff clean

all: synth layout

# Release 1.2 builds in a folder of its own
ECO_DIR ?= build/eco

include tools/synth.mk
include tools/layout.mk
include tools/sim.mk
include tools/equivalence.mk
include tools/eco.mk

# Reference model and bench vectors
cases:
	$(PYTHON) model/make_cases.py

check-cases:
	@mkdir -p build/cases
	$(PYTHON) model/make_cases.py --out build/cases
	@diff -r -q tests/cases build/cases && echo "cases: committed vectors match the model"

test-model:
	$(PYTHON) -m pytest -q tests/test_model.py

# Release 1.2 sources: copies of the locked RTL and testbench with the change applied
ECO_PATCHES = eco/rtl.patch eco/tb.patch
ECO_RTL := $(addprefix $(ECO_DIR)/,$(SYNTH_RTL))

.PHONY: eco-sources
eco-sources: $(ECO_DIR)/sources.stamp

$(ECO_DIR)/sources.stamp: $(ECO_PATCHES) $(SYNTH_RTL) tb/dpd_tb.sv
	@rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/tb && mkdir -p $(ECO_DIR)/tb
	@cp -r rtl $(ECO_DIR)/ && cp tb/dpd_tb.sv $(ECO_DIR)/tb/
	@for patch in $(ECO_PATCHES); do \
	  patch -s -p1 -d $(ECO_DIR) < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	@echo "eco: RTL and testbench patched in $(ECO_DIR)" && touch $@

$(ECO_RTL) $(ECO_DIR)/tb/dpd_tb.sv: $(ECO_DIR)/sources.stamp

# Synthesize the changed RTL, only as the reference for equivalence
.PHONY: eco-synth
eco-synth: eco-sources
	@$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_DIR)/synth SYNTH_RTL="$(ECO_RTL)"

# Sign-off: lock, design and bench on the RTL, with coverage and mutants
bench:
	$(SIGNOFF) run signoff/dpd.toml --only lock,design,bench,coverage,mutants --out build/signoff-bench

# Sign-off: constraints and taps on the placed design
early: build/layout/3_place.def
	$(SIGNOFF) run signoff/dpd.toml --early build/layout/3_place.def --out build/signoff-early

# Floorplan and scan targets of the placed design
check-floorplan: build/layout/3_place.def build/layout/2_1_floorplan.def
	$(PYTHON) flow/check_floorplan.py build/layout/3_place.def --floorplan build/layout/2_1_floorplan.def

# Feed points of the IR-drop analysis, from the routed grid
power-sources: build/layout/6_final.def
	$(PYTHON) flow/power_sources.py $< signoff/dpd.power.toml

# Pin list of the routed layout, for the integration notes
pin-list: $(LAYOUT_DIR)/6_final.def $(LAYOUT_DIR)/6_final.v
	$(PYTHON) flow/pin_list.py $(LAYOUT_DIR)/6_final.def $(LAYOUT_DIR)/6_final.v doc/pins.rst

# List the large views, which stay build products, with their sizes and checksums
views: $(VIEWS_DIR)/MANIFEST.txt
$(VIEWS_DIR)/MANIFEST.txt: $(VIEW_LARGE) flow/views_manifest.py
	$(PYTHON) flow/views_manifest.py --command "make views" -o $@ $(VIEW_LARGE)

# Copy the abstract, the models and the manifest into views/RELEASE for commit
VIEWS_COMMIT ?= views/1.1
.PHONY: views-release
views-release: views
	@mkdir -p $(VIEWS_COMMIT)
	cp $(VIEWS_DIR)/dpd.lef $(VIEW_MODELS) $(VIEWS_DIR)/MANIFEST.txt $(VIEWS_COMMIT)/

# Static IR drop at the slow and fast corners
# The sign-off run takes its power at the typical corner, so each corner gets a copy of
# the configuration that names it.
IR_CONFIG ?= dpd
IR_DIR ?= build/ir
ir-corners: $(LAYOUT_DIR)/6_final.def $(LAYOUT_DIR)/6_final.gds
	@mkdir -p $(IR_DIR)
	@for corner in SS FF; do \
	  cp signoff/$(IR_CONFIG).toml $(IR_DIR)/$(IR_CONFIG)_ir_$$corner.toml; \
	  printf '\n[power]\ncorner = "%s"\n' $$corner >> $(IR_DIR)/$(IR_CONFIG)_ir_$$corner.toml; \
	  $(SIGNOFF) run $(IR_DIR)/$(IR_CONFIG)_ir_$$corner.toml --only power,ir --out $(IR_DIR)/$$corner || exit 1; \
	done

# SLVT share of the netlist
check-vt: $(LAYOUT_DIR)/6_final.v $(SYNTH_NETLIST)
	$(PYTHON) flow/count_vt.py

# Everything CI runs, release 1.1 first and then the metal-only change of release 1.2
ci: test-model check-cases prove-scale sim sim-four-state-rtl bench synth layout check-floorplan spare-list early equivalence equivalence-final sim-four-state-netlist sim-scan check-vt views check-liberty closure \
  eco-synth eco-layout equivalence-eco sim-four-state-eco sim-scan-eco eco-spare-list bench-eco

# Sign-off: lock, design and bench of release 1.2 on its patched RTL and bench
.PHONY: bench-eco
bench-eco: eco-sources
	$(SIGNOFF) run signoff/dpd_eco.toml --only lock,design,bench --out build/signoff-bench-eco

# Release 1.2's layout, read by the layout rules in a make of its own
ECO_MAKE = $(MAKE) --no-print-directory LAYOUT_DIR=$(ECO_LAYOUT_DIR) LAYOUT_FROM=eco VIEWS_COMMIT=views/1.2 \
  LIBERTY_MODELS=views/1.2 LIBERTY_CHECK_RECORD=runs/liberty-check-1.2.txt CLOCK_TABLE=runs/clock-table-1.2.txt \
  CLOSURE_AGAINST=runs/closure-1.1.tsv CLOSURE_EXCERPT=runs/closure-record-1.2.txt \
  SPARE_USED_FILE=$(ECO_LAYOUT_DIR)/reports/eco_connections.tsv SPARE_LIST=doc/spares.rst \
  ROUTE_PICTURE=doc/layout_route.png CLOCK_PICTURE=doc/clock_trees.png IR_CONFIG=dpd_eco IR_DIR=$(ECO_DIR)/ir

.PHONY: eco eco-views eco-views-release eco-check-liberty eco-closure eco-clock-table eco-spare-list eco-pin-list \
  eco-report eco-pictures eco-ir-corners
eco: eco-synth eco-layout eco-report

eco-views eco-views-release eco-check-liberty eco-closure eco-clock-table eco-spare-list eco-pin-list \
  eco-ir-corners: eco-layout
	@$(ECO_MAKE) $(patsubst eco-%,%,$@)

eco-report: eco-layout
	@$(ECO_MAKE) layout-final-report

# Closure record of release 1.1 read back from its DEF, whose worst figures runs/closure-1.1.tsv holds
.PHONY: eco-base-closure
eco-base-closure: $(ECO_DIR)/base/6_final.odb
	@$(MAKE) --no-print-directory LAYOUT_DIR=$(ECO_DIR)/base LAYOUT_FROM=eco CLOSURE_AGAINST= closure

# Route and clock pictures of release 1.2; the placement and congestion pictures stay release 1.1's
eco-pictures: eco-layout
	@$(ECO_MAKE) doc/layout_route.png doc/clock_trees.png

# Whole sign-off of both releases; the views and the Liberty check's flat timing must exist
# for their rebuilt and faults checks
SIGNOFF_ARGS ?=
signoff: views check-liberty eco-views eco-check-liberty
	$(SIGNOFF) run signoff/dpd.toml $(SIGNOFF_ARGS)
	$(SIGNOFF) run signoff/dpd_eco.toml $(SIGNOFF_ARGS)

# Release: everything from an empty build folder, then both sign-offs with their release bars
.PHONY: release distclean
release:
	@if [ -n "$$(ls -A build/ 2>/dev/null)" ]; then echo "Release: build/ must start empty, run make distclean"; exit 1; fi
	$(MAKE) synth layout views check-liberty closure clock-table
	$(MAKE) eco-sources eco-synth eco-layout eco-views eco-check-liberty eco-closure eco-clock-table
	$(SIGNOFF) run signoff/dpd.toml --release $(SIGNOFF_ARGS)
	$(SIGNOFF) run signoff/dpd_eco.toml --release $(SIGNOFF_ARGS)

distclean:
	find build/ -mindepth 1 -maxdepth 1 -exec rm -rf {} +

clean:
	rm -rf build/synth build/layout build/sim build/signoff* build/cases build/equivalence

# Proof that the scale sample register's enable is not seen at the layer's result
# The bad and during_reset tasks must fail, which shows that the proof can.
.PHONY: prove-scale
prove-scale:
	@mkdir -p build/proofs
	@cp tests/proofs/scale_sample.sby tests/proofs/scale_shadow.sv build/proofs/
	@cd build/proofs && sed -i 's|\.\./\.\./rtl/|$(CURDIR)/rtl/|; s|^scale_shadow.sv|$(CURDIR)/tests/proofs/scale_shadow.sv|' scale_sample.sby
	@cd build/proofs && for task in layer1 layer2 layer3; do \
	  sby -f scale_sample.sby $$task > $$task.log 2>&1 && echo "Proof $$task: PASS" \
	    || { echo "Proof $$task: FAIL, see build/proofs/$$task.log"; exit 1; }; \
	done
	@cd build/proofs && for task in bad during_reset; do \
	  sby -f scale_sample.sby $$task > $$task.log 2>&1; \
	  if grep -q 'DONE (FAIL' $$task.log && grep -q 'Assert failed' $$task.log; then echo "Proof $$task: fails as it must"; \
	  else echo "Proof $$task: no counterexample, see build/proofs/$$task.log"; exit 1; fi; \
	done
