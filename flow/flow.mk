# -----------------------------------------------------------------------------
# flow.mk   implementation flow targets
# -----------------------------------------------------------------------------

DESIGN   ?= gdeflate_frontend
OUTLINE  ?= base
THREADS  ?= 4
CPUS     ?=
RTL_DIR  ?= rtl

YOSYS    ?= yosys
OPENROAD ?= openroad

FLOW_ROOT  ?= build/flow
FLOW_OUT   := $(FLOW_ROOT)/$(OUTLINE)
SYNTH_DIR  := $(FLOW_ROOT)/synth
LIB_DIR    := $(FLOW_ROOT)/lib
BLOCK_DIR  := flow/$(DESIGN)

RTL_FILES  := $(sort $(wildcard $(RTL_DIR)/*.v $(RTL_DIR)/*.sv))
SDC_FILES  := constraints/$(DESIGN).func.sdc constraints/$(DESIGN).shift.sdc

# Tools run on the CPUs listed in CPUS, when given
PINNED     := $(if $(CPUS),taskset -c $(CPUS))
RUN_YOSYS   = TMPDIR=/tmp $(PINNED) $(YOSYS) -q -l $(1) -c
RUN_OPENROAD = $(PINNED) $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) -log $(1)

export FLOW_DESIGN    := $(DESIGN)
export FLOW_OUTLINE   := $(OUTLINE)
export FLOW_THREADS   := $(THREADS)
export FLOW_OUT       := $(FLOW_OUT)
export FLOW_BLOCK_DIR := $(BLOCK_DIR)
export FLOW_SYNTH_DIR := $(SYNTH_DIR)
export FLOW_RTL_FILES := $(RTL_FILES)
export FLOW_LIB_DIR   := $(abspath $(LIB_DIR))

.PHONY: synth floorplan global place tree cts route eco finish gds views check-floorplan check-scan check-clocks check-cells \
        check-rtl-synth check-rtl-synth-bad \
        check-scan-bad check-clocks-bad check-cells-bad check-idle-bad check-timing check-timing-bad check-eco-markers-bad check-bad-inputs picture clean-flow FORCE

synth:     $(FLOW_OUT)/1_synth.v
floorplan: $(FLOW_OUT)/2_floorplan.odb
global:    $(FLOW_OUT)/3_global.odb
place:     $(FLOW_OUT)/3_place.odb
tree:      $(FLOW_OUT)/4_tree.odb
cts:       $(FLOW_OUT)/4_cts.odb
route:     $(FLOW_OUT)/5_route.odb
eco:       $(FLOW_OUT)/5_eco.odb
finish:    $(FLOW_OUT)/6_final.odb
gds:       $(FLOW_OUT)/6_final.gds

# =============================================================================
# Content stamps
# =============================================================================

# A stage depends on a stamp that holds the hashes of what it reads. The stamp
# is rewritten only when a hash changes, so a stage reruns on changed content
# and not on a newer date alone.
define stamp
@mkdir -p $(dir $(1)); new=$(1).new.$$$$; sha1sum $(2) > $$new; \
    if cmp -s $$new $(1); then rm $$new; else mv $$new $(1); fi
endef

OPEN_SCRIPTS := flow/lib/open.tcl flow/lib/wire_model.tcl $(BLOCK_DIR)/setup.tcl constraints/$(DESIGN).func.sdc

# =============================================================================
# Liberty copies
# =============================================================================

# ABC and the timer read the kit's Liberty unzipped
LIB_STAMP := $(LIB_DIR)/.unzipped

$(LIB_STAMP):
	@mkdir -p $(LIB_DIR)
	for lib in $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_nldm_*.lib.gz; do \
	    gunzip -c $$lib > $(LIB_DIR)/$$(basename $$lib .gz); done
	cp $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_*_nldm_220123.lib $(LIB_DIR)/
	touch $@

# =============================================================================
# Synthesis
# =============================================================================

$(SYNTH_DIR)/synth.stamp: FORCE
	@test -n "$(RTL_FILES)" || { echo "flow: no RTL in $(RTL_DIR)"; exit 1; }
	$(call stamp,$@,$(RTL_FILES) flow/lib/synth.tcl $(BLOCK_DIR)/setup.tcl)

$(SYNTH_DIR)/1_synth.v: $(SYNTH_DIR)/synth.stamp $(LIB_STAMP)
	@mkdir -p $(SYNTH_DIR)/logs
	$(call RUN_YOSYS,$(SYNTH_DIR)/logs/1_synth.log) flow/lib/synth.tcl
	@grep -E 'Number of cells|Chip area' $(SYNTH_DIR)/reports/synth_stat.txt | tail -2

# Both outlines share one netlist
$(FLOW_OUT)/1_synth.v: $(SYNTH_DIR)/1_synth.v
	@mkdir -p $(FLOW_OUT)
	cmp -s $< $@ || cp $< $@

# =============================================================================
# Floorplan, placement, clock tree, routing
# =============================================================================

$(FLOW_OUT)/2_floorplan.stamp: $(FLOW_OUT)/1_synth.v FORCE
	$(call stamp,$@,$(FLOW_OUT)/1_synth.v $(OPEN_SCRIPTS) flow/lib/floorplan.tcl flow/lib/scan.tcl \
	    $(BLOCK_DIR)/floorplan.tcl $(BLOCK_DIR)/pdn.tcl)

$(FLOW_OUT)/2_floorplan.odb: $(FLOW_OUT)/2_floorplan.stamp $(LIB_STAMP)
	@mkdir -p $(FLOW_OUT)/logs
	$(call RUN_OPENROAD,$(FLOW_OUT)/logs/2_floorplan.log) flow/lib/floorplan.tcl

$(FLOW_OUT)/3_global.stamp: $(FLOW_OUT)/2_floorplan.odb FORCE
	$(call stamp,$@,$(FLOW_OUT)/2_floorplan.odb $(OPEN_SCRIPTS) flow/lib/global.tcl flow/lib/scan.tcl)

$(FLOW_OUT)/3_global.odb: $(FLOW_OUT)/3_global.stamp
	$(call RUN_OPENROAD,$(FLOW_OUT)/logs/3_global.log) flow/lib/global.tcl

$(FLOW_OUT)/3_place.stamp: $(FLOW_OUT)/3_global.odb FORCE
	$(call stamp,$@,$(FLOW_OUT)/3_global.odb $(OPEN_SCRIPTS) flow/lib/place.tcl)

$(FLOW_OUT)/3_place.odb: $(FLOW_OUT)/3_place.stamp
	$(call RUN_OPENROAD,$(FLOW_OUT)/logs/3_place.log) flow/lib/place.tcl

$(FLOW_OUT)/4_tree.stamp: $(FLOW_OUT)/3_place.odb FORCE
	$(call stamp,$@,$(FLOW_OUT)/3_place.odb $(OPEN_SCRIPTS) flow/lib/tree.tcl flow/lib/scan.tcl $(BLOCK_DIR)/clock.tcl \
	    flow/lib/port_leaves.tcl flow/lib/clock_buffer.tcl scripts/port_registers.tcl)

$(FLOW_OUT)/4_tree.odb: $(FLOW_OUT)/4_tree.stamp
	$(call RUN_OPENROAD,$(FLOW_OUT)/logs/4_tree.log) flow/lib/tree.tcl

$(FLOW_OUT)/4_cts.stamp: $(FLOW_OUT)/4_tree.odb FORCE
	$(call stamp,$@,$(FLOW_OUT)/4_tree.odb $(OPEN_SCRIPTS) flow/lib/cts.tcl)

$(FLOW_OUT)/4_cts.odb: $(FLOW_OUT)/4_cts.stamp
	$(call RUN_OPENROAD,$(FLOW_OUT)/logs/4_cts.log) flow/lib/cts.tcl

$(FLOW_OUT)/5_route.stamp: $(FLOW_OUT)/4_cts.odb FORCE
	$(call stamp,$@,$(FLOW_OUT)/4_cts.odb $(OPEN_SCRIPTS) flow/lib/route.tcl flow/lib/flavour.tcl)

$(FLOW_OUT)/5_route.odb: $(FLOW_OUT)/5_route.stamp
	$(call RUN_OPENROAD,$(FLOW_OUT)/logs/5_route.log) flow/lib/route.tcl

$(FLOW_OUT)/5_eco.stamp: $(FLOW_OUT)/5_route.odb FORCE
	$(call stamp,$@,$(FLOW_OUT)/5_route.odb $(OPEN_SCRIPTS) flow/lib/extract.tcl flow/lib/eco.tcl flow/lib/flavour.tcl flow/lib/corner_timing.tcl flow/lib/clock_buffer.tcl \
	    flow/lib/port_window.tcl scripts/port_registers.tcl \
	    flow/lib/eco_route.tcl flow/lib/eco_round.tcl)

$(FLOW_OUT)/5_eco.odb: $(FLOW_OUT)/5_eco.stamp
	$(call RUN_OPENROAD,$(FLOW_OUT)/logs/5_eco.log) flow/lib/eco.tcl

# =============================================================================
# Fill, hand-off views and GDS
# =============================================================================

$(FLOW_OUT)/6_final.stamp: $(FLOW_OUT)/5_eco.odb FORCE
	$(call stamp,$@,$(FLOW_OUT)/5_eco.odb $(OPEN_SCRIPTS) flow/lib/finish.tcl flow/lib/corner_timing.tcl)

# Also writes 6_final.def, .v, .sdc and .spef
$(FLOW_OUT)/6_final.odb: $(FLOW_OUT)/6_final.stamp
	$(call RUN_OPENROAD,$(FLOW_OUT)/logs/6_final.log) flow/lib/finish.tcl

# KLayout reads the LEFs named in its technology file from the DEF's folder
# unless the paths are absolute, and loses the vias otherwise
KIT_DIR    := $(FLOW_HOME)/platforms/asap7
KIT_LEFS   := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
              $(foreach macro,fakeram7_64x256 fakeram7_128x64 fakeram7_64x21,$(KIT_DIR)/lef/$(macro).lef)
KIT_GDS    := $(foreach vt,L R SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(FLOW_OUT)/klayout.lyt: $(KIT_DIR)/KLayout/asap7.lyt
	@mkdir -p $(FLOW_OUT)
	sed 's|<lef-files>.*</lef-files>|$(foreach lef,$(KIT_LEFS),<lef-files>$(lef)</lef-files>)|' $< > $@

# The kit ships no layout for the fakeram macros, so their cells stay empty
# and are checked as black boxes
# KLayout takes the format from the name, so the partial file ends in .gds
GDS_PART := $(FLOW_OUT)/6_final.part.gds

$(FLOW_OUT)/6_final.gds: $(FLOW_OUT)/6_final.odb $(FLOW_OUT)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram7_.*' $(PINNED) klayout -zz -rd design_name=$(DESIGN) \
	    -rd in_def=$(FLOW_OUT)/6_final.def -rd in_files="$(KIT_GDS)" -rd seal_file="" \
	    -rd out_file=$(GDS_PART) -rd tech_file=$(FLOW_OUT)/klayout.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_OUT)/logs/6_gds.log 2>&1 \
	    || { tail -20 $(FLOW_OUT)/logs/6_gds.log; exit 1; }
	mv $(GDS_PART) $@

include flow/views.mk
include flow/short.mk

# =============================================================================
# Floorplan check
# =============================================================================

CHECK_ODB ?= $(FLOW_OUT)/3_place.odb

check-floorplan: $(CHECK_ODB)
	@mkdir -p $(FLOW_OUT)/logs
	FLOW_CHECK_ODB=$(CHECK_ODB) $(call RUN_OPENROAD,$(FLOW_OUT)/logs/check_floorplan.log) scripts/check_floorplan.tcl

# =============================================================================
# Scan and clock checks
# =============================================================================

SCAN_NETLIST ?= $(FLOW_OUT)/6_final.v
CLOCK_ODB    ?= $(FLOW_OUT)/6_final.odb

check-scan: $(SCAN_NETLIST) $(LIB_STAMP)
	$(PINNED) tclsh scripts/scan_shift.tcl $(SCAN_NETLIST) $(LIB_DIR) $(FLOW_OUT)/scan_shift

check-clocks: $(CLOCK_ODB)
	@mkdir -p $(FLOW_OUT)/logs
	status=0; for corner in slow fast; do \
	    FLOW_CHECK_ODB=$(CLOCK_ODB) FLOW_CHECK_CORNER=$$corner \
	        $(call RUN_OPENROAD,$(FLOW_OUT)/logs/check_clocks_$$corner.log) scripts/clock_skew.tcl || status=1; \
	done; exit $$status

# SLVT share, utilization and the frozen outline
CELLS_ODB ?= $(FLOW_OUT)/6_final.odb

check-cells: $(CELLS_ODB)
	@mkdir -p $(FLOW_OUT)/logs
	FLOW_CHECK_ODB=$(CELLS_ODB) $(call RUN_OPENROAD,$(FLOW_OUT)/logs/check_cells.log) scripts/cell_mix.tcl

# =============================================================================
# The own checks on bad inputs
# =============================================================================

# Each check must fail on its bad input: a chain cut at one flop, a port
# register clocked through eight more buffers, the base database judged as the
# short outline, and idle power of 17% in hand-written reports
BAD_DIR := $(FLOW_OUT)/bad_inputs

check-scan-bad: $(SCAN_NETLIST) $(LIB_STAMP)
	@mkdir -p $(BAD_DIR)
	sed '0,/\.SI([^)]*)/s//.SI(1'"'"'b0)/' $(SCAN_NETLIST) > $(BAD_DIR)/cut_chain.v
	@if $(PINNED) tclsh scripts/scan_shift.tcl $(BAD_DIR)/cut_chain.v $(LIB_DIR) $(BAD_DIR)/scan_shift; \
	then echo "check-scan-bad: the scan shift check passed a cut chain"; exit 1; \
	else echo "check-scan-bad: the scan shift check failed on a cut chain, as it must"; fi

check-clocks-bad: $(CLOCK_ODB)
	@mkdir -p $(BAD_DIR) $(FLOW_OUT)/logs
	FLOW_CHECK_ODB=$(CLOCK_ODB) FLOW_BAD_ODB=$(BAD_DIR)/late_port_register.odb \
	    $(call RUN_OPENROAD,$(FLOW_OUT)/logs/bad_clock_input.log) tests/cases/checks/late_port_register.tcl
	@if FLOW_CHECK_ODB=$(BAD_DIR)/late_port_register.odb FLOW_CHECK_CORNER=slow \
	    $(call RUN_OPENROAD,$(FLOW_OUT)/logs/check_clocks_bad.log) scripts/clock_skew.tcl; \
	then echo "check-clocks-bad: the clock skew check passed a late port register"; exit 1; \
	else echo "check-clocks-bad: the clock skew check failed on a late port register, as it must"; fi

check-cells-bad: $(CELLS_ODB)
	@mkdir -p $(FLOW_OUT)/logs
	@if FLOW_CHECK_ODB=$(CELLS_ODB) FLOW_OUTLINE=$(if $(filter short,$(OUTLINE)),base,short) \
	    $(call RUN_OPENROAD,$(FLOW_OUT)/logs/check_cells_bad.log) scripts/cell_mix.tcl; \
	then echo "check-cells-bad: the cell mix check passed the wrong outline"; exit 1; \
	else echo "check-cells-bad: the cell mix check failed on the wrong outline, as it must"; fi

check-idle-bad:
	python3 scripts/idle_power.py tests/cases/checks/power_full.json tests/cases/checks/power_idle_under.json
	@if python3 scripts/idle_power.py tests/cases/checks/power_full.json tests/cases/checks/power_idle_over.json; \
	then echo "check-idle-bad: the idle power check passed 17%"; exit 1; \
	else echo "check-idle-bad: the idle power check failed on 17%, as it must"; fi
	@if python3 scripts/idle_power.py tests/cases/checks/power_full.json tests/cases/checks/power_idle_other_layout.json; \
	then echo "check-idle-bad: the idle power check passed reports of two layouts"; exit 1; \
	else echo "check-idle-bad: the idle power check failed on reports of two layouts, as it must"; fi

# The flow's final timing (one session per corner and mode) against sign-off's
# on the same database, within 1 ps
TIMING_REPORT ?= $(SIGNOFF_OUT)/full/report.json

check-timing:
	python3 scripts/timing_agreement.py $(FLOW_OUT)/reports/6_final.corners.rpt $(TIMING_REPORT)

check-timing-bad:
	python3 scripts/timing_agreement.py tests/cases/checks/corners_agree.rpt tests/cases/checks/slack_report.json
	@if python3 scripts/timing_agreement.py tests/cases/checks/corners_apart.rpt tests/cases/checks/slack_report.json; \
	then echo "check-timing-bad: the timing agreement check passed a 1.5 ps difference"; exit 1; \
	else echo "check-timing-bad: the timing agreement check failed on a 1.5 ps difference, as it must"; fi
	@if python3 scripts/timing_agreement.py tests/cases/checks/corners_short.rpt tests/cases/checks/slack_report.json; \
	then echo "check-timing-bad: the timing agreement check passed a report without the typical corner"; exit 1; \
	else echo "check-timing-bad: the timing agreement check failed on a report without the typical corner, as it must"; fi

# The ECO route check's marker reader (flow/lib/eco_route.tcl) on a report of
# three markers, which it must read as listed, and on one whose second marker
# has no layer, where it must stop
ECO_MARKERS = tests/cases/checks/eco_markers

check-eco-markers-bad:
	ECO_MARKERS_REPORT=$(ECO_MARKERS)_good.rpt ECO_MARKERS_EXPECT=$(ECO_MARKERS)_good.expect \
	    $(OPENROAD) -no_init -no_splash -exit $(ECO_MARKERS).tcl
	@if ECO_MARKERS_REPORT=$(ECO_MARKERS)_no_layer.rpt $(OPENROAD) -no_init -no_splash -exit $(ECO_MARKERS).tcl; \
	then echo "check-eco-markers-bad: the marker reader passed a marker without its layer"; exit 1; \
	else echo "check-eco-markers-bad: the marker reader failed on a marker without its layer, as it must"; fi

check-bad-inputs: check-scan-bad check-clocks-bad check-cells-bad check-idle-bad check-views-bad check-rtl-synth-bad check-timing-bad \
    check-eco-markers-bad

# =============================================================================
# RTL comparison of the synthesized netlist
# =============================================================================

# Sign-off's rtl check gives the routed netlist a verdict that changes with its
# scan-input connections alone, while scan_en holds them out of the function
# (runs 17 and 19). This target runs the same check on the synthesized
# netlist, linked unplaced, and equiv carries that netlist to the routed one.
# The bad input turns the netlist's first AND2 into an OR2.
RTL_SYNTH_DIR := $(FLOW_OUT)/rtl_synth

define rtl_synth_check
	@mkdir -p $(RTL_SYNTH_DIR)
	FLOW_NETLIST=$(1) FLOW_LINKED_ODB=$(RTL_SYNTH_DIR)/$(2).odb \
	    $(call RUN_OPENROAD,$(RTL_SYNTH_DIR)/$(2).log) scripts/link_netlist.tcl
	sed 's#^odb *= .*#odb   = "$(RTL_SYNTH_DIR)/$(2).odb"#' $(SIGNOFF_CONFIG) > $(RTL_SYNTH_DIR)/$(2).toml
endef

check-rtl-synth: $(FLOW_OUT)/1_synth.v $(LIB_STAMP)
	$(call rtl_synth_check,$(FLOW_OUT)/1_synth.v,synth)
	signoff run $(RTL_SYNTH_DIR)/synth.toml --only rtl -j 1 --out $(RTL_SYNTH_DIR)/synth_check

check-rtl-synth-bad: $(FLOW_OUT)/1_synth.v $(LIB_STAMP)
	@mkdir -p $(RTL_SYNTH_DIR)
	sed '0,/ AND2x2_ASAP7_75t_L /s// OR2x2_ASAP7_75t_L /' $(FLOW_OUT)/1_synth.v > $(RTL_SYNTH_DIR)/bad.v
	@! cmp -s $(FLOW_OUT)/1_synth.v $(RTL_SYNTH_DIR)/bad.v || { echo "check-rtl-synth-bad: no gate was changed"; exit 1; }
	$(call rtl_synth_check,$(RTL_SYNTH_DIR)/bad.v,bad)
	@if signoff run $(RTL_SYNTH_DIR)/bad.toml --only rtl -j 1 --out $(RTL_SYNTH_DIR)/bad_check; \
	then echo "check-rtl-synth-bad: the rtl check passed a changed gate"; exit 1; \
	else echo "check-rtl-synth-bad: the rtl check failed on a changed gate, as it must"; fi

clean-flow:
	rm -rf $(FLOW_OUT) $(SYNTH_DIR)

FORCE:

# =============================================================================
# Layout picture
# =============================================================================

PICTURE_STAGE ?= 3_place

picture: $(FLOW_OUT)/$(PICTURE_STAGE).odb
	@mkdir -p $(FLOW_OUT)/logs
	PICTURE_ODB=$< PICTURE_PNG=$(FLOW_OUT)/reports/$(PICTURE_STAGE).png \
	    $(call RUN_OPENROAD,$(FLOW_OUT)/logs/picture.log) scripts/layout_picture.tcl
