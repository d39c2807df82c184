# Simulation recipes (poppy)

POPPY ?= poppy
SIM_BUILD ?= build/sim
SIM_MODELS := macros/fakeram_256x128.v macros/fakeram7_256x32.v macros/fakeram7_64x28.v macros/ICGx2_ASAP7_75t_L.v
SIM_RTL = $(shell python3 scripts/design_files.py design.json --part rtl)
SIM_BENCH = $(shell python3 scripts/design_files.py design.json --part bench)
TEST ?= workload
SEED ?= 1

.PHONY: sim bench-open

# Run one bench test in the four-state simulator.
sim:
	@mkdir -p $(SIM_BUILD)
	$(POPPY) sim --timescale 1ns/1ps --top l2_tb $(SIM_MODELS) $(SIM_RTL) $(SIM_BENCH) +test=$(TEST) +seed=$(SEED) +period_ns=0.888

# Run the random-load throughput test in the simulator. It misses the requirement, stays out of
# the sign-off bench list, because a failing run there stops mutants and coverage, and passes
# here only while signoff/pending lists it as open.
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
