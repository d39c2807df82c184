# Utilization and Vt mix of the newest layouts

CHECK_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
CHECK_LEF := $(foreach vt,L SL R,$(CHECK_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram_256x128 fakeram7_256x32 fakeram7_64x28,$(CHECK_LEF_DIR)/$(macro).lef)
CHECK_FINAL_DEFS = $(SLICE_BUILD)/final/l2_slice.def $(TOP_BUILD)/final/l2_top.def

.PHONY: utilization utilization-crowded vt-mix-final

# Hold the placed slice, and the routed one once it exists, to their free-area limits.
utilization:
	@python3 scripts/slice_utilization.py $(SLICE_BUILD)/place.def --stage placed --lef $(CHECK_LEF)
	@$(if $(wildcard $(SLICE_BUILD)/final/l2_slice.def),python3 scripts/slice_utilization.py \
	  $(SLICE_BUILD)/final/l2_slice.def --stage routed --lef $(CHECK_LEF))

# A small slice whose cells fill 78% of the free area must fail.
utilization-crowded:
	@mkdir -p build/checks
	@if python3 scripts/slice_utilization.py tests/cases/slice_crowded.def --stage placed --lef $(CHECK_LEF) \
	    > build/checks/utilization_crowded.log 2>&1; then \
	  echo "utilization-crowded: the crowded slice passed"; exit 1; \
	else \
	  grep FAIL build/checks/utilization_crowded.log; echo "utilization-crowded: the crowded slice fails, as it must"; \
	fi

# SLVT share of both routed levels; fails while either is not built.
vt-mix-final:
	@for layout in $(CHECK_FINAL_DEFS); do \
	  test -f $$layout || { echo "vt_mix: FAIL $$layout is not built"; exit 1; }; \
	  python3 scripts/vt_mix.py $$layout || exit 1; \
	done

.PHONY: checks checks-cases

# every check on the newest layouts, and every bad input that must fail
checks: scan-shift reset-sim flat-timing boundary-skew utilization vt-mix-final

checks-cases: scan-shift-cut reset-sim-lost-reset reset-sim-ready-high flat-timing-tight boundary-skew-late utilization-crowded
