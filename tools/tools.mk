# ----------------------------------------------------------------------------
# tools.mk  Tool commands, synthesis and equivalence rules
# ----------------------------------------------------------------------------
BUILD ?= build

# ============================================================================
# Tools
# ============================================================================
SYNTH    ?= gatesyn
PNR      ?= laypnr
SIM      ?= poppy
EQUIV    ?= eqcheck
OPENROAD ?= openroad
KLAYOUT  ?= klayout
TCLSH    ?= tclsh

# The port budgets source the sign-off's helper from its install folder.
SIGNOFF_HOME ?= $(patsubst %/bin/signoff,%,$(realpath $(shell command -v signoff)))
export SIGNOFF_HOME

# ============================================================================
# Synthesis
# ============================================================================
SLICE_SYNTH := $(BUILD)/mcr_slice/synth
TOP_SYNTH   := $(BUILD)/mcr_top/synth
RTL_FILES   := $(wildcard rtl/*.sv)

.PHONY: synth-slice synth-top equiv-slice equiv-top equiv-slice-placed

synth-slice: $(SLICE_SYNTH)/mcr_slice.v
synth-top: $(TOP_SYNTH)/mcr_top.v

# synthesize LEVEL: the flat run writes the netlist, and a second run with
# the units kept as modules counts their cells. A failed run prints the end
# of its log.
define synthesize
	@test -n "$(SIGNOFF_HOME)" || { echo "synthesis: the signoff helper is not installed"; exit 1; }
	@mkdir -p $(@D)
	$(SYNTH) tools/synth.tcl $(1) $(@D) > $(@D)/synth.log 2>&1 || { tail -n 30 $(@D)/synth.log; exit 1; }
	$(SYNTH) tools/synth.tcl $(1) $(@D) -units > $(@D)/units.log 2>&1 || { tail -n 30 $(@D)/units.log; exit 1; }
	@grep -h "FLOW-040" $(@D)/synth.log
	@cat $(@D)/cells_by_unit.txt $(@D)/threshold_voltage.txt
endef

$(SLICE_SYNTH)/mcr_slice.v: tools/synth.tcl designs/mcr_slice.json $(RTL_FILES) $(wildcard constraints/mcr_slice/*)
	$(call synthesize,mcr_slice)

# The top reads the slice's SS view when the slice layout has written one.
# The view is no prerequisite, so that this rule never starts the slice's
# layout stages: run synth-top again after the views change. Its RTL is the
# patched copy that designs/mcr_top.json lists.
$(TOP_SYNTH)/mcr_top.v: tools/synth.tcl tools/design_files.tcl designs/mcr_top.json $(ECO_COPY)/rtl.sha256 \
        $(wildcard constraints/mcr_top/*)
	$(call synthesize,mcr_top)

# ============================================================================
# Equivalence
# ============================================================================
# Only exit 0 is a pass: 1 is a difference, 2 no answer within the budget.
# equiv level, run_dir, reference, netlist, stages [scan]
define equiv
	$(TCLSH) tools/equiv/job.tcl $(1) $(2) $(3) $(4) $(5) $(6)
	cd $$(realpath $(2)) && $(EQUIV) --config job.yaml > eqcheck.out 2>&1; \
	    status=$$?; tail -n 1 eqcheck.out; exit $$status
endef

equiv-slice: $(SLICE_SYNTH)/mcr_slice.v
	$(call equiv,mcr_slice,$(BUILD)/mcr_slice/equiv/synth,$(SLICE_SYNTH)/reference.v,$<,$(SLICE_SYNTH)/stages)

# The slices are compared at their pins, by the view that synthesis read.
equiv-top: $(TOP_SYNTH)/mcr_top.v
	$(call equiv,mcr_top,$(BUILD)/mcr_top/equiv/synth,$(TOP_SYNTH)/reference.v,$<,$(TOP_SYNTH)/stages,$(addprefix -lib ,$(file < $(TOP_SYNTH)/macro_views.txt)))

# The layout's netlist carries scan: scan_en is held low and scan_out, which
# the RTL ties low, is compared in neither design. The reference is that of
# the synthesis run whose netlist the layout started from.
SLICE_PLACED ?= $(BUILD)/mcr_slice/final/mcr_slice.v

equiv-slice-placed: $(SLICE_PLACED) $(SLICE_SYNTH)/mcr_slice.v
	$(call equiv,mcr_slice,$(BUILD)/mcr_slice/equiv/placed,$(SLICE_SYNTH)/reference.v,$(SLICE_PLACED),$(SLICE_SYNTH)/stages,scan)
