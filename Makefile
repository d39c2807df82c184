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
include scripts/handoff.mk
include tools/handoff.mk
include eco/eco.mk
include eco/layout.mk

.PHONY: all signoff ci ci-checks ci-function ci-function-slice ci-function-top ci-revision ci-flow lint bench bench-build bench-open early-slice early-top check-floorplan check-floorplan-slice vt-mix pictures

all: slice-views top-gds eco-layouts

# Rebuild both levels of both revisions to GDS, run the whole sign-off of each into one folder,
# each with a pinned job count, then the project's own checks. Revision A's slice, its top and
# revision B's top run one after the other, and revision B's slice beside them. A top's grid
# analysis gives each slice the power of the slice's own whole run, and falls back to the slice's
# Liberty power while that run has no report, so each top starts only once the slices' reports
# stand. A top's run holds 11 to 12 GB in its own process and up to 3.5 GB in each timing session:
# four runs at once took the machine's 47 GB to 2 GB free and lost both tops, so two tops never run
# at once.
# A run that passed is kept while scripts/signoff_inputs.py gives the same key for its sources and
# build files, so that a stopped make signoff goes on with the runs that had not passed.
SIGNOFF_JOBS_SLICE ?= 3
SIGNOFF_JOBS_TOP ?= 5
SIGNOFF_JOBS_SLICE_ECO ?= 3
SIGNOFF_JOBS_TOP_ECO ?= 5
SIGNOFF_LOGS := build/signoff_logs
SIGNOFF_KEYS := build/signoff_keys

# $(1) configuration name, $(2) job count: run it whole into build/signoff unless it passed on the
# same inputs, print its verdict and time, and keep its key once it passes
signoff_one = t0=$$(date +%s); key=$$($(PYTHON) scripts/signoff_inputs.py signoff/$(1).toml) || exit 1; \
  if [ -f $(SIGNOFF_KEYS)/$(1) ] && [ "$$(cat $(SIGNOFF_KEYS)/$(1))" = "$$key" ] \
    && grep -q '"verdict": "PASS"' $(SIGNOFF_OUT)/$(1)/report.json 2>/dev/null; then \
    echo "signoff $(1): kept, its whole run passed on the same inputs ($(SIGNOFF_OUT)/$(1)/report.json)"; exit 0; fi; \
  rm -f $(SIGNOFF_KEYS)/$(1); \
  $(SIGNOFF) run signoff/$(1).toml --record -j $(2) > $(SIGNOFF_LOGS)/$(1).log 2>&1; rc=$$?; \
  tail -n 3 $(SIGNOFF_LOGS)/$(1).log; echo "signoff $(1): exit $$rc after $$(( $$(date +%s) - t0 )) s"; \
  if [ $$rc -eq 0 ] && grep -q '"verdict": "PASS"' $(SIGNOFF_OUT)/$(1)/report.json; then \
    mkdir -p $(SIGNOFF_KEYS); echo "$$key" > $(SIGNOFF_KEYS)/$(1); fi; exit $$rc

signoff: all eco-tb
	@mkdir -p $(SIGNOFF_LOGS); failed=0; \
	( $(call signoff_one,l2_slice_eco,$(SIGNOFF_JOBS_SLICE_ECO)) ) & eco_slice=$$!; \
	( $(call signoff_one,l2_slice,$(SIGNOFF_JOBS_SLICE)) ) || failed=1; \
	wait $$eco_slice || failed=1; \
	( $(call signoff_one,l2_top,$(SIGNOFF_JOBS_TOP)) ) || failed=1; \
	( $(call signoff_one,l2_top_eco,$(SIGNOFF_JOBS_TOP_ECO)) ) || failed=1; \
	t0=$$(date +%s); $(MAKE) -k checks checks-cases check-floorplan vt-mix top-power-sources bench-open eco-checks || failed=1; \
	echo "own checks: after $$(( $$(date +%s) - t0 )) s"; \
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
	@$(PYTHON) scripts/design_files.py design.json --part plusargs | { failed=0; while read -r args; do \
	  echo "bench: $$args"; \
	  result=$$($(SIM_BUILD)/verilator/l2_tb $$args +period_ns=0.888 | grep '^BENCH '); \
	  echo "$${result:-BENCH FAIL no verdict printed}"; \
	  case "$$result" in "BENCH PASS"*) ;; *) failed=1 ;; esac; \
	done; exit $$failed; }

# Run the sign-off tool's function checks on both levels, each into its own folder.
CI_JOBS ?= 4

ci-function-slice:
	$(SIGNOFF) run signoff/l2_slice.toml --only lock,design,bench,mutants,coverage -j $(CI_JOBS) --out $(SIGNOFF_OUT)/ci_l2_slice

ci-function-top:
	$(SIGNOFF) run signoff/l2_top.toml --only lock,design,bench,mutants,coverage -j $(CI_JOBS) --out $(SIGNOFF_OUT)/ci_l2_top

# Lock, design and bench of a configuration of revision B, on its patched copy of the sources:
# make ci-revision CONFIG=signoff/NAME.toml
ci-revision: eco-rtl eco-tb
	@test -f "$(CONFIG)" || { echo "ci-revision: no configuration $(CONFIG)"; exit 1; }
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench -j $(CI_JOBS) --out $(SIGNOFF_OUT)/ci_$(basename $(notdir $(CONFIG)))

ci-function: ci-function-slice ci-function-top

# Judge constraints and taps before routing.
early-slice: slice-place
	$(SIGNOFF) run signoff/l2_slice.toml --early $(SLICE_BUILD)/place.def --out $(SIGNOFF_OUT)/early_l2_slice

# The top is judged on its synthesized netlist, since CI does not place it.
early-top: top-synth
	$(SIGNOFF) run signoff/l2_top.toml --early $(TOP_BUILD)/synth/l2_top.v --out $(SIGNOFF_OUT)/early_l2_top

# Hold both placed levels and their settings to the floorplan and scan targets. The slice's part,
# which CI runs, also sees the check fail on a top whose pins are out of order.
check-floorplan: check-floorplan-slice top-place
	$(PYTHON) scripts/check_floorplan.py top $(TOP_BUILD)/2_place.def --lef $(TOP_SLICE_VIEWS)/l2_slice.lef

check-floorplan-slice: slice-place
	$(PYTHON) scripts/check_floorplan.py slice $(SLICE_BUILD)/place.def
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

ci-flow: slice-flow early-slice early-top check-floorplan-slice

# The project's own checks that need no routed layout, each with the bad input that must fail
ci-checks: reset-sim-slice-rtl reset-sim-top-rtl reset-sim-lost-reset reset-sim-ready-high \
  scan-shift-slice scan-shift-cut utilization utilization-crowded

ci: ci-function ci-flow ci-checks

# Draw the routed slice and top without the supply grid, and keep copies for the README
pictures: slice-views top-gds
	SLICE_BUILD=$(abspath $(SLICE_BUILD)) SLICE_STAGE=final/l2_slice PICTURE_WIDTH=900 QT_QPA_PLATFORM=offscreen \
	  openroad -exit flow/slice/picture.tcl > $(SLICE_BUILD)/picture.log 2>&1
	cp $(SLICE_BUILD)/final/l2_slice.png runs/l2_slice_routed.png
	TOP_BUILD=$(abspath $(TOP_BUILD)) SLICE_VIEWS=$(abspath $(TOP_SLICE_VIEWS)) PICTURE_DEF=$(abspath $(TOP_BUILD))/final/l2_top.def \
	  PICTURE_PNG=$(abspath $(TOP_BUILD))/final/l2_top.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit flow/top/picture.tcl > $(TOP_BUILD)/picture.log 2>&1
	convert $(TOP_BUILD)/final/l2_top.png -resize 1200x runs/l2_top_routed.png
