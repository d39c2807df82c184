# Tool recipes of the top level: slice views, synthesis, floorplan, placement and strip congestion

TOP_BUILD ?= build/l2_top
TOP_PIN ?=
TOP_RTL ?= rtl/l2_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/top/*.sv)) rtl/l2_top.sv
TOP_SLICE_DATABASE ?= $(SLICE_BUILD)/place.odb
TOP_SLICE_VIEWS ?= $(TOP_BUILD)/slice_views
TOP_STAMPS := $(TOP_BUILD)/stamps
TOP_SETTINGS := flow/top/settings.tcl flow/common/checks.tcl
TOP_LAYOUT_ENV := TOP_BUILD=$(abspath $(TOP_BUILD)) SLICE_VIEWS=$(abspath $(TOP_SLICE_VIEWS))

top_logged = $(2) > $(1) 2>&1 || { tail -n 40 $(1); echo "top: failed, see $(1)"; exit 1; }
top_stamp = python3 scripts/stamp.py

.PHONY: top-views top-synth top-floorplan top-place top-congestion top-inputs

top-views: $(TOP_SLICE_VIEWS)/l2_slice.lef
top-synth: $(TOP_BUILD)/synth/l2_top.v
top-floorplan: $(TOP_BUILD)/1_floorplan.odb
top-place: $(TOP_BUILD)/2_place.odb
top-congestion: $(TOP_BUILD)/3_groute_strip_cuts.rpt

# Stamp each stage's inputs by content, so that only a real change reruns it
top-inputs:

$(TOP_STAMPS)/views: top-inputs | $(TOP_SLICE_DATABASE)
	@$(top_stamp) $@ $(TOP_SLICE_DATABASE) flow/top/slice_views.tcl flow/slice/settings.tcl constraints/l2_slice.func.sdc

$(TOP_STAMPS)/synth: top-inputs
	@$(top_stamp) $@ $(TOP_RTL) tools/synth_top.tcl constraints/l2_top.func.sdc

$(TOP_STAMPS)/floorplan: top-inputs
	@$(top_stamp) $@ $(TOP_SETTINGS) flow/top/floorplan.tcl flow/common/scan_swap.tcl constraints/l2_top.func.sdc

$(TOP_STAMPS)/place: top-inputs
	@$(top_stamp) $@ $(TOP_SETTINGS) flow/top/place.tcl flow/top/scan_chains.tcl flow/top/strip_paths.tcl \
	  constraints/l2_top.func.sdc

$(TOP_STAMPS)/congestion: top-inputs
	@$(top_stamp) $@ $(TOP_SETTINGS) flow/top/congestion.tcl flow/top/strip_paths.tcl

# abstract and timing view of the placed slice
$(TOP_SLICE_VIEWS)/l2_slice.lef $(TOP_SLICE_VIEWS)/l2_slice_slow.lib &: $(TOP_STAMPS)/views
	@echo "top: slice views"
	@mkdir -p $(TOP_SLICE_VIEWS)
	@$(call top_logged,$(TOP_SLICE_VIEWS)/views.log,SLICE_DATABASE=$(abspath $(TOP_SLICE_DATABASE)) \
	  $(TOP_LAYOUT_ENV) $(TOP_PIN) $(LAYPNR) -exit flow/top/slice_views.tcl)
	@grep -h '  SIZE' $(TOP_SLICE_VIEWS)/l2_slice.lef

# synthesis of the top's own logic against the slice view
$(TOP_BUILD)/synth/l2_top.v: $(TOP_STAMPS)/synth $(TOP_SLICE_VIEWS)/l2_slice_slow.lib
	@echo "top: synthesis"
	@mkdir -p $(@D)
	@$(call top_logged,$(@D)/synth.log,$(TOP_PIN) $(GATESYN) tools/synth_top.tcl $(@D) \
	  $(TOP_SLICE_VIEWS)/l2_slice_slow.lib $(TOP_RTL))
	@grep -h 'FLOW-040' $(@D)/synth.log
	@sed -n 's/^cells /top: synthesis cells /p' $(@D)/results.rpt

# floorplan, slices, pins, grid, taps and scan flops
$(TOP_BUILD)/1_floorplan.odb: $(TOP_STAMPS)/floorplan $(TOP_BUILD)/synth/l2_top.v $(TOP_SLICE_VIEWS)/l2_slice.lef
	@echo "top: floorplan"
	@$(call top_logged,$(TOP_BUILD)/1_floorplan.log,$(TOP_LAYOUT_ENV) $(TOP_PIN) $(LAYPNR) -exit flow/top/floorplan.tcl)
	@grep -h '^Die\|^South\|^scan swap:\|PSM-0040' $(TOP_BUILD)/1_floorplan.log

# placement, scan chains, repair and timing at SS
$(TOP_BUILD)/2_place.odb: $(TOP_STAMPS)/place $(TOP_BUILD)/1_floorplan.odb
	@echo "top: placement"
	@$(call top_logged,$(TOP_BUILD)/2_place.log,$(TOP_LAYOUT_ENV) $(TOP_PIN) $(LAYPNR) -exit flow/top/place.tcl)
	@grep -h '^scan chains:\|^place:\|^constraints:\|^wns\|^tns' $(TOP_BUILD)/2_place.log

# global route and the use of the strip's M4 and M6 tracks
$(TOP_BUILD)/3_groute_strip_cuts.rpt: $(TOP_STAMPS)/congestion $(TOP_BUILD)/2_place.odb
	@echo "top: global route"
	@$(call top_logged,$(TOP_BUILD)/3_groute.log,$(TOP_LAYOUT_ENV) $(TOP_PIN) $(LAYPNR) -exit flow/top/congestion.tcl)
	@grep -h '^Strip cut\|^wns\|^tns' $(TOP_BUILD)/3_groute.log
