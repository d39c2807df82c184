# Tool recipes: synthesis (gatesyn), layout (laypnr) and equivalence (eqcheck) of both levels

GATESYN ?= gatesyn
LAYPNR ?= laypnr
# The top's IR estimate runs in the open OpenROAD (tools/README.rst, Steps)
OPENROAD ?= openroad
EQCHECK ?= eqcheck

# slice inputs
SLICE_BUILD ?= build/l2_slice
SLICE_RTL ?= rtl/l2_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/slice/*.sv)) rtl/l2_slice.sv
SLICE_MACROS := fakeram_256x128 fakeram7_256x32 fakeram7_64x28
SLICE_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLICE_CELL_LIBS := $(foreach vt,LVT SLVT RVT,$(SLICE_NLDM)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(sort $(wildcard $(foreach group,AO INVBUF OA SIMPLE,$(SLICE_NLDM)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib.gz))))
SLICE_LAYOUT_ENV := SLICE_BUILD=$(abspath $(SLICE_BUILD)) SLICE_HOOKS=$(abspath tools/hooks)
slice_empty :=
slice_space := $(slice_empty) $(slice_empty)
slice_comma := ,

# Run a tool into a log, show its last lines on failure, and pass its status on.
# $(1) log, $(2) command
slice_logged = $(2) > $(1) 2>&1 || { tail -n 40 $(1); echo "slice: failed, see $(1)"; exit 1; }

.PHONY: slice-synth slice-floorplan slice-place slice-equivalence slice-flow
.PHONY: slice-cts slice-route slice-eco slice-final slice-gds slice-views

slice-synth: $(SLICE_BUILD)/synth/l2_slice.v
slice-floorplan: $(SLICE_BUILD)/floorplan.odb
slice-place: $(SLICE_BUILD)/place.odb
slice-flow: slice-place slice-equivalence
slice-cts: $(SLICE_BUILD)/cts.odb
slice-route: $(SLICE_BUILD)/route.odb
slice-eco: $(SLICE_BUILD)/eco.odb
slice-final: $(SLICE_BUILD)/final/l2_slice.def
slice-gds: $(SLICE_BUILD)/final/l2_slice.gds
slice-views: $(SLICE_BUILD)/views/l2_slice.lef slice-gds

# Prefix of the slice's tool runs, for example taskset -c 0-3 to pin them to as many cores as the
# settings' thread count, so that runs repeat.
SLICE_PIN ?=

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
	  flow/common/scan_stitch.tcl constraints/l2_slice.func.sdc tools/hooks/slice_buffering.tcl

$(SLICE_STAMPS)/cts: slice-inputs
	@$(slice_stamp) $@ flow/slice/settings.tcl flow/slice/cts.tcl flow/common/checks.tcl constraints/l2_slice.func.sdc \
	  tools/hooks/slice_cts.tcl tools/hooks/slice_repair.tcl

$(SLICE_STAMPS)/route: slice-inputs
	@$(slice_stamp) $@ flow/slice/settings.tcl flow/slice/route.tcl flow/common/checks.tcl constraints/l2_slice.func.sdc \
	  tools/hooks/slice_repair.tcl tools/hooks/slice_buffering.tcl

$(SLICE_STAMPS)/eco: slice-inputs
	@$(slice_stamp) $@ flow/slice/settings.tcl flow/slice/eco.tcl flow/common/checks.tcl flow/common/hold_cells.tcl \
	  constraints/l2_slice.func.sdc tools/hooks/slice_eco.tcl

$(SLICE_STAMPS)/final: slice-inputs
	@$(slice_stamp) $@ flow/slice/settings.tcl flow/slice/final.tcl flow/common/checks.tcl constraints/l2_slice.func.sdc

$(SLICE_STAMPS)/gds: slice-inputs
	@$(slice_stamp) $@ scripts/merge_gds.py

$(SLICE_STAMPS)/views: slice-inputs
	@$(slice_stamp) $@ flow/slice/settings.tcl flow/slice/views.tcl constraints/l2_slice.func.sdc scripts/check_views.py

# synthesis
$(SLICE_BUILD)/synth/l2_slice.v: $(SLICE_STAMPS)/synth
	@echo "slice: synthesis"
	@mkdir -p $(@D)
	@$(call slice_logged,$(@D)/synth.log,$(SLICE_PIN) $(GATESYN) tools/synth_slice.tcl $(@D) $(SLICE_RTL))
	@grep -h 'FLOW-040' $(@D)/synth.log
	@sed -n 's/^cells /slice: synthesis cells /p' $(@D)/results.rpt

# floorplan, grid, taps and scan flops
$(SLICE_BUILD)/floorplan.odb: $(SLICE_STAMPS)/floorplan $(SLICE_BUILD)/synth/l2_slice.v
	@echo "slice: floorplan"
	@$(call slice_logged,$(SLICE_BUILD)/floorplan.log,$(SLICE_LAYOUT_ENV) $(SLICE_PIN) $(LAYPNR) -exit flow/slice/floorplan.tcl)
	@grep -h '^floorplan:\|^scan swap:\|IFP-0102\|PSM-0040' $(SLICE_BUILD)/floorplan.log

# placement, scan chains and repair
$(SLICE_BUILD)/place.odb: $(SLICE_STAMPS)/place $(SLICE_BUILD)/floorplan.odb
	@echo "slice: placement"
	@$(call slice_logged,$(SLICE_BUILD)/place.log,$(SLICE_LAYOUT_ENV) $(SLICE_PIN) $(LAYPNR) -exit flow/slice/place.tcl)
	@grep -h '^scan stitch:\|^place:\|^constraints:\|^wns\|^tns\|^worst slack' $(SLICE_BUILD)/place.log

# clock tree, with repair of setup at SS and hold at FF
$(SLICE_BUILD)/cts.odb: $(SLICE_STAMPS)/cts $(SLICE_BUILD)/place.odb
	@echo "slice: clock tree"
	@$(call slice_logged,$(SLICE_BUILD)/cts.log,$(SLICE_LAYOUT_ENV) $(SLICE_PIN) $(LAYPNR) -exit flow/slice/cts.tcl)
	@grep -h '^clock tree: [0-9]\|CTS-0901\|^cts:\|^tns\|^worst slack' $(SLICE_BUILD)/cts.log

# A later revision of the slice names the build folder of the routed revision that it patches.
SLICE_PATCH_FROM ?=

ifeq ($(SLICE_PATCH_FROM),)
# global route, repair on it, detailed route
$(SLICE_BUILD)/route.odb: $(SLICE_STAMPS)/route $(SLICE_BUILD)/cts.odb
	@echo "slice: routing"
	@$(call slice_logged,$(SLICE_BUILD)/route.log,$(SLICE_LAYOUT_ENV) $(SLICE_PIN) $(LAYPNR) -exit flow/slice/route.tcl)
	@grep -h 'GRT-9010\|GRT-9012\|^route:\|^tns\|^worst slack' $(SLICE_BUILD)/route.log
else
# The probe netlist (revision A's RTL with the conditions that the change reads brought out to
# ports) and the change's own logic, synthesized alone.
SLICE_PROBE ?=
SLICE_CHANGE_RTL ?= eco/repair_priority.sv
SLICE_CHANGE_TOP ?= l2_eco_repair_priority
SLICE_CHANGE_SDC ?= eco/repair_priority.sdc
SLICE_SPLICE ?= eco/splice.json

$(SLICE_STAMPS)/change: slice-inputs
	@$(slice_stamp) $@ tools/synth_change.tcl $(SLICE_CHANGE_RTL) $(SLICE_CHANGE_SDC)

$(SLICE_BUILD)/change/change.v: $(SLICE_STAMPS)/change
	@echo "slice: synthesis of the change"
	@mkdir -p $(@D)
	@$(call slice_logged,$(@D)/synth.log,$(SLICE_PIN) $(GATESYN) tools/synth_change.tcl $(@D) $(SLICE_CHANGE_TOP) $(SLICE_CHANGE_SDC) $(SLICE_CHANGE_RTL))
	@sed -n 's/^cells /slice: change cells /p' $(@D)/results.rpt

$(SLICE_STAMPS)/patch: slice-inputs
	@$(slice_stamp) $@ flow/slice/settings.tcl flow/slice/patch.tcl flow/common/checks.tcl constraints/l2_slice.func.sdc \
	  scripts/eco_splice.py scripts/eco_patch.py scripts/netlist.py $(SLICE_SPLICE)

# The patch takes the routed revision's closed database and final netlist, finds the nets that the
# change joins, and checks the patched netlist against the new synthesis on random patterns.
SLICE_TYPICAL_LIBS := $(subst _SS_,_TT_,$(SLICE_CELL_LIBS))
$(SLICE_BUILD)/route.odb: $(SLICE_STAMPS)/patch $(SLICE_BUILD)/synth/l2_slice.v $(SLICE_PROBE)/synth/l2_slice.v \
  $(SLICE_BUILD)/change/change.v $(SLICE_PATCH_FROM)/eco.odb $(SLICE_PATCH_FROM)/final/l2_slice.v
	@echo "slice: functional patch on $(SLICE_PATCH_FROM)/eco.odb"
	@$(call slice_logged,$(SLICE_BUILD)/patch_netlist.log,$(PYTHON) scripts/eco_splice.py \
	  --routed $(SLICE_PATCH_FROM)/final/l2_slice.v --probe $(SLICE_PROBE)/synth/l2_slice.v \
	  --change $(SLICE_BUILD)/change/change.v --splice $(SLICE_SPLICE) --liberty $(SLICE_TYPICAL_LIBS) \
	  --hold scan_en=0 --target $(SLICE_BUILD)/synth/l2_slice.v --skip '/(SI|SE)$$' --skip 'port:scan_out' \
	  --out $(SLICE_BUILD)/patch.json)
	@grep -h '^eco splice: [0-9]\|^eco splice: seed\|equal nets\|substitution' $(SLICE_BUILD)/patch_netlist.log
	@$(call slice_logged,$(SLICE_BUILD)/patch.log,PATCH_START=$(abspath $(SLICE_PATCH_FROM))/eco.odb \
	  PATCH_FILE=$(abspath $(SLICE_BUILD))/patch.tcl $(SLICE_LAYOUT_ENV) $(SLICE_PIN) $(LAYPNR) -exit flow/slice/patch.tcl)
	@grep -h '^patch:\|^tns\|^worst slack' $(SLICE_BUILD)/patch.log
endif

# closure on the extracted routes: repair, route again, mend the markers
$(SLICE_BUILD)/eco.odb: $(SLICE_STAMPS)/eco $(SLICE_BUILD)/route.odb
	@echo "slice: closure on the routed database"
	@$(call slice_logged,$(SLICE_BUILD)/eco.log,$(SLICE_LAYOUT_ENV) $(SLICE_PIN) $(LAYPNR) -exit flow/slice/eco.tcl)
	@grep -h '^eco:\|^routed' $(SLICE_BUILD)/eco.log

# fill, final netlist and parasitics
$(SLICE_BUILD)/final/l2_slice.def $(SLICE_BUILD)/final/l2_slice.odb $(SLICE_BUILD)/final/l2_slice.v \
  $(SLICE_BUILD)/final/l2_slice.spef &: $(SLICE_STAMPS)/final $(SLICE_BUILD)/eco.odb
	@echo "slice: fill and extraction"
	@mkdir -p $(SLICE_BUILD)/final
	@$(call slice_logged,$(SLICE_BUILD)/final.log,$(SLICE_LAYOUT_ENV) $(SLICE_PIN) $(LAYPNR) -exit flow/slice/final.tcl)
	@grep -h '^final:\|^tns\|^worst slack' $(SLICE_BUILD)/final.log

# GDS from the final DEF with the kit's cell layouts; the SRAMs have none and stay empty cells
SLICE_PLATFORM := $(FLOW_HOME)/platforms/asap7
SLICE_GDS_LEFS := $(SLICE_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L SL R,$(SLICE_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(addprefix $(SLICE_PLATFORM)/lef/,$(addsuffix .lef,$(SLICE_MACROS)))
SLICE_GDS_CELLS := $(foreach vt,L SL R,$(SLICE_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(SLICE_BUILD)/final/l2_slice.gds: $(SLICE_STAMPS)/gds $(SLICE_BUILD)/final/l2_slice.def
	@echo "slice: GDS"
	@$(call slice_logged,$(SLICE_BUILD)/final/gds.log,$(PYTHON) scripts/merge_gds.py \
	  --def $(SLICE_BUILD)/final/l2_slice.def --top l2_slice --tech $(SLICE_PLATFORM)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(SLICE_GDS_LEFS)) $(addprefix --gds ,$(SLICE_GDS_CELLS)) --empty 'fakeram.*' --out $@)
	@grep -h '^merge: wrote' $(SLICE_BUILD)/final/gds.log

# Abstract and one timing view a corner, each in a session of its own, then hold the views to
# their corners.
SLICE_VIEWS := $(SLICE_BUILD)/views
$(SLICE_VIEWS)/l2_slice.lef $(SLICE_VIEWS)/l2_slice_slow.lib $(SLICE_VIEWS)/l2_slice_fast.lib \
  $(SLICE_VIEWS)/l2_slice_typical.lib &: $(SLICE_STAMPS)/views $(SLICE_BUILD)/final/l2_slice.odb \
  $(SLICE_BUILD)/final/l2_slice.spef
	@echo "slice: views"
	@mkdir -p $(SLICE_VIEWS)
	@for corner in slow fast typical; do \
	  $(call slice_logged,$(SLICE_VIEWS)/$$corner.log,SLICE_CORNER=$$corner $(SLICE_LAYOUT_ENV) $(SLICE_PIN) \
	    $(LAYPNR) -exit flow/slice/views.tcl); \
	done
	@$(PYTHON) scripts/check_views.py $(SLICE_VIEWS)/l2_slice_slow.lib $(SLICE_VIEWS)/l2_slice_typical.lib \
	  $(SLICE_VIEWS)/l2_slice_fast.lib
	@if $(PYTHON) scripts/check_views.py $(SLICE_VIEWS)/l2_slice_slow.lib $(SLICE_VIEWS)/l2_slice_typical.lib \
	    tests/cases/view_fast_as_slow.lib > $(SLICE_VIEWS)/check_bad.log 2>&1; then \
	  echo "views: the fast view with slow delays passed"; exit 1; \
	else \
	  grep FAIL $(SLICE_VIEWS)/check_bad.log; echo "views: the fast view with slow delays fails, as it must"; \
	fi
	@grep -h '  SIZE' $(SLICE_VIEWS)/l2_slice.lef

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
	  echo "threads: 4"; \
	  echo "budget_wall_s: 1800"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $$dir/job.yaml; \
	cd $$dir && $(call slice_logged,run.log,$(EQCHECK) --config job.yaml); \
	grep -h 'Verdict' run.log

include tools/top.mk
