# Tool recipes of the top level: synthesis, floorplan, placement, clock tree, routing, GDS and IR

TOP_BUILD ?= build/l2_top
TOP_PIN ?=
TOP_RTL ?= rtl/l2_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/top/*.sv)) rtl/l2_top.sv
TOP_SLICE_VIEWS ?= $(SLICE_BUILD)/views
TOP_SLICE_GDS ?= $(SLICE_BUILD)/final/l2_slice.gds
TOP_STAMPS := $(TOP_BUILD)/stamps
TOP_SETTINGS := flow/top/settings.tcl flow/common/checks.tcl flow/common/hold_cells.tcl
TOP_LAYOUT_ENV := TOP_BUILD=$(abspath $(TOP_BUILD)) SLICE_VIEWS=$(abspath $(TOP_SLICE_VIEWS)) \
  SLICE_GDS=$(abspath $(TOP_SLICE_GDS)) TOP_HOOKS=$(abspath tools/hooks)
TOP_LEF := $(TOP_SLICE_VIEWS)/l2_slice.lef
TOP_SLOW_LIB := $(TOP_SLICE_VIEWS)/l2_slice_slow.lib
TOP_FAST_LIB := $(TOP_SLICE_VIEWS)/l2_slice_fast.lib
TOP_KIT := $(FLOW_HOME)/platforms/asap7

top_logged = $(2) > $(1) 2>&1 || { tail -n 40 $(1); echo "top: failed, see $(1)"; exit 1; }
top_stamp = python3 scripts/stamp.py

.PHONY: top-views top-synth top-floorplan top-place top-congestion top-cts top-route top-eco top-final top-gds top-ir top-inputs \
  top-power-sources

top-views: $(TOP_LEF) $(TOP_SLOW_LIB) $(TOP_FAST_LIB)
top-synth: $(TOP_BUILD)/synth/l2_top.v
top-floorplan: $(TOP_BUILD)/1_floorplan.odb
top-place: $(TOP_BUILD)/2_place.odb
top-congestion: $(TOP_BUILD)/3_groute_strip_cuts.rpt
top-cts: $(TOP_BUILD)/3_cts.odb
top-route: $(TOP_BUILD)/4_route.odb
top-eco: $(TOP_BUILD)/4_eco.odb
top-final: $(TOP_BUILD)/final/l2_top.def
top-gds: $(TOP_BUILD)/final/l2_top.gds
top-ir: $(TOP_BUILD)/6_ir.rpt

# Views of an unfinished slice, one corner a session, when TOP_SLICE_DATABASE names its database
ifdef TOP_SLICE_DATABASE
$(TOP_LEF) $(TOP_SLOW_LIB) $(TOP_FAST_LIB) &: $(TOP_SLICE_DATABASE) flow/top/slice_views.tcl
	@echo "top: slice views from $(TOP_SLICE_DATABASE)"
	@mkdir -p $(TOP_SLICE_VIEWS)
	@for corner in slow fast typical; do \
	  $(call top_logged,$(TOP_SLICE_VIEWS)/views_$$corner.log,SLICE_DATABASE=$(abspath $(TOP_SLICE_DATABASE)) \
	    SLICE_CORNER=$$corner $(TOP_LAYOUT_ENV) $(TOP_PIN) $(LAYPNR) -exit flow/top/slice_views.tcl); \
	done
endif

# Stamp each stage's inputs by content, so that only a real change reruns it
top-inputs:

$(TOP_STAMPS)/synth: top-inputs | $(TOP_SLOW_LIB)
	@$(top_stamp) $@ $(TOP_RTL) tools/synth_top.tcl constraints/l2_top.func.sdc $(TOP_SLOW_LIB)

$(TOP_STAMPS)/floorplan: top-inputs | $(TOP_LEF) $(TOP_SLOW_LIB)
	@$(top_stamp) $@ $(TOP_SETTINGS) flow/top/floorplan.tcl flow/common/scan_swap.tcl constraints/l2_top.func.sdc \
	  $(TOP_LEF)

$(TOP_STAMPS)/place: top-inputs | $(TOP_SLOW_LIB)
	@$(top_stamp) $@ $(TOP_SETTINGS) flow/top/place.tcl flow/top/scan_chains.tcl flow/top/strip_paths.tcl \
	  constraints/l2_top.func.sdc $(TOP_SLOW_LIB)

$(TOP_STAMPS)/congestion: top-inputs
	@$(top_stamp) $@ $(TOP_SETTINGS) flow/top/congestion.tcl flow/top/strip_paths.tcl

$(TOP_STAMPS)/cts: top-inputs | $(TOP_SLOW_LIB) $(TOP_FAST_LIB)
	@$(top_stamp) $@ $(TOP_SETTINGS) flow/top/cts.tcl flow/top/slice_clocks.tcl flow/top/scan_order.tcl flow/top/reports.tcl \
	  flow/top/strip_paths.tcl constraints/l2_top.func.sdc $(TOP_SLOW_LIB) $(TOP_FAST_LIB)

$(TOP_STAMPS)/route: top-inputs | $(TOP_SLOW_LIB) $(TOP_FAST_LIB)
	@$(top_stamp) $@ $(TOP_SETTINGS) flow/top/route.tcl flow/top/reports.tcl flow/top/strip_paths.tcl tools/hooks/top_route.tcl \
	  constraints/l2_top.func.sdc \
	  $(TOP_SLOW_LIB) $(TOP_FAST_LIB)

$(TOP_STAMPS)/eco: top-inputs | $(TOP_SLOW_LIB) $(TOP_FAST_LIB)
	@$(top_stamp) $@ $(TOP_SETTINGS) flow/top/eco.tcl flow/top/reports.tcl tools/hooks/top_eco.tcl \
	  constraints/l2_top.func.sdc $(TOP_SLOW_LIB) $(TOP_FAST_LIB)

$(TOP_STAMPS)/final: top-inputs | $(TOP_SLOW_LIB) $(TOP_FAST_LIB)
	@$(top_stamp) $@ $(TOP_SETTINGS) flow/top/final.tcl flow/top/reports.tcl flow/top/strip_paths.tcl \
	  constraints/l2_top.func.sdc $(TOP_SLOW_LIB) $(TOP_FAST_LIB)

$(TOP_STAMPS)/gds: top-inputs | $(TOP_SLICE_GDS) $(TOP_LEF)
	@$(top_stamp) $@ scripts/merge_gds.py $(TOP_LEF) $(TOP_SLICE_GDS)

$(TOP_STAMPS)/ir: top-inputs
	@$(top_stamp) $@ $(TOP_SETTINGS) flow/top/ir.tcl scripts/power_sources.py signoff/l2_top.toml

# synthesis of the top's own logic against the slice view
$(TOP_BUILD)/synth/l2_top.v: $(TOP_STAMPS)/synth
	@echo "top: synthesis"
	@mkdir -p $(@D)
	@$(call top_logged,$(@D)/synth.log,$(TOP_PIN) $(GATESYN) tools/synth_top.tcl $(@D) $(TOP_SLOW_LIB) $(TOP_RTL))
	@grep -h 'FLOW-040' $(@D)/synth.log
	@sed -n 's/^cells /top: synthesis cells /p' $(@D)/results.rpt

# floorplan, slices, pins, grid, taps and scan flops
$(TOP_BUILD)/1_floorplan.odb: $(TOP_STAMPS)/floorplan $(TOP_BUILD)/synth/l2_top.v
	@echo "top: floorplan"
	@$(call top_logged,$(TOP_BUILD)/1_floorplan.log,$(TOP_LAYOUT_ENV) $(TOP_PIN) $(LAYPNR) -exit flow/top/floorplan.tcl)
	@grep -h '^Die\|^South\|^scan swap:\|PSM-0040' $(TOP_BUILD)/1_floorplan.log

# placement, scan chains, repair and timing at SS
$(TOP_BUILD)/2_place.odb: $(TOP_STAMPS)/place $(TOP_BUILD)/1_floorplan.odb
	@echo "top: placement"
	@$(call top_logged,$(TOP_BUILD)/2_place.log,$(TOP_LAYOUT_ENV) $(TOP_PIN) $(LAYPNR) -exit flow/top/place.tcl)
	@grep -h '^scan chains:\|^place:\|^constraints:\|^wns\|^tns' $(TOP_BUILD)/2_place.log

# global route of the placement and the use of the strip's M4 and M6 tracks
$(TOP_BUILD)/3_groute_strip_cuts.rpt: $(TOP_STAMPS)/congestion $(TOP_BUILD)/2_place.odb
	@echo "top: global route of the placement"
	@$(call top_logged,$(TOP_BUILD)/3_groute.log,$(TOP_LAYOUT_ENV) $(TOP_PIN) $(LAYPNR) -exit flow/top/congestion.tcl)
	@grep -h '^Strip cut\|^wns\|^tns' $(TOP_BUILD)/3_groute.log

# clock trees, slice clocks, setup repair at SS and hold repair at SS and FF
$(TOP_BUILD)/3_cts.odb: $(TOP_STAMPS)/cts $(TOP_BUILD)/2_place.odb
	@echo "top: clock tree"
	@$(call top_logged,$(TOP_BUILD)/3_cts.log,$(TOP_LAYOUT_ENV) $(TOP_PIN) $(LAYPNR) -exit flow/top/cts.tcl)
	@grep -h 'CTS-0901\|^slice clocks:\|^cts:\|^constraints:\|^tns' $(TOP_BUILD)/3_cts.log

# global route with repair, then detailed route
$(TOP_BUILD)/4_route.odb: $(TOP_STAMPS)/route $(TOP_BUILD)/3_cts.odb
	@echo "top: routing"
	@$(call top_logged,$(TOP_BUILD)/4_route.log,$(TOP_LAYOUT_ENV) $(TOP_PIN) $(LAYPNR) -exit flow/top/route.tcl)
	@grep -h 'GRT-0096\|^global_route:\|DRT-0199\|ANT-\|^tns' $(TOP_BUILD)/4_route.log

# slew and load repair on the extracted routes
$(TOP_BUILD)/4_eco.odb: $(TOP_STAMPS)/eco $(TOP_BUILD)/4_route.odb
	@echo "top: closure"
	@$(call top_logged,$(TOP_BUILD)/4_eco.log,$(TOP_LAYOUT_ENV) $(TOP_PIN) $(LAYPNR) -exit flow/top/eco.tcl)
	@grep -h '^routed:\|^eco:\|^tns' $(TOP_BUILD)/4_eco.log

# fill, final database, netlist and DEF, extraction and timing at both corners
$(TOP_BUILD)/final/l2_top.def: $(TOP_STAMPS)/final $(TOP_BUILD)/4_eco.odb
	@echo "top: final"
	@$(call top_logged,$(TOP_BUILD)/5_final.log,$(TOP_LAYOUT_ENV) $(TOP_PIN) $(LAYPNR) -exit flow/top/final.tcl)
	@grep -h '^final:\|^tns' $(TOP_BUILD)/5_final.log

# GDS of the top, its cells and the slice
$(TOP_BUILD)/final/l2_top.gds: $(TOP_STAMPS)/gds $(TOP_BUILD)/final/l2_top.def
	@echo "top: GDS"
	@$(call top_logged,$(TOP_BUILD)/final/merge.log,$(TOP_PIN) python3 scripts/merge_gds.py \
	  --def $(TOP_BUILD)/final/l2_top.def --top l2_top --tech $(TOP_KIT)/KLayout/asap7.lyt \
	  --lef $(TOP_KIT)/lef/asap7_tech_1x_201209.lef --lef $(TOP_KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	  --lef $(TOP_KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef --lef $(abspath $(TOP_LEF)) \
	  --gds $(TOP_KIT)/gds/asap7sc7p5t_28_L_220121a.gds --gds $(TOP_KIT)/gds/asap7sc7p5t_28_SL_220121a.gds \
	  --gds $(TOP_SLICE_GDS) --empty 'fakeram.*' --out $@)
	@tail -n 1 $(TOP_BUILD)/final/merge.log

# static IR drop of each rail, fed at the bumps that signoff/l2_top.toml lists
$(TOP_BUILD)/6_ir.rpt: $(TOP_STAMPS)/ir $(TOP_BUILD)/final/l2_top.def
	@echo "top: IR drop"
	@python3 scripts/power_sources.py vsrc signoff/l2_top.toml $(TOP_BUILD)/6_ir_sources
	@$(call top_logged,$(TOP_BUILD)/6_ir.log,$(TOP_LAYOUT_ENV) $(TOP_PIN) $(OPENROAD) -exit flow/top/ir.tcl)
	@cat $@

# Hold the sign-off feed points to the floorplan's M9 straps, and see a layout without straps fail
top-power-sources: $(TOP_BUILD)/1_floorplan.odb
	python3 scripts/power_sources.py check signoff/l2_top.toml $(TOP_BUILD)/1_floorplan.def
	python3 scripts/power_sources.py check signoff/l2_top_eco.toml $(TOP_BUILD)/1_floorplan.def
	@if python3 scripts/power_sources.py check signoff/l2_top.toml tests/cases/top_no_m9_straps.def \
	    > $(TOP_BUILD)/power_sources_bad.log 2>&1; then \
	  echo "top-power-sources: the layout without M9 straps passed"; exit 1; \
	else \
	  grep FAIL $(TOP_BUILD)/power_sources_bad.log; echo "top-power-sources: the layout without M9 straps fails, as it must"; \
	fi
