# Simulation recipes (poppy)

POPPY ?= poppy
SIM_BUILD ?= build/sim
SIM_MODELS := macros/fakeram_256x128.v macros/fakeram7_256x32.v macros/fakeram7_64x28.v macros/ICGx2_ASAP7_75t_L.v
SIM_RTL = $(shell python3 scripts/design_files.py design.json --part rtl)
SIM_BENCH = $(shell python3 scripts/design_files.py design.json --part bench)
TEST ?= workload
SEED ?= 1

.PHONY: sim bench-open bench-rate bench-mend-cases eco-bench-cases

# Run one bench test in the four-state simulator.
sim:
	@mkdir -p $(SIM_BUILD)
	$(POPPY) sim --timescale 1ns/1ps --top l2_tb $(SIM_MODELS) $(SIM_RTL) $(SIM_BENCH) +test=$(TEST) +seed=$(SEED) +period_ns=0.888

# Run the random-load throughput test in the simulator. It stays out of the sign-off bench list,
# which holds twelve runs at most. While it fails, it passes here only as long as signoff/pending
# lists it as open, and once it passes, that row must be gone.
bench-open:
	@mkdir -p $(SIM_BUILD)/open
	@$(POPPY) sim --timescale 1ns/1ps --top l2_tb $(SIM_MODELS) $(SIM_RTL) $(SIM_BENCH) +test=loads_random +seed=10 \
	  +period_ns=0.888 > $(SIM_BUILD)/open/loads_random.log 2>&1 || true
	@grep -h '^FIGURE\|^BENCH' $(SIM_BUILD)/open/loads_random.log || true
	@if grep -q '^BENCH PASS' $(SIM_BUILD)/open/loads_random.log; then \
	  if grep -q '^loads_random_throughput ' signoff/pending; then \
	    echo "bench-open: loads_random passes, so its open row must leave signoff/pending"; exit 1; \
	  fi; \
	  echo "bench-open: loads_random passes"; \
	elif grep -q '^BENCH FAIL' $(SIM_BUILD)/open/loads_random.log && grep -q '^loads_random_throughput ' signoff/pending; then \
	  echo "bench-open: loads_random fails and stands open in signoff/pending"; \
	else \
	  echo "bench-open: loads_random did not finish, or fails without an open row"; exit 1; \
	fi

# Measure the rates of one slice fed by one port in the simulator: full-beat stores, partial
# stores and loads that hit, each offered at one a cycle. It stays out of the sign-off bench list.
# It fails when the run does not finish, and when the full-beat store rate and the open row
# slice_full_store_rate of signoff/pending disagree: below one a cycle the row must stand, at one
# it must be gone.
bench-rate:
	@mkdir -p $(SIM_BUILD)/rate
	@$(POPPY) sim --timescale 1ns/1ps --top l2_tb $(SIM_MODELS) $(SIM_RTL) $(SIM_BENCH) +test=slice_rate +seed=1 \
	  +period_ns=0.888 > $(SIM_BUILD)/rate/slice_rate.log 2>&1 || true
	@grep -h '^FIGURE\|^BENCH' $(SIM_BUILD)/rate/slice_rate.log || true
	@grep -q '^BENCH PASS' $(SIM_BUILD)/rate/slice_rate.log || \
	  { echo "bench-rate: slice_rate did not finish (see $(SIM_BUILD)/rate/slice_rate.log)"; exit 1; }
	@rate=$$(sed -n 's/^FIGURE slice_full_store_rate //p' $(SIM_BUILD)/rate/slice_rate.log); \
	if [ -z "$$rate" ]; then echo "bench-rate: no full-beat store rate printed"; exit 1; fi; \
	listed=$$(grep -c '^slice_full_store_rate ' signoff/pending); \
	if awk -v rate="$$rate" 'BEGIN { exit !(rate >= 0.995) }'; then \
	  if [ "$$listed" != 0 ]; then echo "bench-rate: $$rate meets one a cycle, so its open row must leave signoff/pending"; exit 1; fi; \
	  echo "bench-rate: full-beat stores at $$rate a cycle, met"; \
	elif [ "$$listed" != 0 ]; then echo "bench-rate: full-beat stores at $$rate a cycle, open in signoff/pending"; \
	else echo "bench-rate: full-beat stores at $$rate a cycle without an open row in signoff/pending"; exit 1; fi

# Run each test of a mended fault on a copy of the RTL with the fault put back
# (tests/cases/NAME.patch). Every one must end in BENCH FAIL.
MEND_CASES := request_queue_move_gap:port_order:11 filled_way_unchecked:row_image:7 \
  log_clear_split:clear_report:8 log_clear_lost_overflow:clear_lost:8

bench-mend-cases:
	@for case in $(MEND_CASES); do \
	  IFS=: read -r name test seed <<< "$$case"; folder=$(SIM_BUILD)/mend/$$name; \
	  rm -rf $$folder; mkdir -p $$folder; cp -r rtl $$folder/rtl; \
	  patch -p1 -d $$folder --fuzz=0 -s < tests/cases/$$name.patch || exit 1; \
	  $(POPPY) sim --timescale 1ns/1ps --top l2_tb $(SIM_MODELS) $(patsubst rtl/%,$$folder/rtl/%,$(SIM_RTL)) $(SIM_BENCH) \
	    +test=$$test +seed=$$seed +period_ns=0.888 > $$folder/run.log 2>&1 & \
	done; wait; \
	failed=0; for case in $(MEND_CASES); do \
	  IFS=: read -r name test seed <<< "$$case"; log=$(SIM_BUILD)/mend/$$name/run.log; \
	  if grep -q '^BENCH FAIL' $$log; then echo "bench-mend-cases: $$test on $$name: $$(grep -m1 '^BENCH FAIL' $$log)"; \
	  else echo "bench-mend-cases: $$test on $$name did not fail (see $$log)"; failed=1; fi; \
	done; exit $$failed

# Run revision B's repair_ahead test on its bad inputs: revision A's RTL, and a copy of revision
# B's RTL with each deliberate bug of tests/cases/eco_*.patch. Every one must end in BENCH FAIL.
# Revision A's RTL must pass the same test under its own rule (+revision=a).
ECO_CASES = $(basename $(notdir $(wildcard tests/cases/eco_*.patch)))
ECO_CASE_RUN := +test=repair_ahead +seed=4 +period_ns=0.888

eco-bench-cases: eco-rtl eco-tb design_eco.json
	@failed=0; \
	for name in revision_a $(ECO_CASES); do \
	  folder=$(ECO_BUILD)/cases/$$name; rm -rf $$folder; mkdir -p $$folder; \
	  if [ $$name = revision_a ]; then cp -r rtl $$folder/rtl; \
	  else cp -r $(ECO_RTL) $$folder/rtl; patch -p1 -d $$folder --fuzz=0 -s < tests/cases/$$name.patch || exit 1; fi; \
	  $(POPPY) sim --timescale 1ns/1ps --top l2_tb $(SIM_MODELS) $(patsubst $(ECO_RTL)/%,$$folder/rtl/%,$(ECO_SIM_RTL)) \
	    $(ECO_SIM_BENCH) $(ECO_CASE_RUN) > $$folder/run.log 2>&1; \
	  if grep -q '^BENCH FAIL' $$folder/run.log; then echo "eco-bench-cases: $$name: $$(grep -m1 '^BENCH FAIL' $$folder/run.log)"; \
	  else echo "eco-bench-cases: $$name did not fail (see $$folder/run.log)"; failed=1; fi; \
	done; \
	$(POPPY) sim --timescale 1ns/1ps --top l2_tb $(SIM_MODELS) $(patsubst $(ECO_RTL)/%,$(ECO_BUILD)/cases/revision_a/rtl/%,$(ECO_SIM_RTL)) \
	  $(ECO_SIM_BENCH) $(ECO_CASE_RUN) +revision=a > $(ECO_BUILD)/cases/revision_a/own_rule.log 2>&1; \
	if grep -q '^BENCH PASS' $(ECO_BUILD)/cases/revision_a/own_rule.log; then echo "eco-bench-cases: revision_a passes under its own rule"; \
	else echo "eco-bench-cases: revision_a fails under its own rule"; failed=1; fi; \
	exit $$failed
