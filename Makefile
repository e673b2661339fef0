# =============================================================================
# Makefile    Build and check targets of dlf_top and its compact derivative
# =============================================================================

include tools/tools.mk

# =============================================================================
# Design and run settings
# =============================================================================

TOP         := dlf_top
FAN_IN      ?= 16
THREADS     ?= 8
RTL_FILES   ?= $(shell test -f design.json && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# BLOCK chooses the hard macro: dlf_top, or its compact derivative
# dlf_top_compact, which lays out the same netlist in the second SoC's slot
# from settings and a build folder of its own. TOP stays the module's name.
BLOCK       ?= dlf_top
BLOCKS      := dlf_top dlf_top_compact

ifeq ($(BLOCK),dlf_top)
BUILD          := build/flow
BLOCK_SETTINGS :=
BLOCK_FILES    :=
else ifeq ($(BLOCK),dlf_top_compact)
BUILD          := build/compact
BLOCK_SETTINGS := flow/settings_compact.tcl
BLOCK_FILES    := $(BLOCK_SETTINGS) flow/pin_plan.tcl
else
$(error BLOCK is $(BLOCK), not one of $(BLOCKS))
endif

# Synthesis and the kit's run-time views are shared by both blocks
SHARED_DIR  := build/flow
SYNTH_DIR   := $(SHARED_DIR)/synth
VIEW_DIR    := $(SHARED_DIR)/views
LAYOUT_DIR  := $(BUILD)/layout
REPORT_DIR  := $(BUILD)/reports
IMAGE_DIR   := $(BUILD)/images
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
SRAM_KIT_LEF  := $(SRAM_DIR)/lef/$(SRAM).lef
SRAM_LEF      := $(VIEW_DIR)/$(SRAM).lef
SRAM_GDS      := $(SRAM_DIR)/gds/$(SRAM).gds
CELL_GDS      := $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds
LAYER_TECH    := $(PLATFORM_DIR)/sky130hd.lyt
SLOW_LIB      := $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
TYPICAL_LIB   := $(CELL_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib
FAST_LIB      := $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib
SRAM_KIT_LIB  := $(SRAM_DIR)/lib/$(SRAM)_TT_1p8V_25C.lib
SRAM_LIB      := $(VIEW_DIR)/$(SRAM)_TT_1p8V_25C.lib

NETLIST       := $(SYNTH_DIR)/$(TOP).v

export TOP FAN_IN THREADS RTL_FILES NETLIST SYNTH_DIR LAYOUT_DIR REPORT_DIR IMAGE_DIR BLOCK_SETTINGS
export PLATFORM_DIR TECH_LEF SC_LEF SRAM_LEF SLOW_LIB FAST_LIB SRAM_LIB

.PHONY: all ci path-groups check-leaves check-leaves-fault tools-present readme-picture handoff synth floorplan place route gds timing images equiv check check-layout check-layout-fault \
        check-rules check-rules-fault check-clocks check-scan check-reset check-final-layout signoff clean decap-cap
.DELETE_ON_ERROR:

all: place

# =============================================================================
# Views
# =============================================================================

# The macro's 0.04 ns limit on its address and mask pins stops the repair of
# every net into them, so the flow reads a copy in which every input but
# the clocks carries the specification's 0.2 ns instead. The count fails
# the rule if a new view breaks the pattern.
$(SRAM_LIB): $(SRAM_KIT_LIB)
	@mkdir -p $(@D)
	sed -e 's/max_transition *: *0\.04 *;/max_transition : 0.2 ;/' \
	    -e '/^ *\(bus(din0)\|pin(csb[01])\|pin(web0)\) *{/,/capacitance/{/capacitance/a\        max_transition : 0.2 ;' \
	    -e '}' $< > $@.tmp
	test $$(grep -c 'max_transition : 0\.2 ;' $@.tmp) -eq 7
	mv $@.tmp $@

# The macro's LEF states no gate area on its inputs, so the router would see
# no antenna on the nets into them. The copy gives each input 0.06 um2.
$(SRAM_LEF): $(SRAM_KIT_LEF)
	@mkdir -p $(@D)
	sed -e 's/^VERSION 5\.4 ;/VERSION 5.7 ;/' \
	    -e '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

# =============================================================================
# Synthesis
# =============================================================================

# One netlist serves both blocks, so synthesis reads dlf_top's settings
# whichever block is chosen

synth: $(NETLIST)

$(NETLIST): $(RTL_FILES) $(SYNTH_SCRIPT) constraints/func.sdc flow/settings.tcl $(SRAM_LIB) $(SRAM_LEF)
	@test -n "$(RTL_FILES)" || (echo "design.json names no RTL files"; exit 1)
	@mkdir -p $(SYNTH_DIR)
	BLOCK_SETTINGS= $(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	@$(SYNTH_SUMMARY) $(SYNTH_DIR)/synth.log

# =============================================================================
# Layout stages
# =============================================================================

STAGE_FILES := flow/settings.tcl flow/common.tcl flow/wire_rc_max.tcl $(LAYOUT_HOOKS) constraints/func.sdc $(SRAM_LIB) $(SRAM_LEF) \
               $(BLOCK_FILES)

floorplan: $(LAYOUT_DIR)/4_grid.odb
place: $(LAYOUT_DIR)/6_place.odb timing $(IMAGE_DIR)/6_place.png

$(LAYOUT_DIR)/1_floorplan.odb: $(NETLIST) flow/scan.tcl
$(LAYOUT_DIR)/2_macros.odb:    $(LAYOUT_DIR)/1_floorplan.odb
$(LAYOUT_DIR)/3_pins.odb:      $(LAYOUT_DIR)/2_macros.odb flow/pins.tcl
$(LAYOUT_DIR)/4_grid.odb:      $(LAYOUT_DIR)/3_pins.odb
$(LAYOUT_DIR)/5_scan.odb:      $(LAYOUT_DIR)/4_grid.odb flow/scan.tcl flow/places/$(BLOCK).txt
$(LAYOUT_DIR)/6_place.odb:     $(LAYOUT_DIR)/5_scan.odb flow/spares.tcl flow/scan.tcl flow/places/$(BLOCK).txt
$(LAYOUT_DIR)/7_cts.odb:       $(LAYOUT_DIR)/6_place.odb
$(LAYOUT_DIR)/8_groute.odb:    $(LAYOUT_DIR)/7_cts.odb
$(LAYOUT_DIR)/9_route.odb:     $(LAYOUT_DIR)/8_groute.odb flow/decap.tcl
$(LAYOUT_DIR)/10_eco.odb:      $(LAYOUT_DIR)/9_route.odb flow/decap.tcl
$(LAYOUT_DIR)/11_final.odb:    $(LAYOUT_DIR)/10_eco.odb flow/decap.tcl

$(LAYOUT_DIR)/%.odb: flow/%.tcl $(STAGE_FILES)
	@mkdir -p $(LAYOUT_DIR) $(REPORT_DIR)
	$(call LAYOUT_RUN,$(LAYOUT_DIR)/$*.log,flow/$*.tcl) > /dev/null 2>&1 \
	    || (tail -30 $(LAYOUT_DIR)/$*.log; exit 1)
	@grep -h "^\[stage\]" $(LAYOUT_DIR)/$*.log

$(LAYOUT_DIR)/%.def: $(LAYOUT_DIR)/%.odb ;
$(LAYOUT_DIR)/6_place.spares: $(LAYOUT_DIR)/6_place.odb ;
$(LAYOUT_DIR)/5_scan.chains: $(LAYOUT_DIR)/5_scan.odb ;

# =============================================================================
# Routed block
# =============================================================================

BASE_ODB     := $(LAYOUT_DIR)/11_final.odb
BASE_DEF     := $(LAYOUT_DIR)/11_final.def
BASE_NETLIST := $(LAYOUT_DIR)/11_final.v
BASE_GDS     := $(LAYOUT_DIR)/$(TOP).gds
BASE_SPEF    := $(LAYOUT_DIR)/11_final
BASE_IMAGE   := $(IMAGE_DIR)/11_final.png

route: $(BASE_ODB)

$(BASE_NETLIST) $(BASE_SPEF)_max.spef $(BASE_SPEF)_nom.spef $(BASE_SPEF)_min.spef: $(BASE_ODB) ;

# The cells' and macros' layouts merged under a routed DEF
STREAM_GDS = FINAL_DEF=$< FINAL_GDS=$@ LAYER_TECH=$(LAYER_TECH) CELL_GDS=$(CELL_GDS) SRAM_GDS=$(SRAM_GDS) \
    klayout -zz -r flow/stream_gds.py > $(@D)/stream.log 2>&1 || (tail -20 $(@D)/stream.log; rm -f $@; exit 1)

$(BASE_GDS): $(BASE_DEF) flow/stream_gds.py $(SRAM_LEF)
	$(STREAM_GDS)
	@grep -h "^\[stage\]" $(@D)/stream.log

# =============================================================================
# Metal change on the routed block's spares
# =============================================================================

ECO_CHANGE    := eco/change.patch
CHANGED       := $(wildcard $(ECO_CHANGE))
ECO_DIR       := build/eco
ECO_SOURCE    := $(ECO_DIR)/source
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_NETLIST   := $(ECO_SYNTH_DIR)/$(TOP).v
ECO_PATCH_DIR := $(ECO_DIR)/patch
ECO_LAYOUT    := $(ECO_DIR)/layout
ECO_RTL_FILES := $(patsubst rtl/%,$(ECO_SOURCE)/rtl/%,$(RTL_FILES))
PATCH_SPARES  := $(ECO_PATCH_DIR)/used_spares.txt

# Patches route on met1 to met3, which changes the masks from mcon to met3.
# On met1 and met2 alone release 1.2's search found no patch of the read
# data registers (run r16), and met4 holds the clock trunks and reserved
# tracks.
ECO_LAYERS := met1 met2 met3

PATCHED_ODB     := $(ECO_LAYOUT)/eco_final.odb
PATCHED_DEF     := $(ECO_LAYOUT)/eco_final.def
PATCHED_NETLIST := $(ECO_LAYOUT)/eco_final.v
PATCHED_GDS     := $(ECO_LAYOUT)/$(TOP).gds
PATCHED_SPEF    := $(ECO_LAYOUT)/eco_final
PATCHED_IMAGE   := $(ECO_DIR)/images/eco_final.png

# The sources with the change applied to a copy of the tree
$(ECO_SOURCE)/.applied: $(ECO_CHANGE) $(RTL_FILES) $(wildcard tb/* model/*.py tests/cases/* formal/*)
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb model tests formal $(ECO_SOURCE)/
	patch -p1 --no-backup-if-mismatch -d $(ECO_SOURCE) < $(ECO_CHANGE)
	touch $@

$(ECO_NETLIST): $(ECO_SOURCE)/.applied $(SYNTH_SCRIPT) constraints/func.sdc flow/settings.tcl $(SRAM_LIB)
	@mkdir -p $(ECO_SYNTH_DIR)
	SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL_FILES)" $(SYNTH_RUN) > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
	    || (tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1)
	@$(SYNTH_SUMMARY) $(ECO_SYNTH_DIR)/synth.log

# The registers whose next state changed, by proof, and their patch on spares
$(ECO_PATCH_DIR)/patch.tcl $(PATCH_SPARES) &: $(BASE_NETLIST) $(ECO_NETLIST) $(BASE_DEF) $(LAYOUT_DIR)/6_place.spares eco/logic_diff.py
	@mkdir -p $(ECO_PATCH_DIR)
	LIBERTY=$(SLOW_LIB) BASE_NETLIST=$(BASE_NETLIST) NEW_NETLIST=$(ECO_NETLIST) BASE_DEF=$(BASE_DEF) \
	SPARE_LIST=$(LAYOUT_DIR)/6_place.spares TOP_LAYER=$(lastword $(ECO_LAYERS)) PATCH_DIR=$(ECO_PATCH_DIR) \
	    python3 eco/logic_diff.py > $(ECO_PATCH_DIR)/logic_diff.log 2>&1 \
	    || (tail -20 $(ECO_PATCH_DIR)/logic_diff.log; exit 1)
	@grep -E "^(registers|proved|PATCH|LOGIC DIFF)" $(ECO_PATCH_DIR)/logic_diff.log

# The patch on the routed database, every other wire held
$(PATCHED_ODB) $(PATCHED_DEF) $(PATCHED_NETLIST) $(PATCHED_SPEF)_max.spef $(PATCHED_SPEF)_nom.spef $(PATCHED_SPEF)_min.spef &: \
        $(BASE_ODB) $(ECO_PATCH_DIR)/patch.tcl eco/patch_layout.tcl $(STAGE_FILES)
	@mkdir -p $(ECO_LAYOUT)
	ECO_DIR=$(ECO_LAYOUT) ECO_LAYERS="$(ECO_LAYERS)" ECO_BASE_DB=$(BASE_ODB) ECO_PATCH=$(ECO_PATCH_DIR)/patch.tcl \
	    $(call LAYOUT_RUN,$(ECO_LAYOUT)/patch.log,eco/patch_layout.tcl) > /dev/null 2>&1 \
	    || (tail -30 $(ECO_LAYOUT)/patch.log; exit 1)
	@grep -h "^\[stage\]" $(ECO_LAYOUT)/patch.log

$(PATCHED_GDS): $(PATCHED_DEF) flow/stream_gds.py $(SRAM_LEF)
	$(STREAM_GDS)
	@grep -h "^\[stage\]" $(@D)/stream.log

$(PATCHED_IMAGE): $(PATCHED_DEF) flow/image.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen STAGE=$(basename $(notdir $@)) LAYOUT_DIR=$(ECO_LAYOUT) IMAGE_DIR=$(@D) \
	    $(OPENROAD) flow/image.tcl > $(@D)/$(basename $(notdir $@)).log 2>&1 || (tail -20 $(@D)/$(basename $(notdir $@)).log; exit 1)

# Setup and hold through every net of the patch, one corner and mode a
# session
ECO_REPORT_DIR := $(ECO_DIR)/reports
ECO_TIMING     := $(foreach mode,func shift,$(foreach corner,slow fast,$(ECO_REPORT_DIR)/patch_timing_$(mode)_$(corner).txt))

$(ECO_REPORT_DIR)/patch_timing_%.txt: $(PATCHED_ODB) $(PATCHED_SPEF)_max.spef $(ECO_PATCH_DIR)/patch.tcl eco/patch_timing.tcl constraints/func.sdc constraints/shift.sdc
	@mkdir -p $(@D)
	mode=$(word 1,$(subst _, ,$*)); corner=$(word 2,$(subst _, ,$*)); \
	TIMING_MODE=$$mode TIMING_CORNER=$$corner TIMING_RC=$(if $(findstring slow,$*),max,min) TIMING_REPORT=$@ \
	FINAL_ODB=$(PATCHED_ODB) FINAL_SPEF=$(PATCHED_SPEF) ECO_PATCH=$(ECO_PATCH_DIR)/patch.tcl \
	    $(call LAYOUT_RUN,$(@D)/patch_timing_$*.log,eco/patch_timing.tcl) > /dev/null 2>&1 \
	    || (tail -20 $(@D)/patch_timing_$*.log; rm -f $@; exit 1)
	@grep -h "^\[stage\]" $(@D)/patch_timing_$*.log

# Mask change list of the patched GDS against the routed block's
MASK_BASE_GDS    ?= $(BASE_GDS)
MASK_PATCHED_GDS ?= $(PATCHED_GDS)
MASK_DIR         := $(ECO_DIR)/check
MASK_MOVED_GDS   := $(MASK_DIR)/$(TOP)_moved.gds
MASK_LINES       := grep -E "( CHANGED$$|^FAIL |^MASK CHANGES)"
LAYER_PROPERTIES := $(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.lyp
MASK_RUN         := LAYER_TECH=$(LAYER_TECH) LAYER_PROPERTIES=$(LAYER_PROPERTIES) klayout -zz -r flow/mask_changes.py

ECO_TARGETS := eco eco-source eco-synth eco-timing mask-changes mask-changes-fault
.PHONY: $(ECO_TARGETS)

ifeq ($(CHANGED),)
$(ECO_TARGETS):
	@echo "$@: there is no change file $(ECO_CHANGE) for the routed block"; exit 1
else
eco: $(PATCHED_GDS)
eco-source: $(ECO_SOURCE)/.applied
eco-synth: $(ECO_NETLIST)

eco-timing: $(ECO_TIMING)
	@cat $(ECO_TIMING) | sort -u -r | grep -v "^corner" | sort -k3,3 -k1,1 -k2,2

mask-changes: $(MASK_BASE_GDS) $(MASK_PATCHED_GDS) flow/mask_changes.py
	@mkdir -p $(MASK_DIR)
	BASE_GDS=$(MASK_BASE_GDS) PATCHED_GDS=$(MASK_PATCHED_GDS) MASK_REPORT=$(MASK_DIR)/mask_changes.rst \
	    $(MASK_RUN) > $(MASK_DIR)/mask_changes.log 2>&1; \
	    status=$$?; cat $(MASK_DIR)/mask_changes.log; test $$status -eq 0 && grep -q "^MASK CHANGES PASS" $(MASK_DIR)/mask_changes.log

# The base against itself must pass with no layer changed, and a copy with
# one standard cell moved must fail on the base layers that the cell holds
mask-changes-fault: $(MASK_BASE_GDS) flow/mask_changes.py tests/cases/gds_move_cell.py
	@mkdir -p $(MASK_DIR)
	BASE_GDS=$(MASK_BASE_GDS) PATCHED_GDS=$(MASK_BASE_GDS) MASK_REPORT=$(MASK_DIR)/mask_self.rst \
	    $(MASK_RUN) > $(MASK_DIR)/mask_self.log 2>&1; \
	    status=$$?; $(MASK_LINES) $(MASK_DIR)/mask_self.log; test $$status -eq 0
	@grep -q "^MASK CHANGES PASS" $(MASK_DIR)/mask_self.log && grep -q " unchanged$$" $(MASK_DIR)/mask_self.log \
	    && ! grep -q " CHANGED$$" $(MASK_DIR)/mask_self.log || { echo "the base GDS against itself did not pass unchanged"; exit 1; }
	BASE_GDS=$(MASK_BASE_GDS) MOVED_GDS=$(MASK_MOVED_GDS) klayout -zz -r tests/cases/gds_move_cell.py \
	    > $(MASK_DIR)/move_cell.log 2>&1 || (tail -20 $(MASK_DIR)/move_cell.log; exit 1)
	@cat $(MASK_DIR)/move_cell.log
	BASE_GDS=$(MASK_BASE_GDS) PATCHED_GDS=$(MASK_MOVED_GDS) MASK_REPORT=$(MASK_DIR)/mask_moved.rst \
	    $(MASK_RUN) > $(MASK_DIR)/mask_moved.log 2>&1; \
	    status=$$?; $(MASK_LINES) $(MASK_DIR)/mask_moved.log; test $$status -eq 1
	@grep -q "^MASK CHANGES FAIL" $(MASK_DIR)/mask_moved.log || { echo "no verdict on the moved cell"; exit 1; }
	@for layer in nwell diff poly licon1 li1; do \
	    grep -q "^FAIL  *$$layer " $(MASK_DIR)/mask_moved.log || { echo "the moved cell left $$layer unchanged"; exit 1; }; \
	done
	@echo "moved cell failed as expected"
endif

# =============================================================================
# Release files
# =============================================================================

# The routed block is the release, or its patch where a change file exists.
# A change brings its own sign-off configuration with a [frozen] table.
ifeq ($(CHANGED),)
FINAL_ODB      := $(BASE_ODB)
FINAL_DEF      := $(BASE_DEF)
FINAL_NETLIST  := $(BASE_NETLIST)
FINAL_GDS      := $(BASE_GDS)
FINAL_SPEF     := $(BASE_SPEF)
FINAL_IMAGE    := $(BASE_IMAGE)
RELEASE_CONFIG := signoff/$(BLOCK).toml
else
FINAL_ODB      := $(PATCHED_ODB)
FINAL_DEF      := $(PATCHED_DEF)
FINAL_NETLIST  := $(PATCHED_NETLIST)
FINAL_GDS      := $(PATCHED_GDS)
FINAL_SPEF     := $(PATCHED_SPEF)
FINAL_IMAGE    := $(PATCHED_IMAGE)
RELEASE_CONFIG := signoff/$(TOP)_change.toml
USED_SPARES    := $(PATCH_SPARES)
ECO_CHECKS     := eco-timing mask-changes mask-changes-fault
endif

gds: $(BASE_GDS) $(FINAL_GDS)

# =============================================================================
# Timing and pictures
# =============================================================================

timing: $(REPORT_DIR)/6_place_func.log $(REPORT_DIR)/6_place_shift.log

$(REPORT_DIR)/6_place_%.log: $(LAYOUT_DIR)/6_place.odb flow/timing.tcl constraints/%.sdc
	STAGE=6_place MODE=$* $(call LAYOUT_RUN,$@,flow/timing.tcl) > /dev/null 2>&1 \
	    || (tail -30 $@; exit 1)
	@grep -h "^\[stage\]" $@

# Setup and hold by path group on the routed block, setup at the slow
# corner and hold at the fast one. PARASITICS names a folder of the
# sign-off's extracted SPEF by corner in place of the flow's own.
PARASITICS ?=
PATH_DIR   := $(REPORT_DIR)/path_groups

path-groups: $(FINAL_ODB) $(FINAL_SPEF)_max.spef flow/path_groups.tcl
	@mkdir -p $(PATH_DIR)
	@status=0; \
	for mode in func shift; do \
	    for corner in slow fast; do \
	        case $$corner in \
	            slow) lib=$(SLOW_LIB); rc=max; extracted=ss_100C_1v60 ;; \
	            fast) lib=$(FAST_LIB); rc=min; extracted=ff_n40C_1v95 ;; \
	        esac; \
	        spef=$(FINAL_SPEF)_$$rc.spef; \
	        if [ -n "$(PARASITICS)" ]; then spef=$(PARASITICS)/$$extracted.spef; fi; \
	        MODE=$$mode CELL_LIB=$$lib LAYOUT_DB=$(FINAL_ODB) SPEF=$$spef \
	        PATH_REPORT=$(PATH_DIR)/$${mode}_$$corner.txt \
	            $(call LAYOUT_RUN,$(PATH_DIR)/$${mode}_$$corner.log,flow/path_groups.tcl) > /dev/null 2>&1 \
	            || { tail -5 $(PATH_DIR)/$${mode}_$$corner.log; status=1; }; \
	        grep -h "^PATH GROUPS" $(PATH_DIR)/$${mode}_$$corner.log || status=1; \
	    done; \
	done; \
	exit $$status

images: $(IMAGE_DIR)/6_place.png $(IMAGE_DIR)/7_cts.png $(BASE_IMAGE) $(FINAL_IMAGE)

$(IMAGE_DIR)/%.png: $(LAYOUT_DIR)/%.def flow/image.tcl
	@mkdir -p $(IMAGE_DIR)
	QT_QPA_PLATFORM=offscreen STAGE=$* $(OPENROAD) flow/image.tcl > $(IMAGE_DIR)/$*.log 2>&1 \
	    || (tail -20 $(IMAGE_DIR)/$*.log; exit 1)

# =============================================================================
# Decap capacitance
# =============================================================================

# The kit's decap cells in the circuit simulator, which finds the kit through
# a link beside the log
SPICE_DIR := $(BUILD)/spice

decap-cap: flow/decap_cap.spice
	@mkdir -p $(SPICE_DIR)
	ln -sfn $(PDK_ROOT)/sky130A $(SPICE_DIR)/kit
	cd $(SPICE_DIR) && ngspice -b $(CURDIR)/flow/decap_cap.spice > decap_cap.log 2>&1 \
	    || (tail -20 decap_cap.log; exit 1)
	@grep "^decap_" $(SPICE_DIR)/decap_cap.log
	@test $$(grep -c "^decap_.* fF/um2" $(SPICE_DIR)/decap_cap.log) -eq 5 || (echo "the simulation gave no capacitance"; exit 1)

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
SPARE_LIST   := $(LAYOUT_DIR)/6_place.spares
CHECK_LINES  := grep -E "^(PASS|FAIL|NOTE|LAYOUT CHECK)"

check: check-layout check-layout-fault

check-layout: $(PLACED_DEF) $(SPARE_LIST) flow/check_layout.tcl
	@mkdir -p $(CHECK_DIR)
	PLACED_DEF=$(PLACED_DEF) SPARE_LIST=$(SPARE_LIST) $(OPENROAD) flow/check_layout.tcl > $(CHECK_DIR)/layout.log 2>&1; \
	    status=$$?; $(CHECK_LINES) $(CHECK_DIR)/layout.log; test $$status -eq 0 && grep -q "^LAYOUT CHECK PASS" $(CHECK_DIR)/layout.log

# A copy with one fault of each kind must fail the same check on each
check-layout-fault: $(PLACED_DEF) $(SPARE_LIST) flow/check_layout.tcl tests/cases/layout_damage.tcl
	@mkdir -p $(CHECK_DIR)
	PLACED_DEF=$(PLACED_DEF) DAMAGED_DEF=$(DAMAGED_DEF) $(OPENROAD) tests/cases/layout_damage.tcl \
	    > $(CHECK_DIR)/damage.log 2>&1 || (tail -20 $(CHECK_DIR)/damage.log; exit 1)
	PLACED_DEF=$(DAMAGED_DEF) SPARE_LIST=$(SPARE_LIST) $(OPENROAD) flow/check_layout.tcl > $(CHECK_DIR)/damaged.log 2>&1; \
	    status=$$?; $(CHECK_LINES) $(CHECK_DIR)/damaged.log | grep -v "^PASS"; test $$status -eq 1
	@for item in keepout pins/sides macros/orientation scan/chain_3 spares routing/reserved_tracks; do \
	    grep -q "^FAIL $$item " $(CHECK_DIR)/damaged.log || { echo "the damaged layout passed $$item"; exit 1; }; \
	done
	@grep -q "^FAIL scan/chain_.*ends on a synchronizer" $(CHECK_DIR)/damaged.log \
	    || (echo "the damaged layout passed the synchronizer rule"; exit 1)
	@grep -q "^FAIL spares .*behind clock gate" $(CHECK_DIR)/damaged.log \
	    || (echo "the damaged layout passed the rule on spare flops' clocks"; exit 1)
	@echo "damaged layout failed as expected"

# =============================================================================
# Testbench at other periods
# =============================================================================

# Every locked run at 12.5 ns, where the resets are at their minimum lengths,
# and at 9.7 ns, where the tb_clk edges step over every phase of clk
BENCH_PERIODS   := 12.5 9.7
BENCH_DIR       := build/bench/periods
BENCH_FAULT     := tests/cases/sequence_reset_filter.patch
BENCH_FAULT_DIR := $(BENCH_DIR)/fault

.PHONY: check-bench-periods check-bench-periods-fault

check-bench-periods: tests/bench_periods.sh
	tests/bench_periods.sh rtl $(BENCH_DIR)/rtl $(BENCH_PERIODS)

# A copy whose packet sequence number is cleared only in the ninth cycle of a
# core reset must fail at 12.5 ns, where the reset lasts eight
check-bench-periods-fault: tests/bench_periods.sh $(BENCH_FAULT)
	rm -rf $(BENCH_FAULT_DIR)
	mkdir -p $(BENCH_FAULT_DIR)
	cp -r rtl $(BENCH_FAULT_DIR)/
	patch -p1 --no-backup-if-mismatch -d $(BENCH_FAULT_DIR) < $(BENCH_FAULT)
	tests/bench_periods.sh $(BENCH_FAULT_DIR)/rtl $(BENCH_FAULT_DIR)/runs $(BENCH_PERIODS) > $(BENCH_FAULT_DIR)/check.log 2>&1; \
	    status=$$?; cat $(BENCH_FAULT_DIR)/check.log; test $$status -eq 1
	@! grep -qE "^[0-9.]+ +[a-z0-9_]+ +ERROR" $(BENCH_FAULT_DIR)/check.log || { echo "a run of the faulty copy gave no verdict"; exit 1; }
	@grep -qE "^12\.5 +[a-z0-9_]+ +FAIL" $(BENCH_FAULT_DIR)/check.log || { echo "no run at 12.5 ns failed"; exit 1; }
	@grep -q "BENCH FAIL .*packet_sequence" $(BENCH_FAULT_DIR)/check.log || { echo "no run failed on the sequence number"; exit 1; }
	@echo "faulty copy failed as expected"

# =============================================================================
# Checks of the routed block
# =============================================================================

RULE_LINES   := grep -E "^(PASS|FAIL|RULE CHECK)"
RULE_DAMAGED := $(CHECK_DIR)/11_final_damaged.def

check-rules: $(FINAL_DEF) flow/check_rules.tcl
	@mkdir -p $(CHECK_DIR)
	ROUTED_DEF=$(FINAL_DEF) $(OPENROAD) flow/check_rules.tcl > $(CHECK_DIR)/rules.log 2>&1; \
	    status=$$?; $(RULE_LINES) $(CHECK_DIR)/rules.log; test $$status -eq 0 && grep -q "^RULE CHECK PASS" $(CHECK_DIR)/rules.log

# A copy with one fault of each rule must raise each rule's count
check-rules-fault: $(FINAL_DEF) flow/check_rules.tcl tests/cases/rules_damage.tcl
	@mkdir -p $(CHECK_DIR)
	ROUTED_DEF=$(FINAL_DEF) $(OPENROAD) flow/check_rules.tcl > $(CHECK_DIR)/rules_clean.log 2>&1; \
	    grep -q "^RULE CHECK" $(CHECK_DIR)/rules_clean.log
	ROUTED_DEF=$(FINAL_DEF) DAMAGED_DEF=$(RULE_DAMAGED) $(OPENROAD) tests/cases/rules_damage.tcl \
	    > $(CHECK_DIR)/rules_damage.log 2>&1 || (tail -20 $(CHECK_DIR)/rules_damage.log; exit 1)
	ROUTED_DEF=$(RULE_DAMAGED) $(OPENROAD) flow/check_rules.tcl > $(CHECK_DIR)/rules_damaged.log 2>&1; \
	    status=$$?; $(RULE_LINES) $(CHECK_DIR)/rules_damaged.log; test $$status -eq 1
	@for rule in trunk_layers padding reserved_tracks; do \
	    clean=$$(awk -v rule=$$rule '$$2 == rule {print $$3}' $(CHECK_DIR)/rules_clean.log); \
	    damaged=$$(awk -v rule=$$rule '$$2 == rule {print $$3}' $(CHECK_DIR)/rules_damaged.log); \
	    test -n "$$clean" -a -n "$$damaged" && test $$damaged -gt $$clean \
	        || { echo "the damaged layout did not raise $$rule ($$clean, then $$damaged)"; exit 1; }; \
	done
	@echo "damaged layout failed as expected"

# Every clock leaf on one side of the macro rows' edges, and a leaf moved
# across one that must fail
LEAF_DAMAGED := $(CHECK_DIR)/leaves_damaged.def

check-leaves: $(FINAL_DEF) flow/check_leaves.tcl
	@mkdir -p $(CHECK_DIR)
	FINAL_DEF=$(FINAL_DEF) $(OPENROAD) flow/check_leaves.tcl > $(CHECK_DIR)/leaves.log 2>&1; \
	    status=$$?; sed -n '/^street from/,$$p' $(CHECK_DIR)/leaves.log; \
	    grep -q "^LEAF CHECK PASS" $(CHECK_DIR)/leaves.log && test $$status -eq 0

check-leaves-fault: $(FINAL_DEF) flow/check_leaves.tcl tests/cases/leaves_damage.tcl
	@mkdir -p $(CHECK_DIR)
	FINAL_DEF=$(FINAL_DEF) DAMAGED_DEF=$(LEAF_DAMAGED) $(OPENROAD) tests/cases/leaves_damage.tcl \
	    > $(CHECK_DIR)/leaves_damage.log 2>&1 || (tail -20 $(CHECK_DIR)/leaves_damage.log; exit 1)
	FINAL_DEF=$(LEAF_DAMAGED) $(OPENROAD) flow/check_leaves.tcl > $(CHECK_DIR)/leaves_damaged.log 2>&1; \
	    status=$$?; grep -A3 "leaves in one side" $(CHECK_DIR)/leaves_damaged.log; test $$status -eq 1
	@grep -q "^LEAF CHECK FAIL (1)" $(CHECK_DIR)/leaves_damaged.log || { echo "the damaged layout gave no one offender"; exit 1; }
	@echo "damaged layout failed as expected"

# The slew at every SRAM input but the clocks, at the slow corner on the
# flow's extracted wires at maximum RC, and a copy of those wires with one
# address input's net loaded forty times, which must fail on that pin
SLEW_LINES     := grep -E "^(NOTE|SRAM SLEW CHECK)|SRAM inputs read|^gen_bank|^macro"
SLEW_DAMAGED   := $(CHECK_DIR)/11_final_max_loaded.spef
SLEW_FAULT_PIN := gen_bank[0].u_sram_low.u_macro addr0[3]

.PHONY: check-sram-slews check-sram-slews-fault
check-sram-slews: $(FINAL_DEF) $(FINAL_SPEF)_max.spef flow/check_sram_slews.tcl
	@mkdir -p $(CHECK_DIR)
	FINAL_DEF=$(FINAL_DEF) SPEF=$(FINAL_SPEF)_max.spef $(OPENROAD) flow/check_sram_slews.tcl > $(CHECK_DIR)/sram_slews.log 2>&1; \
	    status=$$?; $(SLEW_LINES) $(CHECK_DIR)/sram_slews.log; \
	    test $$status -eq 0 && grep -q "^SRAM SLEW CHECK PASS" $(CHECK_DIR)/sram_slews.log

check-sram-slews-fault: $(FINAL_DEF) $(FINAL_SPEF)_max.spef flow/check_sram_slews.tcl tests/cases/sram_slew_damage.py
	@mkdir -p $(CHECK_DIR)
	python3 tests/cases/sram_slew_damage.py $(FINAL_SPEF)_max.spef $(SLEW_DAMAGED) $(SLEW_FAULT_PIN) 40
	FINAL_DEF=$(FINAL_DEF) SPEF=$(SLEW_DAMAGED) $(OPENROAD) flow/check_sram_slews.tcl > $(CHECK_DIR)/sram_slews_damaged.log 2>&1; \
	    status=$$?; grep -E "SRAM inputs read|^SRAM SLEW CHECK" $(CHECK_DIR)/sram_slews_damaged.log; test $$status -eq 1
	@grep -q "^SRAM SLEW CHECK FAIL" $(CHECK_DIR)/sram_slews_damaged.log || { echo "no verdict on the loaded copy"; exit 1; }
	@grep -q "1 over 0.20 ns .*u_sram_low.u_macro/addr0\[3\]" $(CHECK_DIR)/sram_slews_damaged.log \
	    || { echo "the loaded pin was not named alone"; exit 1; }
	@rm -f $(SLEW_DAMAGED)
	@echo "loaded copy failed as expected"

# Insertion delay and skew at each mode and corner, on extracted wires
MODES   := func shift
CORNERS := slow typical fast

CORNER_LIB_slow    := $(SLOW_LIB)
CORNER_LIB_typical := $(TYPICAL_LIB)
CORNER_LIB_fast    := $(FAST_LIB)
CORNER_RC_slow     := max
CORNER_RC_typical  := nom
CORNER_RC_fast     := min

check-clocks: $(FINAL_DEF) $(FINAL_SPEF)_max.spef flow/check_clocks.tcl
	@mkdir -p $(CHECK_DIR)
	@status=0; \
	for mode in $(MODES); do \
	    for corner in $(CORNERS); do \
	        case $$corner in \
	            slow)    lib=$(CORNER_LIB_slow);    rc=$(CORNER_RC_slow) ;; \
	            typical) lib=$(CORNER_LIB_typical); rc=$(CORNER_RC_typical) ;; \
	            fast)    lib=$(CORNER_LIB_fast);    rc=$(CORNER_RC_fast) ;; \
	        esac; \
	        log=$(CHECK_DIR)/clocks_$${mode}_$${corner}.log; \
	        MODE=$$mode CORNER=$$corner CELL_LIB=$$lib SPEF=$(FINAL_SPEF)_$$rc.spef FINAL_DEF=$(FINAL_DEF) \
	            $(OPENROAD) flow/check_clocks.tcl > $$log 2>&1 || status=1; \
	        grep -E "^(PASS|FAIL|PART|CLOCK CHECK)" $$log || { echo "no verdict in $$log"; status=1; }; \
	    done; \
	done; \
	exit $$status

CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
               $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
               $(SRAM_DIR)/verilog/$(SRAM).v

# A pattern through every chain of the final netlist, two-state. The kit's
# flops are primitives that update at once, so in a netlist without delays a
# flop whose clock comes through more buffers than its neighbour's takes the
# neighbour's new value. The cell models from the kit's Liberty update their
# flops at the end of the time step, as a real tree with hold met does.
SCAN_DIR    := $(CHECK_DIR)/scan_shift
SCAN_MODELS := $(CHECK_DIR)/liberty_cells.v

$(SCAN_MODELS): $(TYPICAL_LIB)
	@mkdir -p $(CHECK_DIR)
	yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@" > $(CHECK_DIR)/liberty_cells.log 2>&1 \
	    || (tail -20 $(CHECK_DIR)/liberty_cells.log; rm -f $@; exit 1)

check-scan: $(FINAL_NETLIST) $(SCAN_MODELS) tests/cases/scan_shift_tb.sv tests/cases/scan_cells.v
	@mkdir -p $(CHECK_DIR)
	verilator --binary --timing -j $(THREADS) --Mdir $(SCAN_DIR) --top-module scan_shift_tb -o scan_shift \
	    -Wno-fatal -Wno-lint -Wno-style \
	    $(SCAN_MODELS) tests/cases/scan_cells.v $(SRAM_DIR)/verilog/$(SRAM).v $(FINAL_NETLIST) \
	    tests/cases/scan_shift_tb.sv > $(CHECK_DIR)/scan_build.log 2>&1 \
	    || (tail -20 $(CHECK_DIR)/scan_build.log; exit 1)
	$(SCAN_DIR)/scan_shift +chains=$(LAYOUT_DIR)/5_scan.chains > $(CHECK_DIR)/scan_shift.log 2>&1; \
	    status=$$?; grep -E "^(PASS|FAIL|SCAN SHIFT)|^chain" $(CHECK_DIR)/scan_shift.log; \
	    test $$status -eq 0 && grep -q "^SCAN SHIFT PASS" $(CHECK_DIR)/scan_shift.log

# Control outputs known after reset, four-state from unknown registers, with
# the kit's own cell models
check-reset: $(FINAL_NETLIST) tests/cases/reset_tb.sv
	@mkdir -p $(CHECK_DIR)
	$(call NETLIST_SIM,reset_tb,$(CELL_MODELS) $(FINAL_NETLIST) tests/cases/reset_tb.sv) > $(CHECK_DIR)/reset.log 2>&1; \
	    status=$$?; grep -E "RESET CHECK|after release" $(CHECK_DIR)/reset.log | head -20; \
	    test $$status -eq 0 && grep -q "RESET CHECK PASS" $(CHECK_DIR)/reset.log

# The floorplan targets on the routed layout: utilization, keep-out, pins,
# and the spares of the placement stage, each still on its ties but those
# that a metal patch uses
check-final-layout: $(FINAL_DEF) $(SPARE_LIST) $(USED_SPARES) flow/check_layout.tcl
	@mkdir -p $(CHECK_DIR)
	ROUTED=1 PLACED_DEF=$(FINAL_DEF) SPARE_LIST=$(SPARE_LIST) $(if $(USED_SPARES),USED_SPARES=$(USED_SPARES)) $(OPENROAD) flow/check_layout.tcl > $(CHECK_DIR)/final_layout.log 2>&1; \
	    status=$$?; $(CHECK_LINES) $(CHECK_DIR)/final_layout.log; \
	    test $$status -eq 0 && grep -q "^LAYOUT CHECK PASS" $(CHECK_DIR)/final_layout.log

# =============================================================================
# Clock power
# =============================================================================

# The clock network's power by part on the routed block, with the activity,
# parasitics and clock group of a sign-off power check run with --only power
# --out $(SIGNOFF_POWER). The parts must add up to the check's clock power
# within 1%. CLOCK_ENABLES=flow/clock_enables.tcl writes the stages' table of
# the gates' enables, and POWER_SOURCE names its run there.
SIGNOFF_POWER  ?= build/signoff/power
POWER_DIR      := $(BUILD)/power
POWER_SPEF     := $(SIGNOFF_POWER)/parasitics/ss_100C_1v60.spef
POWER_INPUTS   := $(SIGNOFF_POWER)/report.json $(SIGNOFF_POWER)/power/clocks.log \
                  $(SIGNOFF_POWER)/activity/activity.tcl $(POWER_SPEF)
CLOCK_ENABLES  ?= $(POWER_DIR)/clock_enables.tcl
POWER_SOURCE   ?= the sign-off power check in $(SIGNOFF_POWER)

.PHONY: clock-power clock-estimate
clock-power: $(FINAL_ODB) $(SRAM_LIB) $(SRAM_LEF) flow/clock_power.tcl
	@mkdir -p $(POWER_DIR)
	@for file in $(POWER_INPUTS); do \
	    test -s $$file || { echo "missing $$file"; exit 1; }; \
	done
	POWER_ODB=$(FINAL_ODB) POWER_SPEF=$(POWER_SPEF) POWER_ACTIVITY=$(SIGNOFF_POWER)/activity/activity.tcl \
	POWER_GROUPS=$(SIGNOFF_POWER)/power/clocks.log POWER_REPORT=$(POWER_DIR)/clock_power.rst \
	POWER_ENABLES=$(CLOCK_ENABLES) POWER_SOURCE="$(POWER_SOURCE)" \
	    $(call LAYOUT_RUN,$(POWER_DIR)/clock_power.log,flow/clock_power.tcl) > /dev/null 2>&1 \
	    || (tail -20 $(POWER_DIR)/clock_power.log; exit 1)
	@grep -h "^[A-Z]* POWER" $(POWER_DIR)/clock_power.log
	@signed=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["clock_power_mw"])' \
	    $(SIGNOFF_POWER)/report.json) || { echo "no clock power in $(SIGNOFF_POWER)/report.json"; exit 1; }; \
	sum=$$(awk '/^CLOCK POWER [0-9.]+ mW/ {print $$3}' $(POWER_DIR)/clock_power.log); \
	test -n "$$sum" || { echo "no clock power line in $(POWER_DIR)/clock_power.log"; exit 1; }; \
	awk -v sum=$$sum -v signed=$$signed 'BEGIN { gap = (sum - signed) / signed; \
	    printf "%s: parts %.4f mW, sign-off %.4f mW, %+.3f%%\n", (gap <= 0.01 && gap >= -0.01) ? "PASS" : "FAIL", sum, signed, 100 * gap; \
	    exit !(gap <= 0.01 && gap >= -0.01) }'

# The stages' estimate on the same block: on placed wires and global routes,
# then on the sign-off's extracted wires
clock-estimate: $(FINAL_ODB) $(SRAM_LIB) $(SRAM_LEF) flow/clock_estimate.tcl flow/clock_estimate_routed.tcl flow/clock_enables.tcl
	@mkdir -p $(POWER_DIR)
	@test -s $(POWER_SPEF) || { echo "missing $(POWER_SPEF)"; exit 1; }
	@for wires in routes extracted; do \
	    ESTIMATE_ON=$$wires ESTIMATE_ODB=$(FINAL_ODB) ESTIMATE_SPEF=$(POWER_SPEF) \
	        $(call LAYOUT_RUN,$(POWER_DIR)/estimate_$$wires.log,flow/clock_estimate_routed.tcl) > /dev/null 2>&1 \
	        || { tail -20 $(POWER_DIR)/estimate_$$wires.log; exit 1; }; \
	    grep -h "^\[stage\]" $(POWER_DIR)/estimate_$$wires.log; \
	done

# =============================================================================
# Sign-off
# =============================================================================

# The checks of each block's layout, and those of the RTL, which both
# blocks share and which run once
PROJECT_CHECKS := check-layout check-rules check-rules-fault check-leaves check-leaves-fault check-clocks check-scan check-reset check-final-layout \
                  check-sram-slews check-sram-slews-fault $(ECO_CHECKS)
SHARED_CHECKS  := mutant-proofs check-bench-periods check-bench-periods-fault

# Release 1.5 kept dlf_top as run r27 built it, and its sign-off checked
# the routed DEF against that run's. Release 1.6 lays dlf_top out again, so
# the gate is outside the sign-off and stays for a rebuild of release 1.5
# at commit f1e8dc5 (make check-def-gate BLOCK=dlf_top).
R27_DEF_SHA256 := 77f63fe83771ef408a9084e43d54a31772c6c019f98d5574dc4102f57ad52a9e

# Timing by path group and clock power by part, on the sign-off's own
# parasitics and activity
RELEASE_REPORTS := path-groups clock-power
SIGNOFF_OUT     := build/signoff/$(basename $(notdir $(RELEASE_CONFIG)))

# Every check runs, and the target fails if any did. SIGNOFF_FLAGS=--record
# records a release run.
SIGNOFF_FLAGS ?=

.PHONY: signoff-block check-def-gate check-def-gate-fault

# One block, BLOCK, built and judged with THREADS. Where SIGNOFF_LOCK names
# a file, the sign-off run waits for it, so that the two blocks' runs take
# turns. One run with the other block's checks beside it took the machine
# to 28 GB of its 48 GB (run r30).
SIGNOFF_LOCK ?=

signoff-block: $(FINAL_GDS) $(FINAL_NETLIST) images
	@status=0; \
	$(if $(SIGNOFF_LOCK),flock $(SIGNOFF_LOCK)) signoff run $(RELEASE_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	for target in $(PROJECT_CHECKS); do \
	    $(MAKE) --no-print-directory $$target || { echo "$$target failed"; status=1; }; \
	done; \
	for target in $(RELEASE_REPORTS); do \
	    $(MAKE) --no-print-directory $$target PARASITICS=$(SIGNOFF_OUT)/parasitics SIGNOFF_POWER=$(SIGNOFF_OUT) \
	        || { echo "$$target failed"; status=1; }; \
	done; \
	echo "$(BLOCK): $$(test $$status -eq 0 && echo every check ran and passed || echo a check failed)"; \
	exit $$status

# Both blocks side by side, each with half of THREADS, after the shared
# synthesis and views; then the RTL's checks. Their sign-off runs take
# turns. Each block's output goes to its log in build/, which is printed
# once both have ended.
SIGNOFF_BLOCKS ?= $(BLOCKS)
BLOCK_THREADS  := $(shell t=$$(( $(THREADS) / $(words $(SIGNOFF_BLOCKS)) )); echo $$(( t > 0 ? t : 1 )))

signoff:
	$(MAKE) --no-print-directory synth $(SRAM_LEF)
	@status=0; pids=""; \
	for block in $(SIGNOFF_BLOCKS); do \
	    echo "$$block: building and judging with $(BLOCK_THREADS) threads, output in build/signoff_$$block.log"; \
	    $(MAKE) --no-print-directory signoff-block BLOCK=$$block THREADS=$(BLOCK_THREADS) SIGNOFF_LOCK=build/.signoff.lock \
	        > build/signoff_$$block.log 2>&1 & \
	    pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for block in $(SIGNOFF_BLOCKS); do echo; echo "===== $$block"; cat build/signoff_$$block.log; done; \
	for target in $(SHARED_CHECKS); do \
	    $(MAKE) --no-print-directory $$target THREADS=$(THREADS) || { echo "$$target failed"; status=1; }; \
	done; \
	exit $$status

# The gate on dlf_top's routed DEF, and a copy with one cell moved by a
# digit of its x place, which must fail it
GATE_DEF     ?= $(BASE_DEF)
GATE_DAMAGED := $(CHECK_DIR)/11_final_moved.def

check-def-gate: $(GATE_DEF)
	@found=$$(sha256sum $(GATE_DEF) | cut -d' ' -f1); \
	echo "$(GATE_DEF): $$found"; echo "run r27: $(R27_DEF_SHA256)"; \
	if test "$$found" = "$(R27_DEF_SHA256)"; then echo "DEF GATE PASS"; else echo "DEF GATE FAIL"; exit 1; fi

check-def-gate-fault: $(BASE_DEF)
	@mkdir -p $(CHECK_DIR)
	awk '!moved && /\+ PLACED \( [0-9]+ / { sub(/\+ PLACED \( /, "+ PLACED ( 1"); moved = 1 } { print }' $< > $(GATE_DAMAGED)
	@! cmp -s $< $(GATE_DAMAGED) || { echo "no cell was moved in the copy"; exit 1; }
	@! $(MAKE) --no-print-directory check-def-gate GATE_DEF=$(GATE_DAMAGED) || { echo "the moved copy passed the gate"; exit 1; }
	@echo "moved copy failed as expected"

clean:
	rm -rf $(BUILD)

# =============================================================================
# Landing checks
# =============================================================================

CI_DIR := build/signoff

.PHONY: ci-block

# Model tests, then sign-off on the release's sources with coverage and
# mutants and the proof of the surviving mutant, the bench at other
# periods, and for each block side by side the flow of the base layers
# through placement with equivalence and the floorplan check, and the early
# sign-off of the placed layout
ci: tools-present $(if $(CHANGED),$(ECO_SOURCE)/.applied)
	python3 -m unittest discover -s model -p 'test_*.py'
	signoff run $(RELEASE_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CI_DIR)/ci
	$(MAKE) --no-print-directory mutant-proofs
	$(MAKE) --no-print-directory check-bench-periods check-bench-periods-fault
	$(MAKE) --no-print-directory synth $(SRAM_LEF)
	@status=0; pids=""; \
	for block in $(BLOCKS); do \
	    $(MAKE) --no-print-directory ci-block BLOCK=$$block THREADS=$(BLOCK_THREADS) > build/ci_$$block.log 2>&1 & \
	    pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for block in $(BLOCKS); do echo; echo "===== $$block"; cat build/ci_$$block.log; done; \
	exit $$status

ci-block:
	$(MAKE) --no-print-directory place equiv check
	signoff run $(RELEASE_CONFIG) --early $(PLACED_DEF) -j $(THREADS) --out $(CI_DIR)/early_$(BLOCK)

# =============================================================================
# Picture for the README
# =============================================================================

# A small copy of the routed block's picture, committed with the README, a
# file for each block
readme-picture: $(FINAL_IMAGE)
	convert $< -resize 640x doc/layout$(subst dlf_top,,$(BLOCK)).png

# =============================================================================
# Hand-off views
# =============================================================================

.PHONY: handoff-check handoff-check-fault

HANDOFF_DIR   := $(BUILD)/handoff
HANDOFF_WORK  := $(HANDOFF_DIR)/work
HANDOFF_CHECK := $(HANDOFF_DIR)/check
STA           := sta -no_splash -exit -threads $(THREADS)

SLOW_CORNER := $(patsubst sky130_fd_sc_hd__%.lib,%,$(notdir $(SLOW_LIB)))
FAST_CORNER := $(patsubst sky130_fd_sc_hd__%.lib,%,$(notdir $(FAST_LIB)))
SLOW_VIEW   := $(HANDOFF_DIR)/$(BLOCK)_$(SLOW_CORNER).lib
FAST_VIEW   := $(HANDOFF_DIR)/$(BLOCK)_$(FAST_CORNER).lib
ABSTRACT    := $(HANDOFF_DIR)/$(BLOCK).lef
VIEW_SDC    := $(HANDOFF_WORK)/func_views.sdc

HANDOFF_VIEWS := $(HANDOFF_DIR)/$(BLOCK).gds $(ABSTRACT) $(SLOW_VIEW) $(FAST_VIEW) $(HANDOFF_DIR)/$(BLOCK).v \
                 $(foreach rc,max nom min,$(HANDOFF_DIR)/$(BLOCK)_$(rc).spef) \
                 $(foreach mode,$(MODES),$(HANDOFF_DIR)/$(BLOCK)_$(mode).sdc) \
                 $(HANDOFF_DIR)/$(BLOCK).odb $(HANDOFF_DIR)/$(BLOCK).def $(HANDOFF_DIR)/$(BLOCK)_rules.log

# Files of an earlier hand-off that are no view of this one are removed
handoff: $(HANDOFF_VIEWS)
	@for file in $(HANDOFF_DIR)/*; do \
	    test -f $$file || continue; \
	    case " $(HANDOFF_VIEWS) " in \
	        *" $$file "*) ;; \
	        *) echo "removing $$file, which is no view of this hand-off"; rm -f $$file ;; \
	    esac; \
	done
	@ls -l $(HANDOFF_VIEWS)

# The timing views are written from constraints without the driving cells,
# which would count a port's driver into every arc
$(VIEW_SDC): constraints/func.sdc
	@mkdir -p $(@D)
	grep -v "set_driving_cell" $< > $@

$(ABSTRACT) $(SLOW_VIEW) &: $(FINAL_ODB) flow/12_views.tcl $(VIEW_SDC)
	@mkdir -p $(HANDOFF_DIR)
	VIEW_CORNER=slow VIEW_RC=max VIEW_LIBRARY=$(BLOCK)_$(SLOW_CORNER) VIEW_LEF=$(ABSTRACT) \
	VIEW_DIR=$(HANDOFF_DIR) VIEW_WORK=$(HANDOFF_WORK) VIEW_SDC=$(VIEW_SDC) FINAL_ODB=$(FINAL_ODB) FINAL_SPEF=$(FINAL_SPEF) \
	    $(call LAYOUT_RUN,$(HANDOFF_WORK)/views_slow.log,flow/12_views.tcl) > /dev/null 2>&1 \
	    || (tail -20 $(HANDOFF_WORK)/views_slow.log; rm -f $(ABSTRACT) $(SLOW_VIEW); exit 1)
	@grep -h "^\[stage\]" $(HANDOFF_WORK)/views_slow.log

$(FAST_VIEW): $(FINAL_ODB) flow/12_views.tcl $(VIEW_SDC)
	@mkdir -p $(HANDOFF_DIR)
	VIEW_CORNER=fast VIEW_RC=min VIEW_LIBRARY=$(BLOCK)_$(FAST_CORNER) \
	VIEW_DIR=$(HANDOFF_DIR) VIEW_WORK=$(HANDOFF_WORK) VIEW_SDC=$(VIEW_SDC) FINAL_ODB=$(FINAL_ODB) FINAL_SPEF=$(FINAL_SPEF) \
	    $(call LAYOUT_RUN,$(HANDOFF_WORK)/views_fast.log,flow/12_views.tcl) > /dev/null 2>&1 \
	    || (tail -20 $(HANDOFF_WORK)/views_fast.log; exit 1)
	@grep -h "^\[stage\]" $(HANDOFF_WORK)/views_fast.log

$(HANDOFF_DIR)/$(BLOCK)_%.sdc: constraints/%.sdc $(FINAL_ODB) flow/12_constraints.tcl
	@mkdir -p $(HANDOFF_WORK)
	VIEW_MODE=$* VIEW_SDC_OUT=$@ VIEW_WORK=$(HANDOFF_WORK) FINAL_ODB=$(FINAL_ODB) FINAL_SPEF=$(FINAL_SPEF) \
	    $(call LAYOUT_RUN,$(HANDOFF_WORK)/constraints_$*.log,flow/12_constraints.tcl) > /dev/null 2>&1 \
	    || (tail -20 $(HANDOFF_WORK)/constraints_$*.log; exit 1)
	@grep -h "^\[stage\]" $(HANDOFF_WORK)/constraints_$*.log

$(HANDOFF_DIR)/$(BLOCK).gds: $(FINAL_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(BLOCK).v: $(FINAL_NETLIST)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(BLOCK)_%.spef: $(FINAL_SPEF)_%.spef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(BLOCK).odb: $(FINAL_ODB)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(BLOCK).def: $(FINAL_DEF)
	@mkdir -p $(@D)
	cp $< $@

# check-rules writes the report and fails on a violation, so the report is
# taken as it stands, once it is newer than the routed DEF
$(HANDOFF_DIR)/$(BLOCK)_rules.log: $(FINAL_DEF) $(wildcard $(CHECK_DIR)/rules.log)
	@test -f $(CHECK_DIR)/rules.log || { echo "no rule-check report $(CHECK_DIR)/rules.log: run make check-rules"; exit 1; }
	@test $(CHECK_DIR)/rules.log -nt $(FINAL_DEF) \
	    || { echo "$(CHECK_DIR)/rules.log is older than $(FINAL_DEF): run make check-rules"; exit 1; }
	@grep -q "^RULE CHECK" $(CHECK_DIR)/rules.log || { echo "no verdict in $(CHECK_DIR)/rules.log"; exit 1; }
	@mkdir -p $(@D)
	cp $(CHECK_DIR)/rules.log $@

# =============================================================================
# Read-back of the hand-off views
# =============================================================================

HANDOFF_LINES  := grep -hE "^(PASS|FAIL|NOTE|READ) "
HANDOFF_LOGS   := $(HANDOFF_CHECK)/abstract.log $(HANDOFF_CHECK)/gds.log \
                  $(foreach corner,$(CORNERS),$(HANDOFF_CHECK)/timing_func_$(corner).log) \
                  $(foreach corner,slow fast,$(HANDOFF_CHECK)/timing_shift_$(corner).log) \
                  $(foreach corner,slow fast,$(HANDOFF_CHECK)/arcs_$(corner).log)
DAMAGED_LEF    := $(HANDOFF_CHECK)/$(BLOCK)_damaged.lef

CORNER_VIEW_slow := $(SLOW_VIEW)
CORNER_VIEW_fast := $(FAST_VIEW)

# Each log must end on its verdict, or the run did not finish and the log
# is removed
$(HANDOFF_CHECK)/abstract.log: $(ABSTRACT) $(HANDOFF_DIR)/$(BLOCK).def flow/handoff_check.tcl
	@mkdir -p $(@D)
	HANDOFF_LEF=$(ABSTRACT) HANDOFF_DEF=$(HANDOFF_DIR)/$(BLOCK).def $(OPENROAD) flow/handoff_check.tcl > $@ 2>&1; \
	    grep -qE "^ABSTRACT CHECK (PASS|FAIL)" $@ || { tail -20 $@; rm -f $@; exit 1; }

$(HANDOFF_CHECK)/gds.log: $(HANDOFF_DIR)/$(BLOCK).gds $(ABSTRACT) flow/handoff_gds.py
	@mkdir -p $(@D)
	HANDOFF_GDS=$(HANDOFF_DIR)/$(BLOCK).gds HANDOFF_LEF=$(ABSTRACT) klayout -zz -r flow/handoff_gds.py > $@ 2>&1; \
	    grep -qE "^GDS CHECK (PASS|FAIL)" $@ || { tail -20 $@; rm -f $@; exit 1; }

$(HANDOFF_CHECK)/timing_%.log: $(HANDOFF_DIR)/$(BLOCK).v $(foreach rc,max nom min,$(HANDOFF_DIR)/$(BLOCK)_$(rc).spef) \
        $(foreach mode,$(MODES),$(HANDOFF_DIR)/$(BLOCK)_$(mode).sdc) $(SRAM_LIB) flow/handoff_timing.tcl
	@mkdir -p $(@D)
	mode=$(word 1,$(subst _, ,$*)); corner=$(word 2,$(subst _, ,$*)); \
	case $$corner in \
	    slow)    lib=$(CORNER_LIB_slow);    rc=$(CORNER_RC_slow) ;; \
	    typical) lib=$(CORNER_LIB_typical); rc=$(CORNER_RC_typical) ;; \
	    fast)    lib=$(CORNER_LIB_fast);    rc=$(CORNER_RC_fast) ;; \
	esac; \
	MODE=$$mode CELL_LIB=$$lib SPEF=$(HANDOFF_DIR)/$(BLOCK)_$$rc.spef \
	HANDOFF_NETLIST=$(HANDOFF_DIR)/$(BLOCK).v HANDOFF_SDC=$(HANDOFF_DIR)/$(BLOCK)_$$mode.sdc \
	    $(STA) flow/handoff_timing.tcl > $@ 2>&1; \
	    grep -qE "^TIMING READ (PASS|FAIL)" $@ || { tail -20 $@; rm -f $@; exit 1; }

$(HANDOFF_CHECK)/arcs_%.log: $(HANDOFF_DIR)/$(BLOCK).v $(HANDOFF_DIR)/$(BLOCK)_func.sdc $(SLOW_VIEW) $(FAST_VIEW) \
        $(foreach rc,max min,$(HANDOFF_DIR)/$(BLOCK)_$(rc).spef) $(SRAM_LIB) flow/handoff_arcs.tcl
	@mkdir -p $(@D)
	CELL_LIB=$(CORNER_LIB_$*) BLOCK_LIB=$(CORNER_VIEW_$*) SPEF=$(HANDOFF_DIR)/$(BLOCK)_$(CORNER_RC_$*).spef \
	HANDOFF_NETLIST=$(HANDOFF_DIR)/$(BLOCK).v HANDOFF_SDC=$(HANDOFF_DIR)/$(BLOCK)_func.sdc \
	ARC_TABLE=$(HANDOFF_CHECK)/arcs_$*.rst WRAPPER=$(HANDOFF_CHECK)/wrapper.v \
	    $(STA) flow/handoff_arcs.tcl > $@ 2>&1; \
	    grep -qE "^ARC READ (PASS|FAIL)" $@ || { tail -20 $@; rm -f $@; exit 1; }

# Every view read back by the open tool that takes it in the SoC's flow,
# and every file of the hand-off folder that no tool read named
handoff-check: $(HANDOFF_LOGS)
	@$(HANDOFF_LINES) $(HANDOFF_LOGS) | grep -v "^NOTE arcs/"
	@for table in $(HANDOFF_CHECK)/arcs_*.rst; do echo; cat $$table; done
	@echo
	@for view in $(HANDOFF_DIR)/*; do \
	    test -f $$view || continue; \
	    grep -qF "READ $$view " $(HANDOFF_LOGS) && continue; \
	    case $$view in \
	        *.odb) echo "NOT READ $$view: the layout tool's own database, which no open tool reads; its DEF was read" ;; \
	        *.log) echo "NOT READ $$view: a report, read by people" ;; \
	        *)     echo "NOT READ $$view" ;; \
	    esac; \
	done
	@if grep -q "^FAIL " $(HANDOFF_LOGS); then echo "HANDOFF CHECK FAIL"; exit 1; fi
	@echo "HANDOFF CHECK PASS"

# A copy of the abstract with one pin moved and one obstruction over a
# reserved track must fail both items
handoff-check-fault: $(ABSTRACT) $(HANDOFF_DIR)/$(BLOCK).def flow/handoff_check.tcl tests/cases/abstract_damage.tcl
	@mkdir -p $(HANDOFF_CHECK)
	tclsh tests/cases/abstract_damage.tcl $(ABSTRACT) $(DAMAGED_LEF) > $(HANDOFF_CHECK)/abstract_damage.log 2>&1 \
	    || (tail -20 $(HANDOFF_CHECK)/abstract_damage.log; exit 1)
	HANDOFF_LEF=$(DAMAGED_LEF) HANDOFF_DEF=$(HANDOFF_DIR)/$(BLOCK).def $(OPENROAD) flow/handoff_check.tcl \
	    > $(HANDOFF_CHECK)/abstract_damaged.log 2>&1; \
	    status=$$?; grep -E "^(FAIL|ABSTRACT CHECK)" $(HANDOFF_CHECK)/abstract_damaged.log; test $$status -eq 1
	@for item in pins/position reserved_tracks; do \
	    grep -q "^FAIL $$item " $(HANDOFF_CHECK)/abstract_damaged.log || { echo "the damaged abstract passed $$item"; exit 1; }; \
	done
	@echo "damaged abstract failed as expected"

# =============================================================================
# Mutant proofs
# =============================================================================

.PHONY: mutant-proofs

FORMAL_DIR     ?= $(BUILD)/formal
FORMAL_JOBS    := 3
FORMAL_SOURCES := formal/make_mutants.py formal/dlf_axil_regs_mutant.sby formal/dlf_axil_regs_miter.sv \
                  formal/dlf_formal_step.v rtl/dlf_axil_regs.sv rtl/dlf_clock_gate.sv \
                  tb/models/sky130_fd_sc_hd__sdlclkp.sv

# The sign-off's mutant 9 survives every testbench run, so it is proved
# equal to the register file at the ports. Its cover must be reached, and a
# copy whose outputs differ must fail with a counterexample. sby exits
# non-zero on that failure, so each task's status file decides, and the
# results of an earlier run are removed first.
mutant-proofs: $(FORMAL_SOURCES)
	rm -rf $(FORMAL_DIR)/mutant_proof $(FORMAL_DIR)/mutant_cover $(FORMAL_DIR)/mutant_fault
	python3 formal/make_mutants.py rtl/dlf_axil_regs.sv $(FORMAL_DIR)
	FORMAL_DIR=$(FORMAL_DIR) sby -f -j $(FORMAL_JOBS) --prefix $(FORMAL_DIR)/mutant formal/dlf_axil_regs_mutant.sby \
	    > $(FORMAL_DIR)/mutant.log 2>&1 || true
	@grep -h "summary: .*\(returned\|failed assertion\|reached cover\)" $(FORMAL_DIR)/mutant_*/logfile.txt \
	    || tail -20 $(FORMAL_DIR)/mutant.log
	@status=0; \
	for expected in proof:PASS cover:PASS fault:FAIL; do \
	    task=$${expected%%:*}; verdict=$${expected##*:}; \
	    found=$$(cut -d' ' -f1 $(FORMAL_DIR)/mutant_$$task/status 2>/dev/null); \
	    echo "$$task: $${found:-no status}, expected $$verdict"; \
	    test "$$found" = "$$verdict" || status=1; \
	done; \
	test -s $(FORMAL_DIR)/mutant_fault/engine_0/trace.vcd || { echo "fault: no counterexample trace"; status=1; }; \
	if test $$status -ne 0; then echo "MUTANT PROOFS FAIL"; exit 1; fi
	@echo "MUTANT PROOFS PASS"

.PHONY: rate-sweep

# The merge rate on random burst tiles at FAN_IN 16 and 32, outside ci. The
# bench keeps the block's parameters, so each fan-in runs on a copy of the
# RTL whose default it sets; RATE_RTL takes another RTL folder, such as an
# earlier release's. Each file holds 40 tiles, wide ones over the whole
# range and narrow ones over 120 range bins, and a tile fails its run when
# its four packets take more than 238 cycles. The border files hold tiles
# whose runs share range bins and pairs of tiles from one lane (the last
# tiles of the bench's run merge_order, with 12 random draws of each), timed
# as that run times them.
RATE_DIR   := build/rate_sweep
RATE_RTL   ?= rtl
RATE_WIDE  := 1 2 3 4
RATE_NARROW := 5 6
RATE_BORDER := 7 8

rate-sweep: model/rate_sweep.py model/make_cases.py model/dlf_model.py tb/dlf_tb.sv tb/run_bench.sh
	@status=0; \
	for fan_in in 16 32; do \
	    dir=$(RATE_DIR)/fan_in_$$fan_in; rm -rf $$dir; mkdir -p $$dir/tb $$dir/tests/cases; \
	    cp -r $(RATE_RTL) $$dir/rtl; cp -r tb/dlf_tb.sv tb/run_bench.sh tb/models $$dir/tb/; \
	    sed -i "s/parameter int FAN_IN *= *[0-9]*/parameter int FAN_IN = $$fan_in/" $$dir/rtl/dlf_top.sv; \
	    grep -q "parameter int FAN_IN = $$fan_in\b" $$dir/rtl/dlf_top.sv || { echo "FAN_IN not set in the copy"; exit 1; }; \
	    names=""; \
	    for seed in $(RATE_WIDE); do \
	        python3 model/rate_sweep.py --fan-in $$fan_in --out $$dir/tests/cases wide_$$seed $$((fan_in * 100 + seed)) || exit 1; \
	        names="$$names wide_$$seed"; \
	    done; \
	    for seed in $(RATE_NARROW); do \
	        python3 model/rate_sweep.py --fan-in $$fan_in --narrow --out $$dir/tests/cases narrow_$$seed $$((fan_in * 100 + seed)) || exit 1; \
	        names="$$names narrow_$$seed"; \
	    done; \
	    for seed in $(RATE_BORDER); do \
	        python3 model/rate_sweep.py --fan-in $$fan_in --border --tiles 12 --out $$dir/tests/cases border_$$seed $$((fan_in * 100 + seed)) || exit 1; \
	        names="$$names border_$$seed"; \
	    done; \
	    echo "FAN_IN $$fan_in"; \
	    bash $$dir/tb/run_bench.sh verilator $$names > $$dir/bench.log 2>&1 || status=1; \
	    awk '/^(wide|narrow|border)_/ { worst = 0; for (i = 4; i < NF; i += 2) if ($$(i + 1) > worst) worst = $$(i + 1); \
	         printf "  %-10s %-5s %3d tiles, worst %d cycles\n", $$1, $$2, (NF - 3) / 2, worst } \
	         /passed, .* failed/ { print "  " $$0 }' $$dir/bench.log; \
	done; \
	if test $$status -ne 0; then echo "RATE SWEEP FAIL"; exit 1; fi; \
	echo "RATE SWEEP PASS"

.PHONY: mutant-109

MUTANT_109_SOURCES := formal/make_mutants.py formal/dlf_merge_ctrl_mutant.sby formal/dlf_merge_ctrl_miter.sv \
                      formal/dlf_formal_step.v rtl/dlf_ingest_lane.sv rtl/dlf_merge_ctrl.sv rtl/dlf_leaf.sv \
                      rtl/dlf_clock_gate.sv tb/models/sky130_fd_sc_hd__sdlclkp.sv

# Mutant 109 against the run table and leaf 15, outside ci since it takes
# about an hour. The mutant's open run must be reached, the scripted case
# must reach a difference in leaf 15's requests, and the same case with the
# original in both copies must show no difference to the same depth.
mutant-109: $(MUTANT_109_SOURCES)
	rm -rf $(FORMAL_DIR)/mutant109_cover $(FORMAL_DIR)/mutant109_ahead $(FORMAL_DIR)/mutant109_same
	python3 formal/make_mutants.py rtl/dlf_merge_ctrl.sv $(FORMAL_DIR)
	FORMAL_DIR=$(FORMAL_DIR) sby -f -j $(FORMAL_JOBS) --prefix $(FORMAL_DIR)/mutant109 formal/dlf_merge_ctrl_mutant.sby \
	    > $(FORMAL_DIR)/mutant109.log 2>&1 || true
	@grep -h "summary: .*\(returned\|failed assertion\|reached cover\)" $(FORMAL_DIR)/mutant109_*/logfile.txt \
	    || tail -20 $(FORMAL_DIR)/mutant109.log
	@status=0; \
	for expected in cover:PASS ahead:PASS same:PASS; do \
	    task=$${expected%%:*}; verdict=$${expected##*:}; \
	    found=$$(cut -d' ' -f1 $(FORMAL_DIR)/mutant109_$$task/status 2>/dev/null); \
	    echo "$$task: $${found:-no status}, expected $$verdict"; \
	    test "$$found" = "$$verdict" || status=1; \
	done; \
	grep -q "reached cover statement dlf_merge_ctrl_miter.read_ahead" $(FORMAL_DIR)/mutant109_ahead/logfile.txt \
	    || { echo "ahead: no difference in leaf 15's requests"; status=1; }; \
	grep -q "engine_0 (abc bmc3) returned PASS" $(FORMAL_DIR)/mutant109_same/logfile.txt \
	    || { echo "same: not checked to its depth"; status=1; }; \
	if test $$status -ne 0; then echo "MUTANT 109 CHECK FAIL"; exit 1; fi
	@echo "MUTANT 109 CHECK PASS: the mutant differs at leaf 15's requests"

# =============================================================================
# Generated tables of the documents
# =============================================================================

.PHONY: integration-tables unit-sizes wire-rc

# The integration notes' tables, from the routed DEF and the scan stitching,
# a file for each block
INTEGRATION_FILE := doc/integration_tables$(subst dlf_top,,$(BLOCK)).rst

integration-tables: $(FINAL_DEF) $(LAYOUT_DIR)/5_scan.chains flow/integration_tables.tcl
	@mkdir -p $(HANDOFF_WORK)
	INTEGRATION_DEF=$(FINAL_DEF) SCAN_CHAINS=$(LAYOUT_DIR)/5_scan.chains INTEGRATION_TABLES=$(INTEGRATION_FILE) \
	    $(OPENROAD) flow/integration_tables.tcl > $(HANDOFF_WORK)/integration_tables.log 2>&1 \
	    || (tail -20 $(HANDOFF_WORK)/integration_tables.log; exit 1)
	@tail -1 $(HANDOFF_WORK)/integration_tables.log

# The specification's cells and registers by unit, from the synthesized
# netlist, and the spare cells from the routed one
unit-sizes: $(NETLIST) $(FINAL_NETLIST) flow/unit_sizes.tcl $(SRAM_LIB)
	@mkdir -p $(HANDOFF_WORK)
	UNIT_NETLIST=$(NETLIST) SPARE_NETLIST=$(FINAL_NETLIST) UNIT_TABLE=doc/unit_sizes.rst $(STA) flow/unit_sizes.tcl > $(HANDOFF_WORK)/unit_sizes.log 2>&1 \
	    || (tail -20 $(HANDOFF_WORK)/unit_sizes.log; exit 1)
	@tail -1 $(HANDOFF_WORK)/unit_sizes.log

# The nets that cross each macro row through its ends and channels, at the
# row's middle, on the routed block
.PHONY: channel-cuts
channel-cuts: $(FINAL_DEF) flow/channel_cuts.tcl
	@mkdir -p $(REPORT_DIR)
	ROUTED_DEF=$(FINAL_DEF) $(OPENROAD) flow/channel_cuts.tcl > $(REPORT_DIR)/channel_cuts.log 2>&1 \
	    || (tail -20 $(REPORT_DIR)/channel_cuts.log; exit 1)
	@sed -n '/^row /,/^CHANNEL CUTS/p' $(REPORT_DIR)/channel_cuts.log

# The stages' estimates at maximum RC: the platform's layer RC scaled by
# the ratio of the maximum to the nominal parasitics of a routed run.
# WIRE_RC_RUN names that run in the generated file.
WIRE_RC_RUN ?= this build

wire-rc: $(LAYOUT_DIR)/11_final_nom.spef $(LAYOUT_DIR)/11_final_max.spef flow/wire_rc.py
	python3 flow/wire_rc.py $(LAYOUT_DIR)/11_final_nom.spef $(LAYOUT_DIR)/11_final_max.spef \
	    $(PLATFORM_DIR)/setRC.tcl flow/wire_rc_max.tcl "$(WIRE_RC_RUN)"
