# Simulation recipes (poppy)

POPPY ?= poppy
SIM_BUILD ?= build/sim
SIM_MODELS := macros/fakeram_256x128.v macros/fakeram7_256x32.v macros/fakeram7_64x28.v macros/ICGx2_ASAP7_75t_L.v
SIM_RTL = $(shell python3 scripts/design_files.py design.json --part rtl)
SIM_BENCH = $(shell python3 scripts/design_files.py design.json --part bench)
TEST ?= workload
SEED ?= 1

.PHONY: sim

# Run one bench test in the four-state simulator.
sim:
	@mkdir -p $(SIM_BUILD)
	$(POPPY) sim --timescale 1ns/1ps --top l2_tb $(SIM_MODELS) $(SIM_RTL) $(SIM_BENCH) +test=$(TEST) +seed=$(SEED) +period_ns=0.888
