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

.PHONY: synth floorplan global place cts route check-floorplan picture clean-flow FORCE

synth:     $(FLOW_OUT)/1_synth.v
floorplan: $(FLOW_OUT)/2_floorplan.odb
global:    $(FLOW_OUT)/3_global.odb
place:     $(FLOW_OUT)/3_place.odb
cts:       $(FLOW_OUT)/4_cts.odb
route:     $(FLOW_OUT)/5_route.odb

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

OPEN_SCRIPTS := flow/lib/open.tcl $(BLOCK_DIR)/setup.tcl constraints/$(DESIGN).func.sdc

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

$(FLOW_OUT)/4_cts.stamp: $(FLOW_OUT)/3_place.odb FORCE
	$(call stamp,$@,$(FLOW_OUT)/3_place.odb $(OPEN_SCRIPTS) flow/lib/cts.tcl $(BLOCK_DIR)/clock.tcl)

$(FLOW_OUT)/4_cts.odb: $(FLOW_OUT)/4_cts.stamp
	$(call RUN_OPENROAD,$(FLOW_OUT)/logs/4_cts.log) flow/lib/cts.tcl

$(FLOW_OUT)/5_route.stamp: $(FLOW_OUT)/4_cts.odb FORCE
	$(call stamp,$@,$(FLOW_OUT)/4_cts.odb $(OPEN_SCRIPTS) flow/lib/route.tcl)

$(FLOW_OUT)/5_route.odb: $(FLOW_OUT)/5_route.stamp
	$(call RUN_OPENROAD,$(FLOW_OUT)/logs/5_route.log) flow/lib/route.tcl

# =============================================================================
# Floorplan check
# =============================================================================

CHECK_ODB ?= $(FLOW_OUT)/3_place.odb

check-floorplan: $(CHECK_ODB)
	@mkdir -p $(FLOW_OUT)/logs
	FLOW_CHECK_ODB=$(CHECK_ODB) $(call RUN_OPENROAD,$(FLOW_OUT)/logs/check_floorplan.log) scripts/check_floorplan.tcl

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
