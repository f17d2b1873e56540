# -----------------------------------------------------------------------------
# Makefile   gdeflate_frontend build
# -----------------------------------------------------------------------------

SIGNOFF_CONFIG := signoff/gdeflate_frontend.toml
SIGNOFF_JOBS   ?= 8

.PHONY: all test ci lint cases cases-check bench early model-check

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
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/bench

early: $(FLOW_OUT)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $(FLOW_OUT)/3_place.odb --out build/signoff/early

# =============================================================================
# Continuous integration
# =============================================================================

test: lint cases-check bench

ci: test place check-floorplan early
