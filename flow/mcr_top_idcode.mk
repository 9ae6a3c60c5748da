# ----------------------------------------------------------------------------
# mcr_top_idcode.mk  Release 1.1: the IDCODE's version 2 as a functional ECO
# ----------------------------------------------------------------------------
# The released RTL stays as it is. eco/idcode.patch changes a copy of the
# RTL and of the bench under $(IDCODE_COPY); synthesis of that copy
# (synth-eco) finds what differs, and the ECO stage carries it into the
# routed top of release 1.0 (flow/mcr_top/eco_idcode.tcl). The layout of
# release 1.0 is built first, from the same committed files as ever.
# IDCODE_BUILD, IDCODE_COPY, IDCODE_DESIGN, IDCODE_SYNTH and IDCODE_FINAL are set in the
# Makefile, ahead of the synthesis rules that name them.
IDCODE_PATCH   := eco/idcode.patch
IDCODE_SIGNOFF := mcr_top-idcode

IDCODE_ENV = $(TOP_ENV) ECO_START_DB=$(TOP_BUILD)/final/mcr_top.odb \
          ECO_START_DEF=$(TOP_BUILD)/final/mcr_top.def ECO_BUILD=$(IDCODE_FINAL)

IDCODE_INPUTS := $(TOP_TIMED) $(TOP_EXTRACT) flow/mcr_top/eco_idcode.tcl scripts/eco_logic.py \
                 $(TOP_BUILD)/final/mcr_top.odb $(TOP_BUILD)/final/mcr_top.def \
                 $(TOP_SYNTH)/mcr_top.v $(IDCODE_SYNTH)/mcr_top.v

.PHONY: eco-copy eco-idcode eco-logic

# ============================================================================
# Patched copy
# ============================================================================
# The copy is made again whenever the patch, the RTL or the bench changes.
# Its key files, one for the RTL and one for the bench, are rewritten only
# when their content differs, so a change of the bench alone never starts
# synthesis of the copy.
eco-copy: $(IDCODE_COPY)/rtl.sha256

$(IDCODE_COPY)/rtl.sha256: $(IDCODE_PATCH) $(RTL_FILES) tb/mcr_tb.sv FORCE
	@rm -rf $(IDCODE_COPY).new && mkdir -p $(IDCODE_COPY).new
	@cp -r rtl tb $(IDCODE_COPY).new/
	@patch -s -p1 -d $(IDCODE_COPY).new < $(IDCODE_PATCH) || { echo "eco: $(IDCODE_PATCH) does not apply"; exit 1; }
	@mkdir -p $(IDCODE_COPY)
	@for part in rtl tb; do \
	  (cd $(IDCODE_COPY).new && sha256sum $$part/*.sv) > $(IDCODE_COPY).new/$$part.sha256; \
	  if ! cmp -s $(IDCODE_COPY).new/$$part.sha256 $(IDCODE_COPY)/$$part.sha256; then \
	    rm -rf $(IDCODE_COPY)/$$part && mv $(IDCODE_COPY).new/$$part $(IDCODE_COPY)/$$part && \
	    mv $(IDCODE_COPY).new/$$part.sha256 $(IDCODE_COPY)/$$part.sha256 && \
	    echo "eco: patched $$part copied to $(IDCODE_COPY)/$$part"; fi; done
	@rm -rf $(IDCODE_COPY).new

# ============================================================================
# ECO stage
# ============================================================================
$(IDCODE_FINAL)/inputs.sha256: $(IDCODE_INPUTS) FORCE
	$(write_key)

# The stage compares next states before and after: synthesis of the copy
# must change the registers that the patch names and no others, and the
# ECO's netlist must match the synthesized copy in every register.
# The stage's key holds the content of every input, the netlists of both
# synthesis runs included, so a synthesis run that writes the same netlist
# again starts nothing.
$(IDCODE_FINAL)/mcr_top.odb $(IDCODE_FINAL)/mcr_top.def $(IDCODE_FINAL)/mcr_top.v $(IDCODE_FINAL)/mcr_top.spef &: \
        $(IDCODE_FINAL)/inputs.sha256
	@mkdir -p $(@D)
	$(PYTHON) scripts/eco_logic.py diff $(TOP_BUILD)/synth/mcr_top.v $(IDCODE_SYNTH)/mcr_top.v > $(@D)/changed.txt
	@cat $(@D)/changed.txt
	@grep '^next state differs' $(@D)/changed.txt | sort > $(@D)/changed.list
	@printf 'next state differs: %s\n' 'u_tap.dr_shift_q[28]' 'u_tap.dr_shift_q[29]' | sort | cmp -s - $(@D)/changed.list \
	    || { echo "eco: synthesis of the patched copy changes other registers than the ECO's"; exit 1; }
	$(IDCODE_ENV) flock $(TOP_BUILD)/stage.lock $(PNR) -exit -threads $(THREADS) -log $(@D)/eco.log flow/mcr_top/eco_idcode.tcl
	$(PYTHON) scripts/eco_logic.py check $(IDCODE_FINAL)/mcr_top.v $(IDCODE_SYNTH)/mcr_top.v > $(@D)/logic_check.txt \
	    || { cat $(@D)/logic_check.txt; echo "eco: the ECO's netlist differs from the synthesized copy"; rm -f $(@D)/mcr_top.odb; exit 1; }
	@tail -n 1 $(@D)/logic_check.txt
	@grep -E '^eco' $(@D)/eco.log

$(IDCODE_FINAL)/mcr_top.gds: $(IDCODE_FINAL)/mcr_top.def flow/mcr_top/gds_merge.py $(wildcard $(SLICE_GDS))
	$(KLAYOUT) -zz -r flow/mcr_top/gds_merge.py -rd def_file=$< -rd gds_file=$@ \
	    -rd lef_files="$(TOP_LEFS)" -rd layouts="$(TOP_LAYOUTS)" -rd empty='$(BLACK_BOXES)' \
	    > $(@D)/gds.log 2>&1 || { tail -n 20 $(@D)/gds.log; exit 1; }
	@cat $(@D)/gds.log

eco-idcode: $(IDCODE_FINAL)/mcr_top.def $(IDCODE_FINAL)/mcr_top.gds

# What synthesis of the patched copy changes, against that of 1.0
eco-logic: $(IDCODE_SYNTH)/mcr_top.v $(TOP_SYNTH)/mcr_top.v
	$(PYTHON) scripts/eco_logic.py diff $(TOP_SYNTH)/mcr_top.v $(IDCODE_SYNTH)/mcr_top.v
