# -----------------------------------------------------------------------------
# short.mk   shorter outline from the base netlist
# -----------------------------------------------------------------------------

# The short outline is not synthesized: it places the base's final netlist
# again, through the short-* targets of a base run. A run with OUTLINE=short
# would synthesize it afresh into the same folder.
# OUTLINE=short serves only the view and picture targets, on a short database
# that exists
SHORT_GOALS := views check-views check-views-bad picture
ifeq ($(OUTLINE),short)
ifneq ($(filter-out $(SHORT_GOALS),$(or $(MAKECMDGOALS),all)),)
$(error OUTLINE=short: the short outline is built from the base's final netlist by make short-gds or make signoff-short; OUTLINE=short serves only $(SHORT_GOALS))
endif
ifneq ($(words $(wildcard $(FLOW_OUT)/6_final.odb $(FLOW_OUT)/6_final.gds)),2)
$(error OUTLINE=short: no $(FLOW_OUT)/6_final.odb; run make short-gds first)
endif
endif

BASE_OUT     := $(FLOW_ROOT)/base
SHORT_OUT    := $(FLOW_ROOT)/short
SHORT_DIR    := flow/$(DESIGN)_short
SHORT_CONFIG := signoff/$(DESIGN)_short.toml
SHORT_POWER  := signoff/$(DESIGN)_short.power.toml

SHORT_ENV     = FLOW_OUT=$(SHORT_OUT) FLOW_OUTLINE=short
RUN_SHORT     = $(SHORT_ENV) $(call RUN_OPENROAD,$(SHORT_OUT)/logs/$(1).log)

.PHONY: short-floorplan short-global short-place short-tree short-cts short-route short-eco short-finish short-gds \
        signoff-short power-sources-short power-sources-short-check check-floorplan-short check-pins-short \
        check-floorplan-bad check-scan-short check-clocks-short check-cells-short check-timing-short frozen-except-bad \
        views-short check-views-short picture-short

short-floorplan: $(SHORT_OUT)/2_floorplan.odb
short-global:    $(SHORT_OUT)/3_global.odb
short-place:     $(SHORT_OUT)/3_place.odb
short-tree:      $(SHORT_OUT)/4_tree.odb
short-cts:       $(SHORT_OUT)/4_cts.odb
short-route:     $(SHORT_OUT)/5_route.odb
short-eco:       $(SHORT_OUT)/5_eco.odb
short-finish:    $(SHORT_OUT)/6_final.odb
short-gds:       $(SHORT_OUT)/6_final.gds

# =============================================================================
# Frozen netlist
# =============================================================================

# The base's final netlist, written beside its final database
$(SHORT_OUT)/1_synth.v: $(BASE_OUT)/6_final.odb
	@mkdir -p $(SHORT_OUT)/logs
	cmp -s $(BASE_OUT)/6_final.v $@ || cp $(BASE_OUT)/6_final.v $@

# =============================================================================
# Floorplan and placement
# =============================================================================

$(SHORT_OUT)/2_floorplan.stamp: $(SHORT_OUT)/1_synth.v FORCE
	$(call stamp,$@,$(SHORT_OUT)/1_synth.v $(OPEN_SCRIPTS) $(SHORT_DIR)/floorplan.tcl \
	    $(BLOCK_DIR)/floorplan.tcl $(BLOCK_DIR)/pdn.tcl scripts/top_straps.tcl)

$(SHORT_OUT)/2_floorplan.odb: $(SHORT_OUT)/2_floorplan.stamp $(LIB_STAMP)
	$(call RUN_SHORT,2_floorplan) $(SHORT_DIR)/floorplan.tcl

$(SHORT_OUT)/3_global.stamp: $(SHORT_OUT)/2_floorplan.odb FORCE
	$(call stamp,$@,$(SHORT_OUT)/2_floorplan.odb $(OPEN_SCRIPTS) flow/lib/global.tcl)

$(SHORT_OUT)/3_global.odb: $(SHORT_OUT)/3_global.stamp
	$(call RUN_SHORT,3_global) flow/lib/global.tcl

$(SHORT_OUT)/3_place.stamp: $(SHORT_OUT)/3_global.odb FORCE
	$(call stamp,$@,$(SHORT_OUT)/3_global.odb $(OPEN_SCRIPTS) flow/lib/place.tcl)

$(SHORT_OUT)/3_place.odb: $(SHORT_OUT)/3_place.stamp
	$(call RUN_SHORT,3_place) flow/lib/place.tcl

# =============================================================================
# Clock tree, routing, ECO
# =============================================================================

$(SHORT_OUT)/4_tree.stamp: $(SHORT_OUT)/3_place.odb FORCE
	$(call stamp,$@,$(SHORT_OUT)/3_place.odb $(OPEN_SCRIPTS) flow/lib/tree.tcl flow/lib/scan.tcl $(BLOCK_DIR)/clock.tcl \
	    $(SHORT_DIR)/clock.tcl flow/lib/port_leaves.tcl flow/lib/clock_buffer.tcl scripts/port_registers.tcl)

$(SHORT_OUT)/4_tree.odb: $(SHORT_OUT)/4_tree.stamp
	$(call RUN_SHORT,4_tree) flow/lib/tree.tcl

$(SHORT_OUT)/4_cts.stamp: $(SHORT_OUT)/4_tree.odb FORCE
	$(call stamp,$@,$(SHORT_OUT)/4_tree.odb $(OPEN_SCRIPTS) flow/lib/cts.tcl)

$(SHORT_OUT)/4_cts.odb: $(SHORT_OUT)/4_cts.stamp
	$(call RUN_SHORT,4_cts) flow/lib/cts.tcl

$(SHORT_OUT)/5_route.stamp: $(SHORT_OUT)/4_cts.odb FORCE
	$(call stamp,$@,$(SHORT_OUT)/4_cts.odb $(OPEN_SCRIPTS) flow/lib/route.tcl flow/lib/flavour.tcl)

$(SHORT_OUT)/5_route.odb: $(SHORT_OUT)/5_route.stamp
	$(call RUN_SHORT,5_route) flow/lib/route.tcl

$(SHORT_OUT)/5_eco.stamp: $(SHORT_OUT)/5_route.odb FORCE
	$(call stamp,$@,$(SHORT_OUT)/5_route.odb $(OPEN_SCRIPTS) flow/lib/extract.tcl flow/lib/eco.tcl flow/lib/flavour.tcl flow/lib/corner_timing.tcl flow/lib/clock_buffer.tcl \
	    flow/lib/port_window.tcl scripts/port_registers.tcl \
	    flow/lib/eco_route.tcl flow/lib/eco_round.tcl)

$(SHORT_OUT)/5_eco.odb: $(SHORT_OUT)/5_eco.stamp
	$(call RUN_SHORT,5_eco) flow/lib/eco.tcl

# =============================================================================
# Fill and GDS
# =============================================================================

$(SHORT_OUT)/6_final.stamp: $(SHORT_OUT)/5_eco.odb FORCE
	$(call stamp,$@,$(SHORT_OUT)/5_eco.odb $(OPEN_SCRIPTS) flow/lib/finish.tcl flow/lib/corner_timing.tcl)

$(SHORT_OUT)/6_final.odb: $(SHORT_OUT)/6_final.stamp
	$(call RUN_SHORT,6_final) flow/lib/finish.tcl

$(SHORT_OUT)/6_final.gds: $(SHORT_OUT)/6_final.odb $(FLOW_OUT)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram7_.*' $(PINNED) klayout -zz -rd design_name=$(DESIGN) \
	    -rd in_def=$(SHORT_OUT)/6_final.def -rd in_files="$(KIT_GDS)" -rd seal_file="" \
	    -rd out_file=$(SHORT_OUT)/6_final.part.gds -rd tech_file=$(FLOW_OUT)/klayout.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py > $(SHORT_OUT)/logs/6_gds.log 2>&1 \
	    || { tail -20 $(SHORT_OUT)/logs/6_gds.log; exit 1; }
	mv $(SHORT_OUT)/6_final.part.gds $@

# =============================================================================
# IR sources
# =============================================================================

power-sources-short: $(SHORT_OUT)/2_floorplan.odb
	FLOW_CHECK_ODB=$< FLOW_POWER_TOML=$(SHORT_POWER) \
	    $(call RUN_SHORT,power_sources) scripts/ir_sources.tcl

power-sources-short-check: $(SHORT_OUT)/2_floorplan.odb
	FLOW_CHECK_ODB=$< FLOW_POWER_TOML=$(SHORT_OUT)/power.toml \
	    $(call RUN_SHORT,power_sources) scripts/ir_sources.tcl
	@cmp -s $(SHORT_OUT)/power.toml $(SHORT_POWER) || \
	    { echo "power-sources-short-check: $(SHORT_POWER) differs from the grid; run make power-sources-short"; exit 1; }

# =============================================================================
# Pins against the base
# =============================================================================

# CI has no hand-off pin file of the base, so its pins are read from the
# floorplan, where they are placed and after which they never move
BASE_PINS := $(BASE_OUT)/2_floorplan.pins.tcl

$(BASE_PINS): $(BASE_OUT)/2_floorplan.odb $(SHORT_DIR)/pins.tcl
	FLOW_PIN_ODB=$< FLOW_PIN_FILE=$@ $(call RUN_OPENROAD,$(BASE_OUT)/logs/pins.log) $(SHORT_DIR)/pins.tcl

# CI places no short outline, so the short floorplan is drawn on the base's
# synthesized netlist for its pins alone
PINS_OUT := $(FLOW_ROOT)/short_pins

$(PINS_OUT)/2_floorplan.odb: $(BASE_OUT)/1_synth.v $(OPEN_SCRIPTS) $(SHORT_DIR)/floorplan.tcl \
                             $(BLOCK_DIR)/floorplan.tcl $(BLOCK_DIR)/pdn.tcl $(LIB_STAMP)
	@mkdir -p $(PINS_OUT)/logs
	cp $(BASE_OUT)/1_synth.v $(PINS_OUT)/1_synth.v
	FLOW_OUT=$(PINS_OUT) FLOW_OUTLINE=short $(call RUN_OPENROAD,$(PINS_OUT)/logs/2_floorplan.log) $(SHORT_DIR)/floorplan.tcl

check-pins-short: $(PINS_OUT)/2_floorplan.odb $(BASE_PINS)
	FLOW_CHECK_ODB=$< FLOW_CHECK_SCOPE=pins FLOW_PIN_REFERENCE=$(BASE_PINS) \
	    FLOW_OUTLINE=short $(call RUN_OPENROAD,$(PINS_OUT)/logs/check_pins.log) scripts/check_floorplan.tcl

# The floorplan check in CI holds the short outline's pins as well
check-floorplan: check-pins-short

# The pin check must fail when one west pin of the base lies a track higher
check-floorplan-bad: $(PINS_OUT)/2_floorplan.odb $(BASE_PINS)
	awk '!moved && /-pin_name s_axis_tdata\[0\] / { sub(/\{[^}]*\}/, sprintf("{%s %.3f}", substr($$7, 2), $$8 + 0.048)); \
	    moved = 1 } { print }' $(BASE_PINS) > $(PINS_OUT)/moved_pin.tcl
	@! cmp -s $(BASE_PINS) $(PINS_OUT)/moved_pin.tcl || { echo "check-floorplan-bad: no pin was moved"; exit 1; }
	@if FLOW_CHECK_ODB=$< FLOW_CHECK_SCOPE=pins FLOW_PIN_REFERENCE=$(PINS_OUT)/moved_pin.tcl FLOW_OUTLINE=short \
	    $(call RUN_OPENROAD,$(PINS_OUT)/logs/check_pins_bad.log) scripts/check_floorplan.tcl; \
	then echo "check-floorplan-bad: the pin check passed a moved pin"; exit 1; \
	else echo "check-floorplan-bad: the pin check failed on a moved pin, as it must"; fi

check-bad-inputs: check-floorplan-bad frozen-except-bad

# =============================================================================
# Sign-off of the short outline
# =============================================================================

SHORT_CHECK_ODB ?= $(SHORT_OUT)/3_place.odb

# Against the base's hand-off pin file
check-floorplan-short: $(SHORT_CHECK_ODB) $(VIEW_DIR)/$(DESIGN).pins
	FLOW_CHECK_ODB=$(SHORT_CHECK_ODB) FLOW_PIN_REFERENCE=$(VIEW_DIR)/$(DESIGN).pins \
	    $(call RUN_SHORT,check_floorplan) scripts/check_floorplan.tcl

check-scan-short: $(SHORT_OUT)/6_final.odb $(LIB_STAMP)
	$(PINNED) tclsh scripts/scan_shift.tcl $(SHORT_OUT)/6_final.v $(LIB_DIR) $(SHORT_OUT)/scan_shift

check-clocks-short: $(SHORT_OUT)/6_final.odb
	status=0; for corner in slow fast; do \
	    FLOW_CHECK_ODB=$< FLOW_CHECK_CORNER=$$corner \
	        $(call RUN_SHORT,check_clocks_$$corner) scripts/clock_skew.tcl || status=1; \
	done; exit $$status

check-cells-short: $(SHORT_OUT)/6_final.odb
	FLOW_CHECK_ODB=$< $(call RUN_SHORT,check_cells) scripts/cell_mix.tcl

# Hand-off views of the short outline: views.mk's rules with OUTLINE=short,
# which never remake the short database (-o) from the base's stage rules
SHORT_KEEP := -o $(SHORT_OUT)/6_final.odb -o $(SHORT_OUT)/6_final.gds

views-short: $(SHORT_OUT)/6_final.gds
	$(MAKE) --no-print-directory OUTLINE=short $(SHORT_KEEP) views

check-views-short: views-short
	$(MAKE) --no-print-directory OUTLINE=short $(SHORT_KEEP) check-views check-views-bad

picture-short: $(SHORT_OUT)/6_final.gds
	$(MAKE) --no-print-directory OUTLINE=short $(SHORT_KEEP) PICTURE_STAGE=6_final picture

# The scan flops whose scan input the chain reorder reconnected, for the
# configuration's [frozen] except list
$(SHORT_OUT)/frozen_except.toml: $(SHORT_OUT)/6_final.odb scripts/frozen_except.py
	python3 scripts/frozen_except.py $(BASE_OUT)/6_final.v $(SHORT_OUT)/6_final.v $@

# The list must not come out of two equal netlists
frozen-except-bad: $(BASE_OUT)/6_final.odb scripts/frozen_except.py
	@mkdir -p $(SHORT_OUT)
	@if python3 scripts/frozen_except.py $(BASE_OUT)/6_final.v $(BASE_OUT)/6_final.v $(SHORT_OUT)/frozen_except_bad.toml; \
	then echo "frozen-except-bad: a list came out of two equal netlists"; exit 1; \
	else echo "frozen-except-bad: no list from two equal netlists, as it must"; fi

# Every check of the sign-off command on the short outline, the idle window's
# power, and the project's own checks on its routed design
check-timing-short:
	python3 scripts/timing_agreement.py $(SHORT_OUT)/reports/6_final.corners.rpt $(SIGNOFF_OUT)/short/report.json

signoff-short: $(SHORT_OUT)/6_final.gds $(SHORT_OUT)/frozen_except.toml
	@status=0; \
	signoff run $(SHORT_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/short || status=1; \
	signoff run $(SHORT_CONFIG) -j $(SIGNOFF_JOBS) --only power -D window=idle --out $(SIGNOFF_OUT)/short_idle || status=1; \
	python3 scripts/idle_power.py $(SIGNOFF_OUT)/short/report.json $(SIGNOFF_OUT)/short_idle/report.json || status=1; \
	for check in power-sources-short-check check-floorplan-short check-scan-short check-clocks-short check-cells-short \
	             check-views-short check-timing-short; do \
	    $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "make signoff-short: a step failed, see above"; fi; exit $$status
