# ----------------------------------------------------------------------------
# mcr_top.mk  Top layout stages from floorplan to GDS
# ----------------------------------------------------------------------------
# Each stage reruns only when the content of its inputs changes: a stage's
# key holds the checksums of its inputs and is rewritten only when they differ.
TOP_BUILD    ?= $(BUILD)/mcr_top
TOP_NETLIST  ?= $(TOP_BUILD)/synth/mcr_top.v
TOP_SDC      ?= constraints/mcr_top/func.sdc
SLICE_LEF    ?= $(BUILD)/mcr_slice/views/mcr_slice.lef
SLICE_LIB    ?= $(BUILD)/mcr_slice/views/mcr_slice_ss.lib
SLICE_LIB_FF ?= $(BUILD)/mcr_slice/views/mcr_slice_ff.lib
SLICE_GDS    ?= $(BUILD)/mcr_slice/final/mcr_slice.gds
SLICE_FINAL  ?= $(BUILD)/mcr_slice/final/mcr_slice.v
PYTHON       ?= python3
TOP_HOOKS    ?= tools/hooks/mcr_top.tcl
OPENROAD     ?= openroad
KLAYOUT      ?= klayout

TOP_ENV = TOP_BUILD=$(TOP_BUILD) TOP_NETLIST=$(TOP_NETLIST) TOP_SDC=$(TOP_SDC) \
          SLICE_LEF=$(SLICE_LEF) SLICE_LIB=$(SLICE_LIB) SLICE_LIB_FF=$(SLICE_LIB_FF) \
          TOP_HOOKS=$(TOP_HOOKS) OPENROAD=$(OPENROAD)

TOP_COMMON      := flow/settings/mcr_top.tcl flow/mcr_top/libraries.tcl \
                   $(TOP_SDC) $(wildcard constraints/mcr_top/*.tcl) $(wildcard $(SLICE_LIB))
TOP_FLOORPLAN   := $(TOP_COMMON) flow/mcr_top/floorplan.tcl flow/mcr_top/scan_swap.tcl \
                   flow/mcr_top/bumps.tcl flow/mcr_top/pdn.tcl $(TOP_NETLIST) $(SLICE_LEF)
TOP_PLACE       := $(TOP_COMMON) flow/mcr_top/place.tcl flow/mcr_top/scan_stitch.tcl flow/mcr_top/hv_repeaters.tcl \
                   flow/mcr_top/regroup.tcl $(TOP_BUILD)/floorplan/mcr_top.def
TOP_TIMED       := $(TOP_COMMON) $(wildcard constraints/mcr_top/*.sdc) $(wildcard $(SLICE_LIB_FF)) \
                   $(TOP_HOOKS) flow/mcr_top/timing_setup.tcl flow/mcr_top/clock_report.tcl \
                   flow/mcr_top/regroup.tcl
TOP_CTS         := $(TOP_TIMED) flow/mcr_top/cts.tcl $(TOP_BUILD)/place/mcr_top.def
TOP_EXTRACT     := flow/mcr_top/extract.tcl flow/mcr_top/rcx.tcl
TOP_ROUTE       := $(TOP_TIMED) $(TOP_EXTRACT) flow/mcr_top/route.tcl $(TOP_BUILD)/cts/mcr_top.def
TOP_ECO         := $(TOP_TIMED) $(TOP_EXTRACT) flow/mcr_top/eco.tcl flow/mcr_top/eco_clocks.tcl $(TOP_BUILD)/route/mcr_top.def
TOP_SOURCES     := flow/mcr_top/power_sources.toml

# Cells and blocks of the merged GDS. The kit has no layout for its memories,
# which stand as black boxes inside the slice.
TOP_LEFS     = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
               $(foreach vt,R L,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
               $(SLICE_LEF)
TOP_LAYOUTS  = $(foreach vt,R L,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
               $(SLICE_GDS)
BLACK_BOXES  = fakeram.*

.PHONY: floorplan-top place-top cts-top route-top eco-top final-top scan-map-top picture-top ir-estimate-top FORCE

floorplan-top: $(TOP_BUILD)/floorplan/mcr_top.odb $(TOP_SOURCES)
place-top: $(TOP_BUILD)/place/mcr_top.odb
cts-top: $(TOP_BUILD)/cts/mcr_top.odb
route-top: $(TOP_BUILD)/route/mcr_top.odb
eco-top: $(TOP_BUILD)/eco/mcr_top.odb
final-top: $(TOP_BUILD)/final/mcr_top.def $(TOP_BUILD)/final/mcr_top.gds
scan-map-top: $(TOP_BUILD)/scan/chains.txt
PICTURE_STAGE ?= place
picture-top: $(TOP_BUILD)/$(PICTURE_STAGE)/mcr_top.png

# ============================================================================
# Keys
# ============================================================================
define write_key
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
endef

$(TOP_BUILD)/floorplan/inputs.sha256: $(TOP_FLOORPLAN) FORCE
	$(write_key)

$(TOP_BUILD)/place/inputs.sha256: $(TOP_PLACE) FORCE
	$(write_key)

$(TOP_BUILD)/cts/inputs.sha256: $(TOP_CTS) FORCE
	$(write_key)

$(TOP_BUILD)/route/inputs.sha256: $(TOP_ROUTE) FORCE
	$(write_key)

$(TOP_BUILD)/eco/inputs.sha256: $(TOP_ECO) FORCE
	$(write_key)

# ============================================================================
# Stages
# ============================================================================
# Layout sessions wait for each other on a lock: two make runs in one work
# tree (make views beside make signoff, say) can reach the same stage at
# once and would write the same files.
$(TOP_BUILD)/floorplan/mcr_top.odb $(TOP_BUILD)/floorplan/mcr_top.def &: $(TOP_BUILD)/floorplan/inputs.sha256
	$(TOP_ENV) flock $(TOP_BUILD)/stage.lock $(PNR) -exit -threads $(THREADS) -log $(@D)/floorplan.log flow/mcr_top/floorplan.tcl

$(TOP_SOURCES): $(TOP_BUILD)/floorplan/mcr_top.odb flow/mcr_top/power_sources.tcl
	$(TOP_ENV) POWER_SOURCES=$(TOP_BUILD)/floorplan/power_sources.toml \
	    $(PNR) -exit -log $(TOP_BUILD)/floorplan/power_sources.log flow/mcr_top/power_sources.tcl
	cmp -s $(TOP_BUILD)/floorplan/power_sources.toml $@ && touch $@ || cp $(TOP_BUILD)/floorplan/power_sources.toml $@

$(TOP_BUILD)/place/mcr_top.odb $(TOP_BUILD)/place/mcr_top.def &: $(TOP_BUILD)/place/inputs.sha256
	$(TOP_ENV) flock $(TOP_BUILD)/stage.lock $(PNR) -exit -threads $(THREADS) -log $(@D)/place.log flow/mcr_top/place.tcl

$(TOP_BUILD)/cts/mcr_top.odb $(TOP_BUILD)/cts/mcr_top.def &: $(TOP_BUILD)/cts/inputs.sha256
	$(TOP_ENV) flock $(TOP_BUILD)/stage.lock $(PNR) -exit -threads $(THREADS) -log $(@D)/cts.log flow/mcr_top/cts.tcl

$(TOP_BUILD)/route/mcr_top.odb $(TOP_BUILD)/route/mcr_top.def &: $(TOP_BUILD)/route/inputs.sha256
	$(TOP_ENV) flock $(TOP_BUILD)/stage.lock $(PNR) -exit -threads $(THREADS) -log $(@D)/route.log flow/mcr_top/route.tcl

$(TOP_BUILD)/eco/mcr_top.odb $(TOP_BUILD)/eco/mcr_top.def &: $(TOP_BUILD)/eco/inputs.sha256
	$(TOP_ENV) flock $(TOP_BUILD)/stage.lock $(PNR) -exit -threads $(THREADS) -log $(@D)/eco.log flow/mcr_top/eco.tcl

$(TOP_BUILD)/final/mcr_top.odb $(TOP_BUILD)/final/mcr_top.def $(TOP_BUILD)/final/mcr_top.v &: \
        $(TOP_BUILD)/eco/mcr_top.odb flow/mcr_top/final.tcl
	@mkdir -p $(@D)
	$(TOP_ENV) FINAL_SOURCE=$< flock $(TOP_BUILD)/stage.lock $(PNR) -exit -log $(@D)/final.log flow/mcr_top/final.tcl

$(TOP_BUILD)/final/mcr_top.gds: $(TOP_BUILD)/final/mcr_top.def flow/mcr_top/gds_merge.py $(wildcard $(SLICE_GDS))
	$(KLAYOUT) -zz -r flow/mcr_top/gds_merge.py -rd def_file=$< -rd gds_file=$@ \
	    -rd lef_files="$(TOP_LEFS)" -rd layouts="$(TOP_LAYOUTS)" -rd empty='$(BLACK_BOXES)' \
	    > $(@D)/gds.log 2>&1 || { tail -n 20 $(@D)/gds.log; exit 1; }
	@cat $(@D)/gds.log

# Drop estimate of the floorplan's grid under the slices' load, read as the
# sign-off's analysis reads a hardened block. IR_IDEAL_LAYERS="M6" in the
# environment takes the layers named as ideal.
ir-estimate-top: $(TOP_BUILD)/floorplan/reports/ir_vdd.csv
$(TOP_BUILD)/floorplan/reports/ir_vdd.csv: $(TOP_BUILD)/floorplan/mcr_top.def flow/mcr_top/ir.tcl $(TOP_SOURCES)
	$(TOP_ENV) IR_NETS="VDD VSS" IR_DEF=$< $(OPENROAD) -exit -no_splash flow/mcr_top/ir.tcl \
	    > $(TOP_BUILD)/floorplan/ir.log 2>&1 || { tail -n 20 $(TOP_BUILD)/floorplan/ir.log; exit 1; }
	@grep -E "^Net |Percentage drop" $(TOP_BUILD)/floorplan/ir.log

# Chain definition and cell map for fail diagnosis, from both final netlists.
# The netlists are read as they stand and are no prerequisites, so that the
# map never starts a layout stage. make scan-views adds the STIL and DEF views.
$(TOP_BUILD)/scan/chains.txt: FORCE
	$(PYTHON) scripts/scan_map.py $(TOP_BUILD)/final/mcr_top.v $(SLICE_FINAL) $(@D)

# Picture of any saved stage: make picture-top PICTURE_STAGE=route
$(TOP_BUILD)/%/mcr_top.png: $(TOP_BUILD)/%/mcr_top.def flow/mcr_top/picture.tcl
	$(TOP_ENV) PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -exit -no_splash -log $(@D)/picture.log flow/mcr_top/picture.tcl
