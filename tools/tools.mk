# Tool recipes: synthesis (gatesyn), layout (laypnr) and equivalence (eqcheck) of both levels

GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck

# slice inputs
SLICE_BUILD ?= build/l2_slice
SLICE_RTL ?= rtl/l2_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/slice/*.sv)) rtl/l2_slice.sv
SLICE_MACROS := fakeram_256x128 fakeram7_256x32 fakeram7_64x28
SLICE_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLICE_CELL_LIBS := $(foreach vt,LVT SLVT RVT,$(SLICE_NLDM)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(sort $(wildcard $(foreach group,AO INVBUF OA SIMPLE,$(SLICE_NLDM)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib.gz))))
SLICE_LAYOUT_ENV := SLICE_BUILD=$(abspath $(SLICE_BUILD))
slice_empty :=
slice_space := $(slice_empty) $(slice_empty)
slice_comma := ,

# Run a tool into a log, show its last lines on failure, and pass its status on.
# $(1) log, $(2) command
slice_logged = $(2) > $(1) 2>&1 || { tail -n 40 $(1); echo "slice: failed, see $(1)"; exit 1; }

.PHONY: slice-synth slice-floorplan slice-place slice-equivalence slice-flow

slice-synth: $(SLICE_BUILD)/synth/l2_slice.v
slice-floorplan: $(SLICE_BUILD)/floorplan.odb
slice-place: $(SLICE_BUILD)/place.odb
slice-flow: slice-place slice-equivalence

# Stamp each stage's inputs by content, so that only a real change reruns it.
SLICE_STAMPS := $(SLICE_BUILD)/stamps
slice_stamp = python3 scripts/stamp.py

.PHONY: slice-inputs
slice-inputs:

$(SLICE_STAMPS)/synth: slice-inputs
	@$(slice_stamp) $@ $(SLICE_RTL) tools/synth_slice.tcl constraints/l2_slice.func.sdc

$(SLICE_STAMPS)/floorplan: slice-inputs
	@$(slice_stamp) $@ flow/slice/settings.tcl flow/slice/floorplan.tcl flow/common/checks.tcl \
	  flow/common/scan_swap.tcl constraints/l2_slice.func.sdc

$(SLICE_STAMPS)/place: slice-inputs
	@$(slice_stamp) $@ flow/slice/settings.tcl flow/slice/place.tcl flow/common/checks.tcl \
	  flow/common/scan_stitch.tcl constraints/l2_slice.func.sdc

# synthesis
$(SLICE_BUILD)/synth/l2_slice.v: $(SLICE_STAMPS)/synth
	@echo "slice: synthesis"
	@mkdir -p $(@D)
	@$(call slice_logged,$(@D)/synth.log,$(GATESYN) tools/synth_slice.tcl $(@D) $(SLICE_RTL))
	@grep -h 'FLOW-040' $(@D)/synth.log
	@sed -n 's/^cells /slice: synthesis cells /p' $(@D)/results.rpt

# floorplan, grid, taps and scan flops
$(SLICE_BUILD)/floorplan.odb: $(SLICE_STAMPS)/floorplan $(SLICE_BUILD)/synth/l2_slice.v
	@echo "slice: floorplan"
	@$(call slice_logged,$(SLICE_BUILD)/floorplan.log,$(SLICE_LAYOUT_ENV) $(LAYPNR) -exit flow/slice/floorplan.tcl)
	@grep -h '^floorplan:\|^scan swap:\|IFP-0102\|PSM-0040' $(SLICE_BUILD)/floorplan.log

# placement, scan chains and repair
$(SLICE_BUILD)/place.odb: $(SLICE_STAMPS)/place $(SLICE_BUILD)/floorplan.odb
	@echo "slice: placement"
	@$(call slice_logged,$(SLICE_BUILD)/place.log,$(SLICE_LAYOUT_ENV) $(LAYPNR) -exit flow/slice/place.tcl)
	@grep -h '^scan stitch:\|^place:\|^constraints:\|^wns\|^tns\|^worst slack' $(SLICE_BUILD)/place.log

# Prove the placed netlist against the RTL with scan_en low and scan_out taken off both sides.
# The checker refuses linked paths and inputs in its own folder, so it runs in the real build
# folder with its inputs one level down. The synthesis stages guide its search, and they get
# the macros' boxes appended, since the checker reads no macro without them. Where the reference
# holds an x (listed in the findings, which the log shows), x counts as don't care.
slice-equivalence: $(SLICE_BUILD)/place.odb
	@echo "slice: equivalence of the placed netlist"
	@set -e; dir=$$(realpath $(SLICE_BUILD))/eqcheck; rm -rf $$dir; mkdir -p $$dir/in; \
	$(call slice_logged,$$dir/ref.log,$(GATESYN) ref --top l2_slice $(addprefix --lib ,$(SLICE_CELL_LIBS)) \
	  $(addprefix --blackbox ,$(SLICE_MACROS)) --remove-port scan_out --findings $$dir/in/findings.txt \
	  -o $$dir/in/ref.v $(SLICE_RTL) $(addprefix macros/,$(addsuffix .v,$(SLICE_MACROS)))); \
	python3 scripts/remove_ports.py $(SLICE_BUILD)/place.v $$dir/in/place.v --top l2_slice --port scan_out; \
	cp -r $(SLICE_BUILD)/synth/stages $$dir/in/stages; \
	for stage in $$dir/in/stages/*.v; do cat $$dir/in/ref.v.boxes >> $$stage; done; \
	golden_x=free; \
	if grep -E '^(x|undriven|full_case|parallel_case) ' $$dir/in/findings.txt; then golden_x=dont_care; fi; \
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/place.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'l2_slice'"; \
	  echo "verilog_design2_top: 'l2_slice'"; \
	  echo "liberty_files: [$(subst $(slice_space),$(slice_comma)$(slice_space),$(foreach lib,$(SLICE_CELL_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: $$golden_x"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: 6"; \
	  echo "budget_wall_s: 1800"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $$dir/job.yaml; \
	cd $$dir && $(call slice_logged,run.log,$(EQCHECK) --config job.yaml); \
	grep -h 'Verdict' run.log

include tools/top.mk
