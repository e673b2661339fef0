# =============================================================================
# Makefile    Build and check targets of dlf_top
# =============================================================================

include tools/tools.mk

# =============================================================================
# Design and run settings
# =============================================================================

TOP         := dlf_top
FAN_IN      ?= 16
THREADS     ?= 8
RTL_FILES   ?= $(shell test -f design.json && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

BUILD       := build/flow
SYNTH_DIR   := $(BUILD)/synth
LAYOUT_DIR  := $(BUILD)/layout
REPORT_DIR  := $(BUILD)/reports
IMAGE_DIR   := $(BUILD)/images
VIEW_DIR    := $(BUILD)/views
CHECK_DIR   := $(BUILD)/check

OPENROAD    := openroad -exit -no_splash -no_init

# =============================================================================
# Kit views
# =============================================================================

PLATFORM_DIR  := $(FLOW_HOME)/platforms/sky130hd
CELL_LIB_DIR  := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_DIR      := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM          := sky130_sram_2kbyte_1rw1r_32x512_8

TECH_LEF      := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
SC_LEF        := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
SRAM_LEF      := $(SRAM_DIR)/lef/$(SRAM).lef
SLOW_LIB      := $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
FAST_LIB      := $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib
SRAM_KIT_LIB  := $(SRAM_DIR)/lib/$(SRAM)_TT_1p8V_25C.lib
SRAM_LIB      := $(VIEW_DIR)/$(SRAM)_TT_1p8V_25C.lib

NETLIST       := $(SYNTH_DIR)/$(TOP).v

export TOP FAN_IN THREADS RTL_FILES NETLIST SYNTH_DIR LAYOUT_DIR REPORT_DIR IMAGE_DIR
export PLATFORM_DIR TECH_LEF SC_LEF SRAM_LEF SLOW_LIB FAST_LIB SRAM_LIB

.PHONY: all synth floorplan place timing images equiv check check-layout check-layout-fault clean
.DELETE_ON_ERROR:

all: place

# =============================================================================
# Views
# =============================================================================

# The macro's 0.04 ns limit on its address and mask pins stops the repair of
# every net into them, so the flow reads a copy without it
$(SRAM_LIB): $(SRAM_KIT_LIB)
	@mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

# =============================================================================
# Synthesis
# =============================================================================

synth: $(NETLIST)

$(NETLIST): $(RTL_FILES) $(SYNTH_SCRIPT) constraints/func.sdc flow/settings.tcl $(SRAM_LIB)
	@test -n "$(RTL_FILES)" || (echo "design.json names no RTL files"; exit 1)
	@mkdir -p $(SYNTH_DIR)
	$(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	@$(SYNTH_SUMMARY) $(SYNTH_DIR)/synth.log

# =============================================================================
# Layout stages
# =============================================================================

STAGE_FILES := flow/settings.tcl flow/common.tcl constraints/func.sdc $(SRAM_LIB)

floorplan: $(LAYOUT_DIR)/4_grid.odb
place: $(LAYOUT_DIR)/6_place.odb timing images

$(LAYOUT_DIR)/1_floorplan.odb: $(NETLIST) flow/scan.tcl
$(LAYOUT_DIR)/2_macros.odb:    $(LAYOUT_DIR)/1_floorplan.odb
$(LAYOUT_DIR)/3_pins.odb:      $(LAYOUT_DIR)/2_macros.odb
$(LAYOUT_DIR)/4_grid.odb:      $(LAYOUT_DIR)/3_pins.odb
$(LAYOUT_DIR)/5_scan.odb:      $(LAYOUT_DIR)/4_grid.odb flow/scan.tcl
$(LAYOUT_DIR)/6_place.odb:     $(LAYOUT_DIR)/5_scan.odb

$(LAYOUT_DIR)/%.odb: flow/%.tcl $(STAGE_FILES)
	@mkdir -p $(LAYOUT_DIR) $(REPORT_DIR)
	$(call LAYOUT_RUN,$(LAYOUT_DIR)/$*.log,flow/$*.tcl) > /dev/null 2>&1 \
	    || (tail -30 $(LAYOUT_DIR)/$*.log; exit 1)
	@grep -h "^\[stage\]" $(LAYOUT_DIR)/$*.log

$(LAYOUT_DIR)/%.def: $(LAYOUT_DIR)/%.odb ;

# =============================================================================
# Timing and pictures
# =============================================================================

timing: $(REPORT_DIR)/6_place_func.log $(REPORT_DIR)/6_place_shift.log

$(REPORT_DIR)/6_place_%.log: $(LAYOUT_DIR)/6_place.odb flow/timing.tcl constraints/%.sdc
	STAGE=6_place MODE=$* $(call LAYOUT_RUN,$@,flow/timing.tcl) > /dev/null 2>&1 \
	    || (tail -30 $@; exit 1)
	@grep -h "^\[stage\]" $@

images: $(IMAGE_DIR)/6_place.png

$(IMAGE_DIR)/%.png: $(LAYOUT_DIR)/%.def flow/image.tcl
	@mkdir -p $(IMAGE_DIR)
	QT_QPA_PLATFORM=offscreen STAGE=$* $(OPENROAD) flow/image.tcl > $(IMAGE_DIR)/$*.log 2>&1 \
	    || (tail -20 $(IMAGE_DIR)/$*.log; exit 1)

# =============================================================================
# Equivalence
# =============================================================================

# The placed netlist, with scan and repair buffers, against the RTL
equiv: $(LAYOUT_DIR)/6_place.odb $(EQUIV_RUN) tools/equiv_netlist.tcl
	STAGE=6_place EQUIV_DIR=$(BUILD)/equiv $(EQUIV_RUN)

# =============================================================================
# Checks
# =============================================================================

PLACED_DEF   := $(LAYOUT_DIR)/6_place.def
DAMAGED_DEF  := $(CHECK_DIR)/6_place_damaged.def
CHECK_LINES  := grep -E "^(PASS|FAIL|LAYOUT CHECK)"

check: check-layout check-layout-fault

check-layout: $(PLACED_DEF) flow/check_layout.tcl
	@mkdir -p $(CHECK_DIR)
	PLACED_DEF=$(PLACED_DEF) $(OPENROAD) flow/check_layout.tcl > $(CHECK_DIR)/layout.log 2>&1; \
	    status=$$?; $(CHECK_LINES) $(CHECK_DIR)/layout.log; test $$status -eq 0 && grep -q "^LAYOUT CHECK PASS" $(CHECK_DIR)/layout.log

# A copy with one fault of each kind must fail the same check on each
check-layout-fault: $(PLACED_DEF) flow/check_layout.tcl tests/cases/layout_damage.tcl
	@mkdir -p $(CHECK_DIR)
	PLACED_DEF=$(PLACED_DEF) DAMAGED_DEF=$(DAMAGED_DEF) $(OPENROAD) tests/cases/layout_damage.tcl \
	    > $(CHECK_DIR)/damage.log 2>&1 || (tail -20 $(CHECK_DIR)/damage.log; exit 1)
	PLACED_DEF=$(DAMAGED_DEF) $(OPENROAD) flow/check_layout.tcl > $(CHECK_DIR)/damaged.log 2>&1; \
	    status=$$?; $(CHECK_LINES) $(CHECK_DIR)/damaged.log | grep -v "^PASS"; test $$status -eq 1
	@for item in keepout pins/sides macros/orientation scan/chain_3 routing/reserved_tracks; do \
	    grep -q "^FAIL $$item " $(CHECK_DIR)/damaged.log || (echo "the damaged layout passed $$item"; exit 1); \
	done
	@grep -q "^FAIL scan/chain_.*ends on a synchronizer" $(CHECK_DIR)/damaged.log \
	    || (echo "the damaged layout passed the synchronizer rule"; exit 1)
	@echo "damaged layout failed as expected"

clean:
	rm -rf $(BUILD)
