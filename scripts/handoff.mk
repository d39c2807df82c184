# Hand-off of one revision to chip integration

# Revision A is the frozen layout. A later revision names its own slice database, views, top
# database and sign-off reports; the final stage of each level writes its DEF, netlist, parasitics
# and GDS beside its database, under the same name.
HANDOFF_REVISION ?= A
HANDOFF_SLICE_DATABASE ?= $(SLICE_BUILD)/final/l2_slice.odb
HANDOFF_SLICE_VIEWS ?= $(SLICE_BUILD)/views
HANDOFF_TOP_DATABASE ?= $(TOP_BUILD)/final/l2_top.odb
HANDOFF_TOP_GDS ?= $(basename $(HANDOFF_TOP_DATABASE)).gds
HANDOFF_SLICE_REPORT ?= $(SIGNOFF_OUT)/l2_slice/report.json
HANDOFF_TOP_REPORT ?= $(SIGNOFF_OUT)/l2_top/report.json

HANDOFF_DIR := build/handoff/$(HANDOFF_REVISION)
HANDOFF_WORK := build/handoff/work/$(HANDOFF_REVISION)
HANDOFF_SLICE := $(HANDOFF_DIR)/l2_slice
HANDOFF_TOP := $(HANDOFF_DIR)/l2_top
handoff_slice_stem := $(basename $(HANDOFF_SLICE_DATABASE))
handoff_top_stem := $(basename $(HANDOFF_TOP_DATABASE))
handoff_note = $(PYTHON) scripts/handoff.py --folder $(HANDOFF_DIR)

HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_SLICE_FILES := $(addprefix $(HANDOFF_SLICE)/l2_slice,.gds .lef .v .pins.csv \
  $(HANDOFF_CORNERS:%=_%.lib) $(HANDOFF_CORNERS:%=_%.spef) $(HANDOFF_MODES:%=.%.sdc))
HANDOFF_TOP_FILES := $(addprefix $(HANDOFF_TOP)/l2_top,.gds .lef .v .pins.csv \
  $(HANDOFF_CORNERS:%=_%.lib) $(HANDOFF_CORNERS:%=_%.spef) $(HANDOFF_MODES:%=.%.sdc))
HANDOFF_FILES := $(HANDOFF_SLICE_FILES) $(HANDOFF_TOP_FILES) $(HANDOFF_DIR)/power.csv \
  $(HANDOFF_DIR)/runs/signoff.csv $(HANDOFF_DIR)/runs/README.rst

.PHONY: handoff handoff-revision handoff-inputs

# Both revisions: A with the defaults, B with its own slice, views, top GDS and sign-off reports.
# The top's database, netlist and parasitics are the same in both.
handoff:
	@$(MAKE) --no-print-directory handoff-revision
	@$(MAKE) --no-print-directory handoff-revision HANDOFF_REVISION=B \
	  HANDOFF_SLICE_DATABASE=build/l2_slice_eco/final/l2_slice.odb HANDOFF_SLICE_VIEWS=build/l2_slice_eco/views \
	  HANDOFF_TOP_GDS=build/l2_top_eco/l2_top.gds HANDOFF_SLICE_REPORT=$(SIGNOFF_OUT)/l2_slice_eco/report.json \
	  HANDOFF_TOP_REPORT=$(SIGNOFF_OUT)/l2_top_eco/report.json

handoff-revision: $(HANDOFF_FILES)
	@$(handoff_note) manifest
	@echo "handoff: revision $(HANDOFF_REVISION) in $(HANDOFF_DIR)"

# The hand-off takes each level as built and names none of the layout stages, so that it never
# starts one. Stamps of the built files' contents rerun only what a new layout changes, and a
# missing file fails.
HANDOFF_STAMPS := $(HANDOFF_WORK)/stamps
HANDOFF_SLICE_BUILT := $(addprefix $(handoff_slice_stem),.odb .def .v .spef .gds) \
  $(HANDOFF_SLICE_VIEWS)/l2_slice.lef $(HANDOFF_CORNERS:%=$(HANDOFF_SLICE_VIEWS)/l2_slice_%.lib)
HANDOFF_TOP_BUILT := $(addprefix $(handoff_top_stem),.odb .def .v .spef) $(HANDOFF_TOP_GDS)

handoff-inputs:

$(HANDOFF_STAMPS)/slice: handoff-inputs
	@$(PYTHON) scripts/stamp.py $@ $(HANDOFF_SLICE_BUILT)

$(HANDOFF_STAMPS)/top: handoff-inputs
	@$(PYTHON) scripts/stamp.py $@ $(HANDOFF_TOP_BUILT)

# slice: layout, netlist and views as built
$(HANDOFF_SLICE)/l2_slice.gds: $(HANDOFF_STAMPS)/slice
	@$(handoff_note) copy $(handoff_slice_stem).gds $@

$(HANDOFF_SLICE)/l2_slice.v: $(HANDOFF_STAMPS)/slice
	@$(handoff_note) copy $(handoff_slice_stem).v $@

$(HANDOFF_SLICE)/l2_slice.lef: $(HANDOFF_STAMPS)/slice
	@$(handoff_note) copy $(HANDOFF_SLICE_VIEWS)/l2_slice.lef $@

$(HANDOFF_SLICE)/l2_slice_%.lib: $(HANDOFF_STAMPS)/slice
	@$(handoff_note) copy $(HANDOFF_SLICE_VIEWS)/l2_slice_$*.lib $@

# The kit's extraction rules have one corner, so every corner's name links to the same file.
$(HANDOFF_CORNERS:%=$(HANDOFF_SLICE)/l2_slice_%.spef) &: $(HANDOFF_STAMPS)/slice
	@$(handoff_note) copy $(handoff_slice_stem).spef $(HANDOFF_CORNERS:%=$(HANDOFF_SLICE)/l2_slice_%.spef)

# top: layout, netlist and parasitics as built
$(HANDOFF_TOP)/l2_top.gds: $(HANDOFF_STAMPS)/top
	@$(handoff_note) copy $(HANDOFF_TOP_GDS) $@

$(HANDOFF_TOP)/l2_top.v: $(HANDOFF_STAMPS)/top
	@$(handoff_note) copy $(handoff_top_stem).v $@

$(HANDOFF_CORNERS:%=$(HANDOFF_TOP)/l2_top_%.spef) &: $(HANDOFF_STAMPS)/top
	@$(handoff_note) copy $(handoff_top_stem).spef $(HANDOFF_CORNERS:%=$(HANDOFF_TOP)/l2_top_%.spef)

# pin order of each level, read from its DEF
$(HANDOFF_SLICE)/l2_slice.pins.csv: $(HANDOFF_STAMPS)/slice scripts/pin_order.py
	@$(PYTHON) scripts/pin_order.py $(handoff_slice_stem).def $@
	@$(handoff_note) record $@ "written by scripts/pin_order.py from $(handoff_slice_stem).def"

$(HANDOFF_TOP)/l2_top.pins.csv: $(HANDOFF_STAMPS)/top scripts/pin_order.py
	@$(PYTHON) scripts/pin_order.py $(handoff_top_stem).def $@
	@$(handoff_note) record $@ "written by scripts/pin_order.py from $(handoff_top_stem).def"

# SRAM power by the specification's figures, and each level's power from its sign-off run
$(HANDOFF_DIR)/power.csv: $(HANDOFF_STAMPS)/slice $(HANDOFF_STAMPS)/top scripts/handoff.py runs/signoff.csv \
  $(wildcard $(HANDOFF_SLICE_REPORT) $(HANDOFF_TOP_REPORT))
	@$(handoff_note) power --slice-def $(handoff_slice_stem).def --top-def $(handoff_top_stem).def \
	  --slice-gds $(handoff_slice_stem).gds --top-gds $(HANDOFF_TOP_GDS) \
	  --slice-report $(HANDOFF_SLICE_REPORT) --top-report $(HANDOFF_TOP_REPORT) \
	  --runs-table runs/signoff.csv --output $@

# runs table
$(HANDOFF_DIR)/runs/%: runs/%
	@$(handoff_note) copy $< $@
