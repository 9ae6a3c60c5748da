# ----------------------------------------------------------------------------
# Makefile  Annaba-MCR build, test and sign-off targets
# ----------------------------------------------------------------------------
SHELL   := /bin/bash
BUILD   ?= build
SIGNOFF ?= signoff
THREADS ?= 4

.DEFAULT_GOAL := help

# ============================================================================
# Tool and stage rules
# ============================================================================
-include flow/eco.mk
-include tools/tools.mk
-include tools/sim.mk
-include tools/gatesim.mk
-include scripts/scan.mk
-include scripts/checks.mk
-include flow/mcr_slice.mk
-include flow/mcr_top.mk
-include flow/views.mk

# ============================================================================
# Sign-off
# ============================================================================
LEVELS  := mcr_slice mcr_top
CI_JOBS ?= 6

# SIGNOFF_ARGS=--record writes the figures of a whole run to runs/signoff.csv
SIGNOFF_ARGS       ?=
SIGNOFF_JOBS_SLICE ?= $(THREADS)
SIGNOFF_JOBS_TOP   ?= $(THREADS)

.PHONY: help lock function early signoff layout-top signoff-slice signoff-top \
        own-checks ci ci-function-slice ci-function-top ci-flow

help:
	@echo "make ci        checks that run on every landing"
	@echo "make signoff   every level from a clean checkout to GDS, then sign-off"

lock:
	$(SIGNOFF) lock

# The bench, its coverage and its mutants at each level. A run that stops
# on a check outside the pending list fails the target.
ci-function-slice:
	$(SIGNOFF) run signoff/mcr_slice.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(BUILD)/signoff/mcr_slice.ci

ci-function-top: eco-copy
	$(SIGNOFF) run signoff/mcr_top.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(BUILD)/signoff/mcr_top.ci

# The slice through placement with its floorplan check and equivalence, the
# top's synthesis, and both levels' constraints.
ci-flow: place-slice
	$(MAKE) check-floorplan-slice
	$(MAKE) $(BUILD)/mcr_slice/place/mcr_slice.v
	$(MAKE) equiv-slice-placed SLICE_PLACED=$(BUILD)/mcr_slice/place/mcr_slice.v
	$(MAKE) synth-top
	$(MAKE) early

$(BUILD)/mcr_slice/place/mcr_slice.v: $(BUILD)/mcr_slice/place/mcr_slice.odb
	STAGE_DB=$< STAGE_NETLIST=$@ $(PNR) -exit scripts/stage_netlist.tcl > $(@D)/netlist.log 2>&1 \
	    || { tail -n 20 $(@D)/netlist.log; exit 1; }

# The README's picture of the routed slice, small enough to commit
doc/layout_slice.png: $(BUILD)/mcr_slice/final/mcr_slice.def flow/mcr_slice/picture.tcl
	SLICE_STAGE=final PICTURE_RESOLUTION=0.3 PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -exit flow/mcr_slice/picture.tcl > $(BUILD)/mcr_slice/final/readme_picture.log 2>&1 \
	    || { tail -n 20 $(BUILD)/mcr_slice/final/readme_picture.log; exit 1; }

# The README's picture of the routed top, the slices as blocks
doc/layout_top.png: $(TOP_BUILD)/final/mcr_top.def flow/mcr_top/picture.tcl
	$(TOP_ENV) PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_RESOLUTION=0.6 QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -exit -no_splash flow/mcr_top/picture.tcl > $(TOP_BUILD)/final/readme_picture.log 2>&1 \
	    || { tail -n 20 $(TOP_BUILD)/final/readme_picture.log; exit 1; }

early:
	$(SIGNOFF) run signoff/mcr_slice.toml --early $(BUILD)/mcr_slice/place/mcr_slice.def --out $(BUILD)/signoff/mcr_slice.early
	$(SIGNOFF) run signoff/mcr_top.toml --early $(BUILD)/mcr_top/synth/mcr_top.v --out $(BUILD)/signoff/mcr_top.early

ci:
	$(MAKE) -j 3 --output-sync=target ci-function-slice ci-function-top ci-flow
	$(MAKE) mbist-reset stat-reset

# ============================================================================
# Whole sign-off
# ============================================================================
# Both levels from a clean checkout to GDS, both sign-offs, then the
# project's own checks. make -k keeps going after a failure, so that one run
# lists every miss.
# The slice's layout comes first, because the top's synthesis reads its
# timing view. The slice's sign-off then runs beside the top's layout, and
# the top's sign-off after it: the top counts each slice's power, and
# judges its levels, from the slice's own report, which must exist by then.
# The own checks, which read both reports, come last.
signoff:
	$(MAKE) final-slice
	status=0; \
	$(MAKE) -k -j 2 signoff-slice layout-top || status=1; \
	$(MAKE) -k signoff-top || status=1; \
	$(MAKE) -k own-checks || status=1; \
	exit $$status

# The top's stages read the slice's views only once they exist, so the top
# is made by a second make after the slice.
layout-top: final-slice
	$(MAKE) synth-top final-top

signoff-slice: final-slice
	$(SIGNOFF) run signoff/mcr_slice.toml -j $(SIGNOFF_JOBS_SLICE) $(SIGNOFF_ARGS)

signoff-top: layout-top
	$(SIGNOFF) run signoff/mcr_top.toml -j $(SIGNOFF_JOBS_TOP) $(SIGNOFF_ARGS)

# The own checks judge the routed netlists and layouts, the RTL, and both
# levels' sign-off reports.
OWN_CHECKS = xprop mbist-reset stat-reset check-floorplan-slice scan-map-top scan-shift scan-def-check scan-place \
             scan-place-swapped mbist-gates mbist-fault mbist-reset-gates project-checks

own-checks: layout-top
	$(MAKE) -k $(OWN_CHECKS)
