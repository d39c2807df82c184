# Revision B's layouts

# The slice of revision B is revision A's closed routed slice with the functional patch, then the
# same closure, fill, GDS and timing views as revision A.
ECO_SLICE_BUILD := build/l2_slice_eco
ECO_TOP_BUILD := build/l2_top_eco
ECO_PROBE_BUILD := build/l2_slice_probe

.PHONY: eco-slice eco-top eco-layouts eco-checks

eco-slice: eco-rtl eco-probe-rtl slice-views
	@$(MAKE) --no-print-directory SLICE_BUILD=$(ECO_PROBE_BUILD) SLICE_RTL="$(ECO_PROBE_SLICE_RTL)" \
	  $(ECO_PROBE_BUILD)/synth/l2_slice.v
	@$(MAKE) --no-print-directory SLICE_BUILD=$(ECO_SLICE_BUILD) SLICE_RTL="$(ECO_SLICE_RTL)" \
	  SLICE_PATCH_FROM=$(SLICE_BUILD) SLICE_PROBE=$(ECO_PROBE_BUILD) \
	  $(ECO_SLICE_BUILD)/views/l2_slice.lef $(ECO_SLICE_BUILD)/final/l2_slice.gds

# The top of revision B is revision A's top as it stands; only its GDS takes revision B's slice.
# Its DEF is a copy of revision A's, so that the sign-off of revision B holds it against revision
# A's as its frozen start.
eco-top: $(ECO_TOP_BUILD)/l2_top.gds $(ECO_TOP_BUILD)/l2_top.def

$(ECO_TOP_BUILD)/l2_top.def: $(TOP_BUILD)/final/l2_top.def
	@mkdir -p $(@D)
	cp $< $@

$(ECO_TOP_BUILD)/l2_top.gds: $(TOP_BUILD)/final/l2_top.def $(ECO_SLICE_BUILD)/final/l2_slice.gds \
  $(ECO_SLICE_BUILD)/views/l2_slice.lef scripts/merge_gds.py
	@echo "eco: top GDS around revision B's slice"
	@mkdir -p $(@D)
	@python3 scripts/merge_gds.py --def $(TOP_BUILD)/final/l2_top.def --top l2_top --tech $(TOP_KIT)/KLayout/asap7.lyt \
	  --lef $(TOP_KIT)/lef/asap7_tech_1x_201209.lef --lef $(TOP_KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	  --lef $(TOP_KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef --lef $(abspath $(ECO_SLICE_BUILD)/views/l2_slice.lef) \
	  --gds $(TOP_KIT)/gds/asap7sc7p5t_28_L_220121a.gds --gds $(TOP_KIT)/gds/asap7sc7p5t_28_SL_220121a.gds \
	  --gds $(ECO_SLICE_BUILD)/final/l2_slice.gds --empty 'fakeram.*' --out $@ > $(@D)/merge.log 2>&1 \
	  || { tail -n 20 $(@D)/merge.log; echo "eco: failed, see $(@D)/merge.log"; exit 1; }
	@tail -n 1 $(@D)/merge.log

eco-layouts: eco-slice eco-top

# Own checks of revision B: scan shift, four-state reset of the slice's RTL and of the netlists,
# flat timing and boundary skew with revision A's top, SLVT share, and the routed utilization.
eco-checks: eco-slice
	@$(MAKE) --no-print-directory -k SLICE_BUILD=$(ECO_SLICE_BUILD) CHECK_BUILD=build/checks_eco CHECK_RTL=$(ECO_RTL) \
	  scan-shift reset-sim-slice-rtl reset-sim-slice-netlist reset-sim-top-netlist flat-timing boundary-skew vt-mix-final
	@python3 scripts/slice_utilization.py $(ECO_SLICE_BUILD)/final/l2_slice.def --stage routed --lef $(CHECK_LEF)
	@python3 scripts/macros_kept.py $(SLICE_BUILD)/final/l2_slice.def $(ECO_SLICE_BUILD)/final/l2_slice.def
	@mkdir -p build/checks_eco
	@sed '0,/fakeram_256x128 + FIXED ( \([0-9]*\) /s//fakeram_256x128 + FIXED ( 1\1 /' $(ECO_SLICE_BUILD)/final/l2_slice.def \
	  > build/checks_eco/moved_macro.def
	@if python3 scripts/macros_kept.py $(SLICE_BUILD)/final/l2_slice.def build/checks_eco/moved_macro.def; then \
	  echo "macros kept: a moved macro passed"; exit 1; else echo "macros kept: a moved macro fails, as it must"; fi
