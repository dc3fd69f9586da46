# Padauk-RXE build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR := /tmp

FLOW := build/flow
THREADS ?= 4
YOSYS := yosys
OPENROAD := openroad -exit -no_init -threads $(THREADS)
OPENROAD_PYTHON := openroad -python -threads $(THREADS)
STAMP := python3 flow/stamp.py

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

.PHONY: all slice top slice-synth top-synth early early-slice early-top FORCE
all: slice top

# Physical flow, synthesis through placement
slice: $(FLOW)/rxe_slice/6_views.done $(FLOW)/rxe_slice/5_supply.txt
top: $(FLOW)/rxe_top/5_place.odb $(FLOW)/rxe_top/5_supply.txt
slice-synth: $(FLOW)/rxe_slice/1_synth.odb
top-synth: $(FLOW)/rxe_top/1_synth.odb

# Stages of one level
# Each stage runs when the key of its inputs changes: its scripts, its section of the
# level's settings and the key of the stage before it. Synthesis takes the RTL files that
# the level's design file lists, but not the bench entries beside them.
define level_flow
$(1)_DIR := $(FLOW)/$(1)
$(1)_RUN = LEVEL=$(1) TOP=$(1) OUT_DIR=$(FLOW)/$(1) BLOCK_DIR=$(FLOW) DESIGN_JSON=designs/$(1).json

$(FLOW)/$(1)/1_synth.key: $(4) FORCE
	@mkdir -p $$(@D)/logs
	@$(STAMP) $$@ flow/synth.tcl flow/synth_db.tcl flow/platform.tcl flow/settings/$(1).tcl:Synthesis \
	  $$(call design_files,$(1)) $(2)

$(FLOW)/$(1)/1_synth.odb: $(FLOW)/$(1)/1_synth.key
	$$($(1)_RUN) $(YOSYS) -c flow/synth.tcl > $$(@D)/logs/1_synth.log
	$$($(1)_RUN) $(OPENROAD) flow/synth_db.tcl 2>&1 | tee -a $$(@D)/logs/1_synth.log | grep '^Synthesized'

$(FLOW)/$(1)/2_floorplan.key: $(FLOW)/$(1)/1_synth.key FORCE
	@$(STAMP) $$@ $$< flow/floorplan/$(1).py flow/floorplan/layout.py flow/settings/$(1).tcl:Floorplan

$(FLOW)/$(1)/2_floorplan.odb: $(FLOW)/$(1)/2_floorplan.key | $(FLOW)/$(1)/1_synth.odb
	$$($(1)_RUN) $(OPENROAD_PYTHON) flow/floorplan/$(1).py > $$(@D)/logs/2_floorplan.log 2>&1
	@grep -E '^(Cells|Slice|Top) ' $$(@D)/logs/2_floorplan.log

$(FLOW)/$(1)/3_scan.key: $(FLOW)/$(1)/2_floorplan.key FORCE
	@$(STAMP) $$@ $$< flow/scan.py flow/floorplan/layout.py

$(FLOW)/$(1)/3_scan.odb: $(FLOW)/$(1)/3_scan.key | $(FLOW)/$(1)/2_floorplan.odb
	$$($(1)_RUN) $(OPENROAD_PYTHON) flow/scan.py > $$(@D)/logs/3_scan.log 2>&1
	@grep -E '^Scan flops' $$(@D)/logs/3_scan.log

$(FLOW)/$(1)/4_pdn.key: $(FLOW)/$(1)/3_scan.key FORCE
	@$(STAMP) $$@ $$< flow/pdn.tcl flow/grid/$(1).tcl flow/settings/$(1).tcl:Power\ grid

$(FLOW)/$(1)/4_pdn.odb: $(FLOW)/$(1)/4_pdn.key | $(FLOW)/$(1)/3_scan.odb
	$$($(1)_RUN) $(OPENROAD) flow/pdn.tcl > $$(@D)/logs/4_pdn.log 2>&1

$(FLOW)/$(1)/5_place.key: $(FLOW)/$(1)/4_pdn.key $(4) FORCE
	@$(STAMP) $$@ $$< flow/place.tcl flow/load.tcl flow/report.tcl \
	  flow/settings/$(1).tcl:Placement constraints/$(1)_func.sdc $(3)

$(FLOW)/$(1)/5_place.odb: $(FLOW)/$(1)/5_place.key | $(FLOW)/$(1)/4_pdn.odb
	$$($(1)_RUN) $(OPENROAD) flow/place.tcl > $$(@D)/logs/5_place.log 2>&1
	@cat $$(@D)/5_place.txt

# Stop on a supply pin that is off its net or off the grid
$(FLOW)/$(1)/5_supply.txt: $(FLOW)/$(1)/5_place.odb flow/supply.tcl
	DB=$$< $(OPENROAD) flow/supply.tcl > $$@.log 2>&1 || { tail -n 15 $$@.log; exit 1; }
	grep -E '^Supply' $$@.log | tee $$@
endef

SLICE_ABSTRACT := $(FLOW)/rxe_slice/rxe_slice.lef
SLICE_TIMING := $(FLOW)/rxe_slice/rxe_slice_ss.lib $(FLOW)/rxe_slice/rxe_slice_ff.lib

# The top reads the slice's abstract from synthesis on and its timing views in placement,
# so their content is among the inputs of those stages.
$(eval $(call level_flow,rxe_slice,,,))
$(eval $(call level_flow,rxe_top,$(SLICE_ABSTRACT),$(SLICE_TIMING),$(FLOW)/rxe_slice/6_views.done))

# Views of the placed slice for the top

$(FLOW)/rxe_slice/6_views.key: $(FLOW)/rxe_slice/5_place.key FORCE
	@$(STAMP) $@ $< flow/views.tcl flow/load.tcl constraints/rxe_slice_func.sdc

$(FLOW)/rxe_slice/6_views.done: $(FLOW)/rxe_slice/6_views.key | $(FLOW)/rxe_slice/5_place.odb
	for corner in ss tt ff; do \
	  $(rxe_slice_RUN) CORNER=$$corner $(OPENROAD) flow/views.tcl > $(@D)/logs/6_views_$$corner.log 2>&1; \
	done
	touch $@

# Constraints and taps of the placed levels
early: early-slice early-top
early-slice: $(FLOW)/rxe_slice/5_place.odb
	signoff run signoff/rxe_slice.toml --early $< --out $(FLOW)/signoff/rxe_slice_early -j $(THREADS)
early-top: $(FLOW)/rxe_top/5_place.odb
	signoff run signoff/rxe_top.toml --early $< --out $(FLOW)/signoff/rxe_top_early -j $(THREADS) -D slice_views=$(FLOW)/rxe_slice

FORCE:

include flow/backend.mk
include flow/top.mk
include flow/handoff.mk
include flow/scan_flush.mk
-include flow/signoff.mk
include flow/respin.mk
include flow/eco.mk

# Own checks
CHECK_PYTHON := openroad -python -threads 2
CHECK_OPENROAD := openroad -exit -no_init -threads 2

.PHONY: check-floorplan check-xreset check-faults check-supply check-done check-checkers check-sta-corners \
  check-flat-gate check-bank-rate

# Check the supply connections of any database, the placed slice by default
SUPPLY_DB ?= $(FLOW)/rxe_slice/5_place.odb
check-supply:
	DB=$(SUPPLY_DB) $(CHECK_OPENROAD) flow/supply.tcl

# Hold the placed slice, and the top once it is placed, to the floorplan and scan targets
check-floorplan: $(FLOW)/rxe_slice/5_place.odb
	$(if $(wildcard $(FLOW)/rxe_top/5_place.odb),,@echo "rxe_top: not placed, skipped")
	$(CHECK_PYTHON) scripts/check_floorplan.py $< $(wildcard $(FLOW)/rxe_top/5_place.odb)

# Simulate the top from unknown state through reset
check-xreset:
	scripts/xreset.sh

# Run the done queue's unit testbench
check-done:
	scripts/check_done.sh

# Run both benches with the white-box checkers bound into the design
check-checkers:
	THREADS=$(THREADS) tb/run_checkers.sh

# Time the divided-clock case with each corner alone and both together
check-sta-corners:
	OUT=$(FLOW)/sta_corners tests/sta_corners/run.sh

# Time a scan flop behind a clock gate held in shift with the flat check
check-flat-gate:
	FLAT_GATE_DIR=$(FLOW)/flat_gate tests/flat_gate/run.sh

# Start the four slices together on one context bank and hold each PDU to 257 cycles a block
check-bank-rate:
	BANK_RATE_DIR=$(FLOW)/bank_rate THREADS=$(THREADS) tests/bank_rate/run.sh

# Plant each fault of tests/faults in a copy and expect its check to fail
check-faults: $(FLOW)/rxe_slice/3_scan.odb
	scripts/check_faults.sh

# Continuous integration
.PHONY: ci
ci:
	THREADS=$(THREADS) scripts/ci.sh
