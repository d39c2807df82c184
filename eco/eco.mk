# Revision B: the late change to the repair priority

# The frozen rtl/ and tb/ stay as they are. Revision B is their copy under build/eco with the
# patches of this folder applied, and its design descriptions point at that copy.
ECO_BUILD := build/eco
ECO_RTL := $(ECO_BUILD)/rtl
ECO_TB := $(ECO_BUILD)/tb
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_TB_PATCH := $(wildcard eco/tb.patch)

# Tests that eco/tb.patch adds, each run after a test of revision A's list (AFTER=NEW)
ECO_TESTS := repair_depth=repair_ahead
ECO_TB_ARGS = $(if $(ECO_TB_PATCH),--tb $(ECO_TB) $(addprefix --add-test ,$(ECO_TESTS)))
ECO_DESIGNS := design_eco.json designs/l2_slice_eco.json

# The slice's sources in the patched copy, in the order of SLICE_RTL. The patch adds no file.
ECO_SLICE_RTL := $(ECO_RTL)/l2_pkg.sv \
  $(patsubst rtl/%,$(ECO_RTL)/%,$(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/slice/*.sv))) \
  $(ECO_RTL)/l2_slice.sv

# Revision A's RTL with the conditions that the change reads brought out to ports (eco/probe.patch),
# synthesized only to find their nets in revision A's routed netlist
ECO_PROBE_RTL := $(ECO_BUILD)/probe/rtl
ECO_PROBE_SLICE_RTL := $(ECO_PROBE_RTL)/l2_pkg.sv \
  $(patsubst rtl/%,$(ECO_PROBE_RTL)/%,$(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/slice/*.sv))) \
  $(ECO_PROBE_RTL)/l2_slice.sv

ECO_SIM_RTL = $(shell $(PYTHON) scripts/design_files.py design_eco.json --part rtl)
ECO_SIM_BENCH = $(shell $(PYTHON) scripts/design_files.py design_eco.json --part bench)
ECO_BENCH_JOBS ?= 4

.PHONY: eco-probe-rtl eco-inputs eco-rtl eco-tb eco-designs eco-lint eco-bench-build eco-bench

eco-inputs:

eco-rtl: $(ECO_BUILD)/rtl.done

eco-probe-rtl: $(ECO_BUILD)/probe.done

eco-tb: $(ECO_BUILD)/tb.done

eco-designs: $(ECO_DESIGNS)

# Copy the RTL and apply the patch, again whenever either changes in content
$(ECO_STAMPS)/rtl: eco-inputs
	@$(PYTHON) scripts/stamp.py $@ $(sort $(wildcard rtl/*.sv rtl/*/*.sv)) eco/rtl.patch

$(ECO_BUILD)/rtl.done: $(ECO_STAMPS)/rtl
	@echo "eco: patching a copy of rtl/"
	@rm -rf $@ $(ECO_RTL)
	@cp -r rtl $(ECO_RTL)
	patch -p1 -d $(ECO_BUILD) --fuzz=0 --no-backup-if-mismatch < eco/rtl.patch
	@touch $@

$(ECO_STAMPS)/probe: eco-inputs
	@$(PYTHON) scripts/stamp.py $@ $(sort $(wildcard rtl/*.sv rtl/*/*.sv)) eco/probe.patch

$(ECO_BUILD)/probe.done: $(ECO_STAMPS)/probe
	@echo "eco: probing a copy of rtl/"
	@rm -rf $@ $(ECO_BUILD)/probe
	@mkdir -p $(ECO_BUILD)/probe
	@cp -r rtl $(ECO_PROBE_RTL)
	patch -p1 -d $(ECO_BUILD)/probe --fuzz=0 --no-backup-if-mismatch < eco/probe.patch
	@touch $@

# Copy the testbench, and patch it once eco/tb.patch exists
$(ECO_STAMPS)/tb: eco-inputs
	@$(PYTHON) scripts/stamp.py $@ $(sort $(wildcard tb/*.sv)) $(ECO_TB_PATCH)

$(ECO_BUILD)/tb.done: $(ECO_STAMPS)/tb
	@echo "eco: copying tb/"
	@rm -rf $@ $(ECO_TB)
	@cp -r tb $(ECO_TB)
	$(if $(ECO_TB_PATCH),patch -p1 -d $(ECO_BUILD) --fuzz=0 --no-backup-if-mismatch < $(ECO_TB_PATCH))
	@touch $@

# Derive revision B's design descriptions from revision A's. They are committed, so that the
# sign-off configurations of revision B find them in a clean checkout.
design_eco.json: design.json scripts/eco_designs.py
	$(PYTHON) scripts/eco_designs.py $< $@ --rtl $(ECO_RTL) $(ECO_TB_ARGS)

designs/l2_slice_eco.json: designs/l2_slice.json scripts/eco_designs.py
	$(PYTHON) scripts/eco_designs.py $< $@ --rtl $(ECO_RTL) $(ECO_TB_ARGS)

# Lint the patched RTL as the bench build reads it
eco-lint: eco-rtl
	$(VERILATOR) --lint-only -Wall -Wno-fatal --top-module l2_top $(SIM_MODELS) $(ECO_SIM_RTL)

# Build the bench on revision B as the sign-off tool does, and run every listed test
eco-bench-build: eco-rtl eco-tb design_eco.json
	@mkdir -p $(ECO_BUILD)/verilator
	$(VERILATOR) --binary --timing -j $(ECO_BENCH_JOBS) -Wno-fatal --timescale 1ns/1ps --top-module l2_tb \
	  --Mdir $(ECO_BUILD)/verilator -o l2_tb $(SIM_MODELS) $(ECO_SIM_RTL) $(ECO_SIM_BENCH)

eco-bench: eco-bench-build
	@$(PYTHON) scripts/design_files.py design_eco.json --part plusargs | { failed=0; while read -r args; do \
	  echo "eco-bench: $$args"; \
	  result=$$($(ECO_BUILD)/verilator/l2_tb $$args +period_ns=0.888 | grep '^BENCH '); \
	  echo "$${result:-BENCH FAIL no verdict printed}"; \
	  case "$$result" in "BENCH PASS"*) ;; *) failed=1 ;; esac; \
	done; exit $$failed; }
