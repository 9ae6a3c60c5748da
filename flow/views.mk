# ----------------------------------------------------------------------------
# views.mk  Hand-off views of the slice and the top
# ----------------------------------------------------------------------------
VIEWS_BUILD  := $(BUILD)/views

# The top's views come from the top's own layout
VIEW_TOP_LAYOUT ?= $(TOP_BUILD)
VIEW_TOP_FINAL  := $(VIEW_TOP_LAYOUT)/final
SLICE_VIEWS  := $(VIEWS_BUILD)/mcr_slice
TOP_VIEWS    := $(VIEWS_BUILD)/mcr_top
VIEWS_LOGS   := $(VIEWS_BUILD)/logs
SLICE_MODES  := func shift capture mbist
TOP_MODES    := func shift capture mbist jtag
LIB_CORNERS  := SS:ss TT:tt FF:ff

SLICE_VIEW_FILES := $(addprefix $(SLICE_VIEWS)/, \
                      mcr_slice.gds mcr_slice.lef mcr_slice.v mcr_slice.spef \
                      $(foreach corner,$(LIB_CORNERS),mcr_slice_$(lastword $(subst :, ,$(corner))).lib) \
                      $(foreach mode,$(SLICE_MODES),mcr_slice_$(mode).sdc))
TOP_VIEW_FILES   := $(addprefix $(TOP_VIEWS)/, \
                      mcr_top.gds mcr_top.lef mcr_top.v mcr_top.spef \
                      $(foreach mode,$(TOP_MODES),mcr_top_$(mode).sdc))

VIEW_RELEASE := 1.2

.PHONY: views views-slice views-top views-scan

# The scan chain definition and the scan-cell map are traced from the
# release's netlists.
views: $(VIEWS_BUILD)/MANIFEST.txt views-scan

views-scan:
	$(MAKE) --no-print-directory scan-views TOP_LAYOUT=$(VIEW_TOP_LAYOUT) GATESIM_TOP=$(VIEW_TOP_FINAL)/mcr_top.v

views-slice: $(SLICE_VIEW_FILES)
views-top: $(TOP_VIEW_FILES)

# ============================================================================
# Slice
# ============================================================================
# The layout, the netlist, the abstract and the timing views are those of
# the final stage and of abstract-slice, copied as they stand. The final
# stage's one extraction serves both sign-off corners, because the kit's
# extraction rules hold a single process model.
$(SLICE_VIEWS)/mcr_slice.gds: $(SLICE_BUILD)/final/mcr_slice.gds
	@mkdir -p $(@D)
	cp $< $@

$(SLICE_VIEWS)/mcr_slice.v $(SLICE_VIEWS)/mcr_slice.spef: $(SLICE_VIEWS)/%: $(SLICE_BUILD)/final/mcr_slice.odb
	@mkdir -p $(@D)
	cp $(SLICE_BUILD)/final/$* $@

$(filter %.lef %.lib,$(SLICE_VIEW_FILES)): $(SLICE_VIEWS)/%: $(SLICE_BUILD)/views/%
	@mkdir -p $(@D)
	cp $< $@

# Every mode's constraints, read once as the final stage reads them and
# written flat, in a session that waits for the slice's stage lock
$(foreach mode,$(SLICE_MODES),$(SLICE_VIEWS)/mcr_slice_$(mode).sdc) &: \
        $(SLICE_BUILD)/final/mcr_slice.odb $(SLICE_COMMON) \
        flow/views/slice_sdc.tcl flow/views/compare.tcl $(wildcard constraints/mcr_slice/*)
	@mkdir -p $(SLICE_VIEWS) $(VIEWS_LOGS)
	VIEW_DB=$(SLICE_BUILD)/final/mcr_slice.odb VIEW_DIR=$(SLICE_VIEWS) \
	    flock $(SLICE_BUILD)/stage.lock $(PNR) -exit flow/views/slice_sdc.tcl \
	    > $(VIEWS_LOGS)/slice_sdc.log 2>&1 || { tail -n 30 $(VIEWS_LOGS)/slice_sdc.log; exit 1; }
	@grep -h "^sdc" $(VIEWS_LOGS)/slice_sdc.log

# ============================================================================
# Top
# ============================================================================
$(TOP_VIEWS)/mcr_top.gds: $(VIEW_TOP_FINAL)/mcr_top.gds
	@mkdir -p $(@D)
	cp $< $@

$(TOP_VIEWS)/mcr_top.v: $(VIEW_TOP_FINAL)/mcr_top.v
	@mkdir -p $(@D)
	cp $< $@

# Parasitics are extracted again from the final database, with the rules of
# the ECO stages' extraction
$(TOP_VIEWS)/mcr_top.spef: $(VIEW_TOP_FINAL)/mcr_top.odb flow/views/top_spef.tcl
	@mkdir -p $(@D) $(VIEWS_LOGS)
	VIEW_DB=$< VIEW_SPEF=$@ $(PNR) -exit flow/views/top_spef.tcl \
	    > $(VIEWS_LOGS)/top_spef.log 2>&1 || { tail -n 30 $(VIEWS_LOGS)/top_spef.log; exit 1; }

$(TOP_VIEWS)/mcr_top.lef: $(VIEW_TOP_FINAL)/mcr_top.odb flow/views/top_lef.tcl
	@mkdir -p $(@D) $(VIEWS_LOGS)
	VIEW_DB=$< VIEW_LEF=$@ $(PNR) -exit flow/views/top_lef.tcl \
	    > $(VIEWS_LOGS)/top_lef.log 2>&1 || { tail -n 30 $(VIEWS_LOGS)/top_lef.log; exit 1; }
	@grep -h "^supply pin" $(VIEWS_LOGS)/top_lef.log

# The top's timed stages read the slice's SS and FF views, so these
# constraints are read against the same views
$(foreach mode,$(TOP_MODES),$(TOP_VIEWS)/mcr_top_$(mode).sdc) &: \
        $(VIEW_TOP_FINAL)/mcr_top.odb $(SLICE_LIB) $(SLICE_LIB_FF) \
        $(TOP_HOOKS) flow/settings/mcr_top.tcl flow/mcr_top/libraries.tcl flow/mcr_top/timing_setup.tcl \
        flow/views/top_sdc.tcl flow/views/compare.tcl $(wildcard constraints/mcr_top/*)
	@mkdir -p $(TOP_VIEWS) $(VIEWS_LOGS)
	$(TOP_ENV) VIEW_DB=$(VIEW_TOP_FINAL)/mcr_top.odb VIEW_DIR=$(TOP_VIEWS) \
	    $(PNR) -exit flow/views/top_sdc.tcl \
	    > $(VIEWS_LOGS)/top_sdc.log 2>&1 || { tail -n 30 $(VIEWS_LOGS)/top_sdc.log; exit 1; }
	@grep -h "^sdc" $(VIEWS_LOGS)/top_sdc.log

# ============================================================================
# Manifest
# ============================================================================
# manifest_line FILE, LEVEL, CORNER OR MODE, STEP
define manifest_line
	@test -s $(VIEWS_BUILD)/$(1) || { echo "views: $(1) is missing or empty"; exit 1; }
	@printf '%-32s %-10s %-8s %s\n' '$(1)' '$(2)' '$(3)' '$(4)' >> $@.new

endef

$(VIEWS_BUILD)/MANIFEST.txt: $(SLICE_VIEW_FILES) $(TOP_VIEW_FILES)
	@rm -f $@.new
	@printf 'Release %s\n' $(VIEW_RELEASE) > $@.new
	@printf '%-32s %-10s %-8s %s\n' File Level Corner Step >> $@.new
	$(call manifest_line,mcr_slice/mcr_slice.gds,mcr_slice,all,final-slice: flow/mcr_slice/gds.py)
	$(call manifest_line,mcr_slice/mcr_slice.lef,mcr_slice,all,abstract-slice: flow/mcr_slice/abstract.tcl)
	$(foreach corner,$(LIB_CORNERS),$(call manifest_line,mcr_slice/mcr_slice_$(lastword $(subst :, ,$(corner))).lib,mcr_slice,$(firstword $(subst :, ,$(corner))),abstract-slice: flow/mcr_slice/abstract.tcl))
	$(call manifest_line,mcr_slice/mcr_slice.v,mcr_slice,all,final-slice: flow/mcr_slice/final.tcl)
	$(call manifest_line,mcr_slice/mcr_slice.spef,mcr_slice,SS FF,final-slice: flow/mcr_slice/final.tcl)
	$(foreach mode,$(SLICE_MODES),$(call manifest_line,mcr_slice/mcr_slice_$(mode).sdc,mcr_slice,$(mode),views: flow/views/slice_sdc.tcl))
	$(call manifest_line,mcr_top/mcr_top.gds,mcr_top,all,final-top: flow/mcr_top/gds_merge.py)
	$(call manifest_line,mcr_top/mcr_top.lef,mcr_top,all,views: flow/views/top_lef.tcl)
	$(call manifest_line,mcr_top/mcr_top.v,mcr_top,all,final-top: flow/mcr_top/final.tcl)
	$(call manifest_line,mcr_top/mcr_top.spef,mcr_top,SS FF,views: flow/views/top_spef.tcl)
	$(foreach mode,$(TOP_MODES),$(call manifest_line,mcr_top/mcr_top_$(mode).sdc,mcr_top,$(mode),views: flow/views/top_sdc.tcl))
	@mv $@.new $@
	@cat $@
