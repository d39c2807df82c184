# Presence of the team's tools, and the project's own checks

.PHONY: tools-check

tools-check:
	@for tool in gatesyn laypnr poppy eqcheck; do \
	  command -v $$tool >/dev/null || { echo "tools: $$tool is not installed"; exit 1; }; \
	done
	@echo "tools: gatesyn, laypnr, poppy and eqcheck found"

# Every check runs on two pinned cores, and on the newest database of each level: the routed one
# once it exists, else the placed one. A step that runs past the time limit fails.
CHECK_BUILD ?= build/checks
CHECK_CORES ?= 8-9
CHECK_TIME_LIMIT ?= 900
CHECK_PIN := timeout $(CHECK_TIME_LIMIT) taskset -c $(CHECK_CORES)
CHECK_SLICE_NETLIST ?= $(firstword $(wildcard $(SLICE_BUILD)/final/l2_slice.v) $(SLICE_BUILD)/place.v)
CHECK_TOP_NETLIST ?= $(firstword $(wildcard $(TOP_BUILD)/final/l2_top.v) $(TOP_BUILD)/2_place.v)
CHECK_CELLS := $(CHECK_BUILD)/cells/asap7_cells.v
CHECK_SIM_MODELS := $(CHECK_CELLS) tests/scan/flop_cells.v macros/ICGx2_ASAP7_75t_L.v \
  macros/fakeram_256x128.v macros/fakeram7_256x32.v macros/fakeram7_64x28.v

.PHONY: scan-shift-slice scan-shift-top scan-shift

scan-shift: scan-shift-slice scan-shift-top

$(CHECK_CELLS): scripts/cell_models.py tests/scan/flop_cells.v macros/ICGx2_ASAP7_75t_L.v
	@mkdir -p $(@D)
	@python3 scripts/cell_models.py $@ --skip tests/scan/flop_cells.v --skip macros/ICGx2_ASAP7_75t_L.v

# Trace the chains of a netlist copy, shift through all of them in the simulator, and pass
# only when both pass.
# $(1) folder, $(2) top, $(3) simulator defines, $(4) netlists, top first
define scan_shift
	@echo "scan shift: $(2) from $(foreach file,$(4),$(file) of $$(date -r $(file) '+%F %T'))"
	@rm -rf $(1); mkdir -p $(1)
	@cp $(4) $(1)/
	@set -o pipefail; trace=0; simulation=0; \
	$(CHECK_PIN) python3 scripts/scan_chains.py trace $(addprefix $(1)/,$(notdir $(4))) --top $(2) \
	  --table $(1)/chains.hex --limit 380 || trace=1; \
	chains=$$(wc -l < $(1)/chains.hex); \
	$(CHECK_PIN) $(POPPY) sim --timescale 1ns/1ps -nospecify --threads 2 --build-threads 2 \
	  --top scan_shift_tb -G CHAINS=$$chains $(3) $(CHECK_SIM_MODELS) $(addprefix $(1)/,$(notdir $(4))) \
	  tests/scan/scan_shift_tb.sv +chains=$(1)/chains.hex 2>&1 | tee $(1)/simulation.log \
	  | grep '^scan shift' || simulation=1; \
	grep -q '^scan shift: PASS' $(1)/simulation.log || simulation=1; \
	if [ $$trace$$simulation = 00 ]; then echo "scan shift: PASS $(2)"; else echo "scan shift: FAIL $(2)"; exit 1; fi
endef

scan-shift-slice: $(CHECK_CELLS)
	$(call scan_shift,$(CHECK_BUILD)/scan_slice,l2_slice,,$(CHECK_SLICE_NETLIST))

scan-shift-top: $(CHECK_CELLS)
	$(call scan_shift,$(CHECK_BUILD)/scan_top,l2_top,-DTOP_LEVEL,$(CHECK_TOP_NETLIST) $(CHECK_SLICE_NETLIST))

# Open one scan connection in a copy of the slice netlist; the shift must fail on that chain.
SCAN_CUT_CHAIN = $(shell sed -n 's/^chain //p' tests/cases/scan_cut_slice.txt)

scan-shift-cut: $(CHECK_CELLS)
	@mkdir -p $(CHECK_BUILD)/scan_cut_source
	@python3 scripts/scan_chains.py cut $(CHECK_SLICE_NETLIST) tests/cases/scan_cut_slice.txt \
	  $(CHECK_BUILD)/scan_cut_source/l2_slice.v --top l2_slice
	@if $(MAKE) -s scan-shift-slice CHECK_SLICE_NETLIST=$(CHECK_BUILD)/scan_cut_source/l2_slice.v \
	    CHECK_BUILD=$(CHECK_BUILD)/cut > $(CHECK_BUILD)/scan_cut.log 2>&1; then \
	  echo "scan-shift-cut: the cut chain passed"; exit 1; \
	elif ! grep -q "scan shift: FAIL chain $(SCAN_CUT_CHAIN)," $(CHECK_BUILD)/scan_cut.log; then \
	  cat $(CHECK_BUILD)/scan_cut.log; echo "scan-shift-cut: failed, but the shift did not fail chain $(SCAN_CUT_CHAIN)"; exit 1; \
	else \
	  grep FAIL $(CHECK_BUILD)/scan_cut.log; echo "scan-shift-cut: the cut chain fails, as it must"; \
	fi

# Reset in four states: after rst_n and presetn no control output may be unknown, at RTL and on
# the newest netlists.
# $(1) folder, $(2) module, $(3) its RTL file, $(4) port document option, $(5) simulator defines,
# $(6) sources, $(7) netlists copied into the folder first
CHECK_SLICE_RTL = $(subst rtl/,$(CHECK_RTL)/,$(SLICE_RTL))
CHECK_RTL ?= rtl
CHECK_SRAM_MODELS := macros/fakeram_256x128.v macros/fakeram7_256x32.v macros/fakeram7_64x28.v macros/ICGx2_ASAP7_75t_L.v

define reset_sim
	@echo "reset: $(2) from $(if $(7),$(foreach file,$(7),$(file) of $$(date -r $(file) '+%F %T')),RTL in $(CHECK_RTL))"
	@rm -rf $(1); mkdir -p $(1)
	@$(if $(7),cp $(7) $(1)/)
	@set -o pipefail; result=0; \
	python3 scripts/reset_ports.py $(3) --module $(2) $(4) --output $(1)/ports.svh || result=1; \
	$(CHECK_PIN) $(POPPY) sim --timescale 1ns/1ps $(if $(7),-nospecify) --threads 2 --build-threads 2 --top reset_tb $(5) \
	  +incdir+$(1) $(6) $(addprefix $(1)/,$(notdir $(7))) tests/reset/reset_tb.sv 2>&1 | tee $(1)/simulation.log \
	  | grep '^reset' | grep -v 'cycles after reset' || result=1; \
	grep -q '^reset: PASS' $(1)/simulation.log || result=1; \
	if [ $$result = 0 ]; then echo "reset: PASS $(2)"; else echo "reset: FAIL $(2)"; exit 1; fi
endef

.PHONY: reset-sim reset-sim-slice-rtl reset-sim-top-rtl reset-sim-slice-netlist reset-sim-top-netlist reset-sim-lost-reset \
  reset-sim-ready-high

reset-sim: reset-sim-slice-rtl reset-sim-top-rtl reset-sim-slice-netlist reset-sim-top-netlist

reset-sim-slice-rtl:
	$(call reset_sim,$(CHECK_BUILD)/reset_slice_rtl,l2_slice,$(CHECK_RTL)/l2_slice.sv,,,$(CHECK_SRAM_MODELS) $(CHECK_SLICE_RTL))

reset-sim-top-rtl:
	$(call reset_sim,$(CHECK_BUILD)/reset_top_rtl,l2_top,rtl/l2_top.sv,--doc doc/interface.rst,-DTOP_LEVEL,\
	  $(CHECK_SRAM_MODELS) $(SIM_RTL))

reset-sim-slice-netlist: $(CHECK_CELLS)
	$(call reset_sim,$(CHECK_BUILD)/reset_slice_netlist,l2_slice,rtl/l2_slice.sv,,,\
	  $(CHECK_SIM_MODELS) rtl/l2_pkg.sv,$(CHECK_SLICE_NETLIST))

reset-sim-top-netlist: $(CHECK_CELLS)
	$(call reset_sim,$(CHECK_BUILD)/reset_top_netlist,l2_top,rtl/l2_top.sv,--doc doc/interface.rst,-DTOP_LEVEL,\
	  $(CHECK_SIM_MODELS) rtl/l2_pkg.sv,$(CHECK_TOP_NETLIST) $(CHECK_SLICE_NETLIST))

# Run the slice's RTL reset check on a patched copy of the RTL, which must fail with the given line.
# $(1) case name, $(2) patch, $(3) line the failure must show
define reset_case
	@rm -rf $(CHECK_BUILD)/$(1); mkdir -p $(CHECK_BUILD)/$(1)
	@cp -r rtl $(CHECK_BUILD)/$(1)/
	@patch -s -p1 -d $(CHECK_BUILD)/$(1) < $(2)
	@if $(MAKE) -s reset-sim-slice-rtl CHECK_RTL=$(CHECK_BUILD)/$(1)/rtl CHECK_BUILD=$(CHECK_BUILD)/$(1)/build \
	    > $(CHECK_BUILD)/$(1).log 2>&1; then \
	  echo "$(1): the patched slice passed"; exit 1; \
	elif ! grep -q '$(3)' $(CHECK_BUILD)/$(1).log; then \
	  cat $(CHECK_BUILD)/$(1).log; echo "$(1): failed, but not with '$(3)'"; exit 1; \
	else \
	  grep '$(3)' $(CHECK_BUILD)/$(1).log | head -2; echo "$(1): the patched slice fails, as it must"; \
	fi
endef

# The slice's miss_valid without its reset, and its req_ready set to 1 in reset.
reset-sim-lost-reset:
	$(call reset_case,reset-sim-lost-reset,tests/cases/reset_lost_miss_valid.patch,miss_valid is unknown)

reset-sim-ready-high:
	$(call reset_case,reset-sim-ready-high,tests/cases/reset_ready_high.patch,req_ready is not 0)

# Flat timing: the top's netlist with every slice as its own netlist and parasitics, one session
# a corner. Each level brings its newest layout: the routed netlist and parasitics once they exist,
# else its database after the clock tree or after placement, estimated from the placement. Clocks
# are propagated once both levels have trees, and ideal before.
CHECK_FLAT := $(CHECK_BUILD)/flat
CHECK_SLICE_SPEF ?= $(wildcard $(SLICE_BUILD)/final/l2_slice.spef)
CHECK_TOP_SPEF ?= $(wildcard $(TOP_BUILD)/final/l2_top.spef)
CHECK_SLICE_SOURCE ?= $(if $(CHECK_SLICE_SPEF),routed,$(if $(wildcard $(SLICE_BUILD)/cts.odb),cts,placed))
CHECK_TOP_SOURCE ?= $(if $(CHECK_TOP_SPEF),routed,$(if $(wildcard $(TOP_BUILD)/3_cts.odb),cts,placed))
CHECK_SLICE_DATABASE ?= $(if $(filter cts,$(CHECK_SLICE_SOURCE)),$(SLICE_BUILD)/cts.odb,$(SLICE_BUILD)/place.odb)
CHECK_TOP_DATABASE ?= $(if $(filter cts,$(CHECK_TOP_SOURCE)),$(TOP_BUILD)/3_cts.odb,$(TOP_BUILD)/2_place.odb)
CHECK_CLOCKS = $(if $(filter placed,$(CHECK_SLICE_SOURCE) $(CHECK_TOP_SOURCE)),ideal,propagated)

# Copy one level's routed netlist and parasitics, or estimate them from a copy of its database.
# $(1) level, $(2) source, $(3) routed netlist, $(4) routed parasitics, $(5) database
define flat_level
	@set -e; if [ "$(2)" = routed ]; then \
	  echo "flat: $(1) routed from $(3) and $(4) of $$(date -r $(4) '+%F %T')" | tee -a $(CHECK_FLAT)/inputs; \
	  cp $(3) $(CHECK_FLAT)/l2_$(1).v; \
	  cp $(4) $(CHECK_FLAT)/l2_$(1).spef; \
	else \
	  echo "flat: $(1) $(2) and estimated from $(5) of $$(date -r $(5) '+%F %T')" | tee -a $(CHECK_FLAT)/inputs; \
	  cp $(5) $(CHECK_FLAT)/$(1).odb; \
	  PARASITICS_DATABASE=$(CHECK_FLAT)/$(1).odb PARASITICS_SPEF=$(CHECK_FLAT)/l2_$(1).spef \
	  PARASITICS_NETLIST=$(CHECK_FLAT)/l2_$(1).v \
	    $(CHECK_PIN) $(LAYPNR) -exit scripts/level_parasitics.tcl > $(CHECK_FLAT)/$(1)_parasitics.log 2>&1 \
	    || { tail -n 20 $(CHECK_FLAT)/$(1)_parasitics.log; echo "flat: FAIL no parasitics for the $(1)"; exit 1; }; \
	fi
endef

# $(1) folder, $(2) corner, $(3) extra SDC files
define flat_session
	@echo "flat: $(2) session into $(1)"
	@mkdir -p $(1)
	@FLAT_CORNER=$(2) FLAT_REPORTS=$(abspath $(1))/$(shell echo $(2) | tr A-Z a-z) \
	  FLAT_SLICE_NETLIST=$(CHECK_FLAT)/l2_slice.v FLAT_TOP_NETLIST=$(CHECK_FLAT)/l2_top.v \
	  FLAT_SLICE_SPEF=$(CHECK_FLAT)/l2_slice.spef FLAT_TOP_SPEF=$(CHECK_FLAT)/l2_top.spef \
	  FLAT_CLOCKS=$$(cat $(CHECK_FLAT)/clocks) FLAT_SDC=constraints/l2_top.func.sdc FLAT_EXTRA_SDC="$(3)" \
	  $(CHECK_PIN) $(LAYPNR) -exit scripts/flat_timing.tcl > $(1)/$(shell echo $(2) | tr A-Z a-z).log 2>&1 \
	  || { tail -n 20 $(1)/$(shell echo $(2) | tr A-Z a-z).log; echo "flat: FAIL the $(2) session stopped"; exit 1; }
	@grep -h '^flat: worst\|^flat: parasitics' $(1)/$(shell echo $(2) | tr A-Z a-z).log
endef

.PHONY: flat-inputs flat-sessions flat-timing flat-timing-tight boundary-skew boundary-skew-late

flat-inputs:
	@rm -rf $(CHECK_FLAT); mkdir -p $(CHECK_FLAT)
	$(call flat_level,slice,$(CHECK_SLICE_SOURCE),$(CHECK_SLICE_NETLIST),$(CHECK_SLICE_SPEF),$(CHECK_SLICE_DATABASE))
	$(call flat_level,top,$(CHECK_TOP_SOURCE),$(CHECK_TOP_NETLIST),$(CHECK_TOP_SPEF),$(CHECK_TOP_DATABASE))
	@echo $(CHECK_CLOCKS) > $(CHECK_FLAT)/clocks
	@echo "flat: clocks $(CHECK_CLOCKS)" | tee -a $(CHECK_FLAT)/inputs

flat-sessions: flat-inputs
	$(call flat_session,$(CHECK_FLAT),SS,)
	$(call flat_session,$(CHECK_FLAT),FF,)

# Setup at SS and hold at SS and FF, over the whole design and at each slice's boundary.
flat-timing: flat-sessions
	@python3 scripts/flat_verdict.py $(CHECK_FLAT) --check timing --inputs $(CHECK_FLAT)/inputs

# Launch against capture latency on the register pairs that cross each slice's boundary.
boundary-skew: flat-sessions
	@python3 scripts/flat_verdict.py $(CHECK_FLAT) --check skew --inputs $(CHECK_FLAT)/inputs \
	  --clocks $(CHECK_FLAT)/clocks

# The same SS session with the core clock at 790 ps must fail, and its worst setup slack must
# fall by at least 50 ps against the run at 888 ps, so that a layout that fails already still
# shows the case.
flat-timing-tight: flat-sessions
	@rm -rf $(CHECK_BUILD)/flat_tight
	$(call flat_session,$(CHECK_BUILD)/flat_tight,SS,tests/cases/flat_tight_period.sdc)
	@good=$$(sed -n 's/^flat: worst setup \(-*[0-9.]*\) ps.*/\1/p' $(CHECK_FLAT)/ss.log); \
	tight=$$(sed -n 's/^flat: worst setup \(-*[0-9.]*\) ps.*/\1/p' $(CHECK_BUILD)/flat_tight/ss.log); \
	if python3 scripts/flat_verdict.py $(CHECK_BUILD)/flat_tight --check timing --corners ss \
	    > $(CHECK_BUILD)/flat_tight/verdict.log; then \
	  echo "flat-timing-tight: the 790 ps clock passed"; exit 1; \
	elif ! awk "BEGIN { exit !($$tight < $$good - 50) }"; then \
	  echo "flat-timing-tight: worst setup $$tight ps at 790 ps against $$good ps at 888 ps, not 50 ps worse"; exit 1; \
	else \
	  grep FAIL $(CHECK_BUILD)/flat_tight/verdict.log | head -4; \
	  echo "flat-timing-tight: worst setup $$tight ps at 790 ps against $$good ps at 888 ps, fails as it must"; \
	fi

# The same SS session with a late clock at the registers of u_slice5 must fail there, with a skew
# at least 30 ps away from that of the run without it.
boundary-skew-late: flat-sessions
	@rm -rf $(CHECK_BUILD)/flat_late
	$(call flat_session,$(CHECK_BUILD)/flat_late,SS,tests/cases/flat_slice_latency.sdc)
	@good=$$(awk -F'\t' '$$1 == "u_slice5" && $$2 == "setup" { print $$8 }' $(CHECK_FLAT)/ss/boundary.tsv); \
	late=$$(awk -F'\t' '$$1 == "u_slice5" && $$2 == "setup" { print $$8 }' $(CHECK_BUILD)/flat_late/ss/boundary.tsv); \
	if python3 scripts/flat_verdict.py $(CHECK_BUILD)/flat_late --check skew --corners ss \
	    --clocks $(CHECK_FLAT)/clocks > $(CHECK_BUILD)/flat_late/verdict.log; then \
	  echo "boundary-skew-late: the late slice clock passed"; exit 1; \
	elif ! grep -q 'FAIL  ss: u_slice5 boundary skew' $(CHECK_BUILD)/flat_late/verdict.log; then \
	  cat $(CHECK_BUILD)/flat_late/verdict.log; echo "boundary-skew-late: failed, but not on u_slice5's skew"; exit 1; \
	elif ! awk "BEGIN { d = $$late - $$good; exit !(d > 30 || d < -30) }"; then \
	  echo "boundary-skew-late: u_slice5 skew $$late ps against $$good ps without the case, not 30 ps apart"; exit 1; \
	else \
	  grep 'FAIL  ss: u_slice5' $(CHECK_BUILD)/flat_late/verdict.log; \
	  echo "boundary-skew-late: u_slice5 skew $$late ps against $$good ps without the case, fails as it must"; \
	fi
