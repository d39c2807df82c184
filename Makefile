# Niter-L2 build

SHELL := /bin/bash
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

SIGNOFF ?= signoff
PYTHON ?= python3
VERILATOR ?= verilator
SIGNOFF_OUT := build/signoff

include tools/tools.mk
include tools/sim.mk
include tools/check.mk
include model/model.mk
include scripts/checks.mk

.PHONY: all signoff ci ci-checks ci-function ci-function-slice ci-function-top ci-flow lint bench bench-build bench-open early-slice early-top check-floorplan vt-mix pictures

all: slice-views top-gds

# Rebuild both levels to GDS, run the whole sign-off of each level, then the project's own checks
signoff: all
	@failed=0; \
	$(SIGNOFF) run signoff/l2_slice.toml --record -j 4 || failed=1; \
	$(SIGNOFF) run signoff/l2_top.toml --record -j 4 || failed=1; \
	$(MAKE) -k checks checks-cases bench-open || failed=1; \
	exit $$failed

# Lint every RTL file as the bench build reads it.
lint:
	$(VERILATOR) --lint-only -Wall -Wno-fatal --top-module l2_top $(SIM_MODELS) $(SIM_RTL)

# Build the bench as the sign-off tool does and run every listed test.
bench-build:
	@mkdir -p $(SIM_BUILD)/verilator
	$(VERILATOR) --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps --top-module l2_tb \
	  --Mdir $(SIM_BUILD)/verilator -o l2_tb $(SIM_MODELS) $(SIM_RTL) $(SIM_BENCH)

bench: bench-build
	@$(PYTHON) scripts/design_files.py design.json --part plusargs | while read -r args; do \
	  echo "bench: $$args"; \
	  $(SIM_BUILD)/verilator/l2_tb $$args +period_ns=0.888 | tail -n 2; \
	done

# Run the sign-off tool's function checks on both levels, each into its own folder.
ci-function-slice:
	$(SIGNOFF) run signoff/l2_slice.toml --only lock,design,bench,mutants,coverage -j 8 --out $(SIGNOFF_OUT)/ci_l2_slice

ci-function-top:
	$(SIGNOFF) run signoff/l2_top.toml --only lock,design,bench,mutants,coverage -j 8 --out $(SIGNOFF_OUT)/ci_l2_top

ci-function: ci-function-slice ci-function-top

# Judge constraints and taps before routing.
early-slice: slice-place
	$(SIGNOFF) run signoff/l2_slice.toml --early $(SLICE_BUILD)/place.def --out $(SIGNOFF_OUT)/early_l2_slice

early-top: top-place
	$(SIGNOFF) run signoff/l2_top.toml --early $(TOP_BUILD)/2_place.def --out $(SIGNOFF_OUT)/early_l2_top

# Hold both placed levels and their settings to the floorplan and scan targets, and see the
# check fail on a top whose pins are out of order.
check-floorplan: slice-place top-place
	$(PYTHON) scripts/check_floorplan.py slice $(SLICE_BUILD)/place.def
	$(PYTHON) scripts/check_floorplan.py top $(TOP_BUILD)/2_place.def --lef $(TOP_SLICE_VIEWS)/l2_slice.lef
	@if $(PYTHON) scripts/check_floorplan.py top tests/cases/top_pin_order.def --settings tests/cases/top_pin_order.tcl \
	    --lef tests/cases/l2_slice_outline.lef > build/check_floorplan_bad.log 2>&1; then \
	  echo "check-floorplan: the bad pin order passed"; exit 1; \
	else \
	  grep FAIL build/check_floorplan_bad.log; echo "check-floorplan: the bad pin order fails, as it must"; \
	fi

# Hold the SLVT share of each placed level to 35% of its cells, and see a heavy-SLVT case fail.
vt-mix: slice-place top-place
	$(PYTHON) scripts/vt_mix.py $(SLICE_BUILD)/place.def
	$(PYTHON) scripts/vt_mix.py $(TOP_BUILD)/2_place.def
	@if $(PYTHON) scripts/vt_mix.py tests/cases/vt_mix_heavy_slvt.def > build/vt_mix_bad.log 2>&1; then \
	  echo "vt-mix: the heavy-SLVT case passed"; exit 1; \
	else \
	  grep FAIL build/vt_mix_bad.log; echo "vt-mix: the heavy-SLVT case fails, as it must"; \
	fi

ci-flow: slice-flow early-slice top-place early-top check-floorplan vt-mix

# The project's own checks that need no routed layout, each with the bad input that must fail
ci-checks: reset-sim-slice-rtl reset-sim-top-rtl reset-sim-lost-reset reset-sim-ready-high \
  scan-shift-slice scan-shift-cut utilization utilization-crowded top-power-sources

ci: ci-function bench-open ci-flow ci-checks

# Draw the routed slice and top without the supply grid, and keep copies for the README
pictures: slice-views top-gds
	SLICE_BUILD=$(abspath $(SLICE_BUILD)) SLICE_STAGE=final/l2_slice PICTURE_WIDTH=900 QT_QPA_PLATFORM=offscreen \
	  openroad -exit flow/slice/picture.tcl > $(SLICE_BUILD)/picture.log 2>&1
	cp $(SLICE_BUILD)/final/l2_slice.png runs/l2_slice_routed.png
	TOP_BUILD=$(abspath $(TOP_BUILD)) SLICE_VIEWS=$(abspath $(TOP_SLICE_VIEWS)) PICTURE_DEF=$(abspath $(TOP_BUILD))/final/l2_top.def \
	  PICTURE_PNG=$(abspath $(TOP_BUILD))/final/l2_top.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit flow/top/picture.tcl > $(TOP_BUILD)/picture.log 2>&1
	convert $(TOP_BUILD)/final/l2_top.png -resize 1200x runs/l2_top_routed.png
