# ----------------------------------------------------------------------------
# eco_idcode.mk  Release 1.1 ECO synthesis and checks
# ----------------------------------------------------------------------------
# Release 1.1 was a functional ECO on release 1.0's routed top. Its rules
# stand here and in flow/mcr_top_idcode.mk, which the Makefile no longer
# includes: they run at commit 8d7b66d, whose RTL is release 1.0's.

# ============================================================================
# Synthesis of the patched copy
# ============================================================================
$(IDCODE_SYNTH)/mcr_top.v: export SYNTH_DESIGN = $(IDCODE_DESIGN)
$(IDCODE_SYNTH)/mcr_top.v: tools/synth.tcl tools/design_files.tcl $(IDCODE_DESIGN) $(IDCODE_COPY)/rtl.sha256 \
        $(wildcard constraints/mcr_top/*)
	$(call synthesize,mcr_top)

.PHONY: synth-eco equiv-eco idcode-versions
synth-eco: $(IDCODE_SYNTH)/mcr_top.v

# ============================================================================
# Equivalence of the ECO
# ============================================================================
# The ECO's routed netlist against the patched RTL, with scan held off as
# for the slice, and the slices compared at their pins
equiv-eco: $(IDCODE_FINAL)/mcr_top.v $(IDCODE_SYNTH)/mcr_top.v
	$(call equiv,mcr_top,$(IDCODE_BUILD)/equiv/eco,$(IDCODE_SYNTH)/reference.v,$(IDCODE_FINAL)/mcr_top.v,$(IDCODE_SYNTH)/stages,scan $(addprefix -lib ,$(file < $(IDCODE_SYNTH)/macro_views.txt)))
