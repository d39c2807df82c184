# Router sessions of the hand-off: constraints by mode for both levels, and the top's views

# Prefix of the sessions, for example taskset -c 0-3, to pin them to as many cores as the settings'
# thread count.
HANDOFF_PIN ?=
handoff_logged = $(2) > $(1) 2>&1 || { tail -n 40 $(1); echo "handoff: failed, see $(1)"; exit 1; }

# One mode a session, read on the final database with its extracted wires
$(HANDOFF_SLICE)/l2_slice.%.sdc: $(HANDOFF_STAMPS)/slice constraints/l2_slice.%.sdc flow/slice/handoff_sdc.tcl
	@echo "handoff: slice $* constraints"
	@mkdir -p $(HANDOFF_WORK) $(@D)
	@$(call handoff_logged,$(HANDOFF_WORK)/l2_slice_$*_sdc.log,HANDOFF_MODE=$* \
	  HANDOFF_DATABASE=$(abspath $(HANDOFF_SLICE_DATABASE)) HANDOFF_SPEF=$(abspath $(handoff_slice_stem).spef) \
	  HANDOFF_SDC=$(abspath $@) $(SLICE_LAYOUT_ENV) $(HANDOFF_PIN) $(LAYPNR) -exit flow/slice/handoff_sdc.tcl)
	@$(handoff_note) record $@ "written by flow/slice/handoff_sdc.tcl from $(HANDOFF_SLICE_DATABASE), \
	  $(handoff_slice_stem).spef and constraints/l2_slice.$*.sdc"

handoff_top_env = TOP_BUILD=$(abspath $(TOP_BUILD)) SLICE_VIEWS=$(abspath $(HANDOFF_SLICE_VIEWS)) \
  HANDOFF_DATABASE=$(abspath $(HANDOFF_TOP_DATABASE)) HANDOFF_SPEF=$(abspath $(handoff_top_stem).spef)

$(HANDOFF_TOP)/l2_top.%.sdc: $(HANDOFF_STAMPS)/slice $(HANDOFF_STAMPS)/top constraints/l2_top.%.sdc \
  flow/top/handoff_sdc.tcl
	@echo "handoff: top $* constraints"
	@mkdir -p $(HANDOFF_WORK) $(@D)
	@$(call handoff_logged,$(HANDOFF_WORK)/l2_top_$*_sdc.log,HANDOFF_MODE=$* HANDOFF_SDC=$(abspath $@) \
	  $(handoff_top_env) $(HANDOFF_PIN) $(LAYPNR) -exit flow/top/handoff_sdc.tcl)
	@$(handoff_note) record $@ "written by flow/top/handoff_sdc.tcl from $(HANDOFF_TOP_DATABASE), \
	  $(handoff_top_stem).spef, the slice views in $(HANDOFF_SLICE_VIEWS) and constraints/l2_top.$*.sdc"

# The top's abstract and one timing view a corner, each in a session of its own
$(HANDOFF_TOP)/l2_top.lef $(HANDOFF_CORNERS:%=$(HANDOFF_TOP)/l2_top_%.lib) &: $(HANDOFF_STAMPS)/slice \
  $(HANDOFF_STAMPS)/top constraints/l2_top.func.sdc flow/top/handoff_views.tcl
	@mkdir -p $(HANDOFF_WORK) $(HANDOFF_TOP)
	@for corner in $(HANDOFF_CORNERS); do \
	  echo "handoff: top $$corner view"; \
	  $(call handoff_logged,$(HANDOFF_WORK)/l2_top_$${corner}_view.log,HANDOFF_CORNER=$$corner \
	    HANDOFF_DIR=$(abspath $(HANDOFF_TOP)) HANDOFF_WORK=$(abspath $(HANDOFF_WORK)) $(handoff_top_env) \
	    $(HANDOFF_PIN) $(LAYPNR) -exit flow/top/handoff_views.tcl); \
	  $(handoff_note) record $(HANDOFF_TOP)/l2_top_$$corner.lib "written by flow/top/handoff_views.tcl from \
	    $(HANDOFF_TOP_DATABASE), $(handoff_top_stem).spef and $(HANDOFF_SLICE_VIEWS)/l2_slice_$$corner.lib" || exit 1; \
	done
	@$(handoff_note) record $(HANDOFF_TOP)/l2_top.lef "written by flow/top/handoff_views.tcl from $(HANDOFF_TOP_DATABASE)"
