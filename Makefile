# -----------------------------------------------------------------------------
# Makefile   gdeflate_frontend build
# -----------------------------------------------------------------------------

SIGNOFF_CONFIG := signoff/gdeflate_frontend.toml
SIGNOFF_JOBS   ?= 8

.PHONY: all test ci lint cases cases-check bench early xcheck model-check signoff power-sources power-sources-check

all: test

include flow/flow.mk

# =============================================================================
# Sources
# =============================================================================

RTL_LIST   := $(shell sed -n 's/^ *"\(rtl\/[a-z_0-9]*\.v\)".*/\1/p' design.json 2>/dev/null)
ICG_MODEL  := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Lint at both legal sizes, and SLOTS = 16 must stop at elaboration
lint:
	@mkdir -p build/lint
	verilator --lint-only -Wall -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-PINCONNECTEMPTY \
	    --top-module gdeflate_frontend -GSLOTS=8 $(RTL_LIST) macros/*.v $(ICG_MODEL) > build/lint/slots8.log 2>&1
	verilator --lint-only -Wno-fatal --top-module gdeflate_frontend -GSLOTS=4 \
	    $(RTL_LIST) macros/*.v $(ICG_MODEL) > build/lint/slots4.log 2>&1
	@if verilator --lint-only -Wno-fatal --top-module gdeflate_frontend -GSLOTS=16 \
	    $(RTL_LIST) macros/*.v $(ICG_MODEL) > build/lint/slots16.log 2>&1; then \
	    echo "lint: SLOTS = 16 elaborated, but only 4 and 8 are legal"; exit 1; \
	elif grep -q slots_must_be_4_or_8 build/lint/slots16.log; then echo "lint: SLOTS = 16 refused at elaboration"; \
	else echo "lint: SLOTS = 16 failed for another reason, see build/lint/slots16.log"; exit 1; fi

# =============================================================================
# Reference model and cases
# =============================================================================

cases:
	tclsh model/gen_cases.tcl

cases-check:
	tclsh model/gen_cases.tcl --check

# =============================================================================
# Sign-off checks
# =============================================================================

bench:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/bench

# Four-state reset check in Icarus
xcheck:
	tclsh scripts/reset_xcheck.tcl --out build/xcheck

# Early sign-off on the database that CI places (global placement with chains)
EARLY_ODB ?= $(FLOW_OUT)/3_global.odb

early: $(EARLY_ODB)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $(EARLY_ODB) --out build/signoff/early

# =============================================================================
# Full sign-off
# =============================================================================

SIGNOFF_OUT ?= build/signoff
POWER_TOML  := signoff/$(DESIGN).power.toml

# IR sources at the crossings of the grid's M7 straps with the top's M8 straps.
# The file is generated from the floorplan and committed; power-sources-check
# fails when it is stale.
power-sources: $(FLOW_OUT)/2_floorplan.odb
	FLOW_CHECK_ODB=$< FLOW_POWER_TOML=$(POWER_TOML) \
	    $(call RUN_OPENROAD,$(FLOW_OUT)/logs/power_sources.log) scripts/ir_sources.tcl

power-sources-check: $(FLOW_OUT)/2_floorplan.odb
	FLOW_CHECK_ODB=$< FLOW_POWER_TOML=$(FLOW_OUT)/power.toml \
	    $(call RUN_OPENROAD,$(FLOW_OUT)/logs/power_sources.log) scripts/ir_sources.tcl
	@cmp -s $(FLOW_OUT)/power.toml $(POWER_TOML) || \
	    { echo "power-sources-check: $(POWER_TOML) differs from the grid; run make power-sources"; exit 1; }

# Every check of the sign-off command, then the idle window's power and the
# project's own checks on the routed design. Each step runs whatever an
# earlier one gave; the target fails if any did. SIGNOFF_RECORD=--record
# renews runs/signoff.csv from the full run. SIGNOFF_OUTLINES=base leaves the
# short outline out. The short outline starts from the base's final netlist,
# and SIGNOFF_OUTLINE_JOBS=2 lays it out while the base is being signed off.
# One after the other is the default: side by side, the short outline's
# detailed route (28.5 GB) was killed for memory on a 47 GB machine (run 19).
SIGNOFF_RECORD       ?=
SIGNOFF_OUTLINES     ?= base short
SIGNOFF_OUTLINE_JOBS ?= 1

.PHONY: signoff-base

signoff:
	$(MAKE) --no-print-directory -k -j$(SIGNOFF_OUTLINE_JOBS) signoff-base \
	    $(if $(filter short,$(SIGNOFF_OUTLINES)),signoff-short)

signoff-base: gds
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/full || status=1; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only power -D window=idle --out $(SIGNOFF_OUT)/idle || status=1; \
	python3 scripts/idle_power.py $(SIGNOFF_OUT)/full/report.json $(SIGNOFF_OUT)/idle/report.json || status=1; \
	for check in views check-views check-scan check-clocks check-cells check-timing check-rtl-synth check-bad-inputs; do \
	    $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "make signoff-base: a step failed, see above"; fi; exit $$status

# =============================================================================
# Continuous integration
# =============================================================================

test: lint cases-check xcheck bench check-idle-bad check-timing-bad check-eco-markers-bad

# The flow runs through global placement, where the chains are stitched
ci: test global early power-sources-check
	$(MAKE) check-floorplan CHECK_ODB=$(FLOW_OUT)/3_global.odb
