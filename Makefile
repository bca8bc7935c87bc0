# ----------------------------------------------------------------------------
# Makefile : BRU build, layout and check targets
# ----------------------------------------------------------------------------

SHELL    := /bin/bash
DESIGN   := bru
WB_DEPTH ?= 3
THREADS  ?= 4
BUILD    := build/$(DESIGN)
REPORTS  := $(BUILD)/reports
PYTHON   ?= python3

# ============================================================================
# Kit views
# ============================================================================
PDK_ROOT     ?= /opt/pdk
FLOW_HOME    ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME
KIT          := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAMS        := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist

# The layout takes the platform's LEF where it has one, as sign-off does. The
# kit's technology LEF names a TopVia1 rule that the platform's lacks, and a
# DEF written with it can't be read at sign-off.
TECH_LEF  := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF  := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
SRAM_LEF  := $(foreach m,$(SRAMS),$(firstword $(wildcard $(PLATFORM_DIR)/lef/$(m).lef) $(KIT)/sg13g2_sram/lef/$(m).lef))
LEF_FILES := $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)

# Slow corner views
# Synthesis and placement repair both time the slow corner, cells and SRAMs.
LIB_SLOW := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
            $(foreach m,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)

# Fast corner views
# The kit's only fast SRAM view is at -55 C, paired with the cells at -40 C.
LIB_FAST := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
            $(foreach m,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(m)_fast_1p32V_m55C.lib)

# Typical corner views
LIB_TYP := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
           $(foreach m,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(m)_typ_1p20V_25C.lib)

# Views by sign-off corner
VIEW_CORNERS        := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
LIB_slow_1p08V_125C := $(LIB_SLOW)
LIB_typ_1p20V_25C   := $(LIB_TYP)
LIB_fast_1p32V_m40C := $(LIB_FAST)

# Cell and SRAM layouts for the GDS merge
GDS_FILES := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
             $(foreach m,$(SRAMS),$(KIT)/sg13g2_sram/gds/$(m).gds)

# ============================================================================
# Sources
# ============================================================================
RTL_FILES ?= $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SDC_FUNC  ?= constraints/bru_func.sdc
SDC_SHIFT ?= constraints/bru_shift.sdc
SDC_INCLUDE_DIR ?= /opt/signoff

FLOW_LIB  := flow/lib
BLOCK_DIR := flow/$(DESIGN)
GRADE_DIR := build/grade

# ============================================================================
# Stamps
# ============================================================================
# A stamp holds the hash of a stage's sources and settings and is rewritten
# only when that hash changes, so stages rerun on content, not on dates.
define stamp
$(shell mkdir -p $(BUILD)/stamps; \
  hash=$$( { printf '%s\n' '$(2)'; cat $(3) 2>/dev/null || echo missing; } | sha256sum | cut -c1-64); \
  [ "$$(cat $(BUILD)/stamps/$(1) 2>/dev/null)" = "$$hash" ] || echo $$hash > $(BUILD)/stamps/$(1); \
  echo $(BUILD)/stamps/$(1))
endef

SDC_FILES   := $(SDC_FUNC) $(wildcard $(dir $(SDC_FUNC))*.sdc $(dir $(SDC_FUNC))*.tcl)
FLOW_COMMON := $(FLOW_LIB)/setup.tcl $(FLOW_LIB)/checks.tcl $(FLOW_LIB)/reports.tcl $(FLOW_LIB)/scan.tcl $(BLOCK_DIR)/setup.tcl $(SDC_FILES)

SYNTH_STAMP     := $(call stamp,synth,$(WB_DEPTH) $(RTL_FILES) $(LIB_SLOW) $(TECH_LEF) $(CELL_LEF),$(RTL_FILES) $(SDC_FILES) tools/synth.tcl)
FLOORPLAN_STAMP := $(call stamp,floorplan,$(LEF_FILES) $(LIB_SLOW),$(FLOW_COMMON) $(FLOW_LIB)/floorplan.tcl $(BLOCK_DIR)/floorplan.tcl $(BLOCK_DIR)/pins.tcl \
                     $(BLOCK_DIR)/pin_positions.tcl $(BLOCK_DIR)/pdn.tcl)
GLOBAL_STAMP    := $(call stamp,global,$(THREADS),$(FLOW_COMMON) $(FLOW_LIB)/place_global.tcl $(BLOCK_DIR)/place.tcl $(BLOCK_DIR)/pins.tcl \
                     $(BLOCK_DIR)/pin_positions.tcl)
DETAIL_STAMP    := $(call stamp,detail,$(THREADS),$(FLOW_COMMON) $(FLOW_LIB)/place_detail.tcl $(FLOW_LIB)/fanout_trees.tcl $(BLOCK_DIR)/place.tcl $(BLOCK_DIR)/spares.tcl)

# The stages after placement time two corners and take more threads.
LAYOUT_THREADS ?= 8
HOLD_MARGIN    ?= 0.1
LAYOUT_COMMON  := $(FLOW_COMMON) $(FLOW_LIB)/corners.tcl $(FLOW_LIB)/clock_nets.tcl $(FLOW_LIB)/corner_reports.tcl \
                  $(BLOCK_DIR)/place.tcl
CTS_STAMP       := $(call stamp,cts,$(LAYOUT_THREADS) $(HOLD_MARGIN) $(LIB_FAST),$(LAYOUT_COMMON) $(FLOW_LIB)/clock.tcl $(FLOW_LIB)/ties.tcl $(FLOW_LIB)/fanout_trees.tcl $(BLOCK_DIR)/clock.tcl)
ROUTE_STAMP     := $(call stamp,route,$(LAYOUT_THREADS) $(LIB_FAST),$(LAYOUT_COMMON) $(FLOW_LIB)/route.tcl $(FLOW_LIB)/fanout_trees.tcl $(BLOCK_DIR)/route.tcl)
FINAL_STAMP     := $(call stamp,final,$(LAYOUT_THREADS) $(LIB_FAST),$(LAYOUT_COMMON) $(FLOW_LIB)/final.tcl $(BLOCK_DIR)/route.tcl)
ECO_STAMP       := $(call stamp,eco,$(LAYOUT_THREADS) $(LIB_FAST) $(LIB_TYP),$(FLOW_COMMON) $(SDC_SHIFT) $(FLOW_LIB)/eco.tcl $(BLOCK_DIR)/eco.tcl $(BLOCK_DIR)/place.tcl $(BLOCK_DIR)/route.tcl)

# The view stages time one corner or mode each and run side by side, so each
# takes THREADS. Their pattern rules name the stamps views_func, views_shift
# and views_CORNER.
VIEW_STAMP         := $(call stamp,views,$(THREADS) $(LIB_SLOW),$(FLOW_LIB)/views.tcl $(FLOW_LIB)/setup.tcl $(BLOCK_DIR)/setup.tcl $(BLOCK_DIR)/route.tcl)
VIEW_MODE_STAMPS   := $(call stamp,views_func,$(THREADS) $(LIB_SLOW) $(SDC_FUNC),$(SDC_FILES) $(FLOW_LIB)/views_sdc.tcl $(FLOW_LIB)/setup.tcl $(BLOCK_DIR)/setup.tcl) \
                      $(call stamp,views_shift,$(THREADS) $(LIB_SLOW) $(SDC_SHIFT),$(SDC_FILES) $(SDC_SHIFT) $(FLOW_LIB)/views_sdc.tcl $(FLOW_LIB)/setup.tcl $(BLOCK_DIR)/setup.tcl)
VIEW_CORNER_COMMON := $(SDC_FILES) $(FLOW_LIB)/views_corner.tcl $(FLOW_LIB)/setup.tcl $(BLOCK_DIR)/setup.tcl $(BLOCK_DIR)/route.tcl $(BLOCK_DIR)/views.tcl
VIEW_CORNER_STAMPS := $(foreach corner,$(VIEW_CORNERS),$(call stamp,views_$(corner),$(THREADS) $(LIB_$(corner)),$(VIEW_CORNER_COMMON)))

# ============================================================================
# Stage settings
# ============================================================================
export DESIGN THREADS WB_DEPTH PLATFORM_DIR FLOW_LIB BLOCK_DIR SDC_INCLUDE_DIR
export LEF_FILES
export LIB_FILES = $(LIB_SLOW)
export LIB_FILES_SLOW = $(LIB_SLOW)
export LIB_FILES_FAST = $(LIB_FAST)
export LIB_FILES_TYP = $(LIB_TYP)
export GRADE_DIR HOLD_MARGIN
export SDC_FILE  = $(SDC_FUNC)
export REPORT_DIR = $(REPORTS)

# ============================================================================
# Tool commands
# ============================================================================
# The tool include defines rules of its own, so the default goal is named.
.DEFAULT_GOAL := all

include tools/tools.mk

.PHONY: all synth floorplan global place picture views check-floorplan equiv ci-flow ci-equiv \
        ci-early ci-floorplan ci-signoff ci-generated ci ci-scan ci-utilization \
        check-scan check-clock-slew check-reset-x check-utilization grade-report signoff model grade clean

all: gds views

# ============================================================================
# Synthesis
# ============================================================================
synth: $(BUILD)/synth.v $(BUILD)/cells_by_unit.txt

# The netlist is replaced only when its content changes, so an unchanged
# synthesis result reruns no layout stage. After a synthesis run the stamp
# synth.done is newer than the netlist, so make runs this empty recipe and
# then finds the netlist's date unchanged; 'make -n' can't look again and
# therefore lists every later stage, which a real run does not rebuild.
$(BUILD)/synth.v: $(BUILD)/stamps/synth.done ;

$(BUILD)/cells_by_unit.txt: $(BUILD)/synth.v flow/cells_by_unit.py
	$(PYTHON) flow/cells_by_unit.py --netlist $< --liberty $(LIB_SLOW) --out $@

# ============================================================================
# Floorplan, scan swap and power grid
# ============================================================================
floorplan: $(BUILD)/2_floorplan.odb

$(BUILD)/2_floorplan.odb: $(BUILD)/synth.v $(FLOORPLAN_STAMP)
	mkdir -p $(BUILD)/logs
	NETLIST=$< STAGE_OUTPUT=$(BUILD)/2_floorplan \
	  $(PNR_RUN) $(FLOW_LIB)/floorplan.tcl 2>&1 | tee $(BUILD)/logs/2_floorplan.log; \
	  exit $${PIPESTATUS[0]}

# ============================================================================
# Global placement and scan chains
# ============================================================================
global: $(BUILD)/3_global.odb

$(BUILD)/3_global.v $(BUILD)/3_global.def: $(BUILD)/3_global.odb ;

$(BUILD)/3_global.odb: $(BUILD)/2_floorplan.odb $(GLOBAL_STAMP)
	STAGE_INPUT_DB=$< STAGE_OUTPUT=$(BUILD)/3_global \
	  $(PNR_RUN) $(FLOW_LIB)/place_global.tcl 2>&1 | tee $(BUILD)/logs/3_global.log; \
	  exit $${PIPESTATUS[0]}

# ============================================================================
# Repair and detailed placement
# ============================================================================
place: $(BUILD)/4_placed.odb

$(BUILD)/4_placed.v $(BUILD)/4_placed.def: $(BUILD)/4_placed.odb ;

$(BUILD)/4_placed.odb: $(BUILD)/3_global.odb $(DETAIL_STAMP)
	STAGE_INPUT_DB=$< STAGE_OUTPUT=$(BUILD)/4_placed \
	  $(PNR_RUN) $(FLOW_LIB)/place_detail.tcl 2>&1 | tee $(BUILD)/logs/4_placed.log; \
	  exit $${PIPESTATUS[0]}

# ============================================================================
# Clock trees, repair at both corners
# ============================================================================
# The corners are read by the stage itself, so LIB_FILES is left empty.
LAYOUT_RUN = LIB_FILES= THREADS=$(LAYOUT_THREADS) $(PNR_RUN)

cts: $(BUILD)/5_cts.odb

$(BUILD)/5_cts.def: $(BUILD)/5_cts.odb ;

$(BUILD)/5_cts.odb: $(BUILD)/4_placed.odb $(CTS_STAMP)
	STAGE_INPUT_DB=$< STAGE_OUTPUT=$(BUILD)/5_cts \
	  $(LAYOUT_RUN) $(FLOW_LIB)/clock.tcl 2>&1 | tee $(BUILD)/logs/5_cts.log; \
	  exit $${PIPESTATUS[0]}

# ============================================================================
# Global route, antennas and detailed route
# ============================================================================
route: $(BUILD)/6_routed.odb

$(BUILD)/6_routed.def $(BUILD)/6_routed_groute.odb: $(BUILD)/6_routed.odb ;

$(BUILD)/6_routed.odb: $(BUILD)/5_cts.odb $(GRADE_DIR)/clock_ndr.tcl $(ROUTE_STAMP)
	STAGE_INPUT_DB=$< STAGE_OUTPUT=$(BUILD)/6_routed \
	  $(LAYOUT_RUN) $(FLOW_LIB)/route.tcl 2>&1 | tee $(BUILD)/logs/6_routed.log; \
	  exit $${PIPESTATUS[0]}

$(GRADE_DIR)/clock_ndr.tcl: grade/derive_grade.py
	$(PYTHON) grade/derive_grade.py --out $(GRADE_DIR)

# ============================================================================
# Filler cells, final views and GDS
# ============================================================================
final: $(BUILD)/final.odb doc/images/$(DESIGN)_routed.png

$(BUILD)/final.def: $(BUILD)/final.odb ;

$(BUILD)/final.odb: $(BUILD)/6_routed.odb $(FINAL_STAMP)
	STAGE_INPUT_DB=$< STAGE_OUTPUT=$(BUILD)/final \
	  $(LAYOUT_RUN) $(FLOW_LIB)/final.tcl 2>&1 | tee $(BUILD)/logs/final.log; \
	  exit $${PIPESTATUS[0]}

# ============================================================================
# Hold ECO on the routed database
# ============================================================================
# The stage times the shift constraints, because only the scan inputs miss
# hold after routing. A delay cell goes ahead of each failing first flip-flop.
eco: $(BUILD)/eco.odb

$(BUILD)/eco.def: $(BUILD)/eco.odb ;

$(BUILD)/eco.odb: $(BUILD)/final.odb $(ECO_STAMP)
	STAGE_INPUT_DB=$< STAGE_OUTPUT=$(BUILD)/eco SDC_FILE=$(SDC_SHIFT) \
	  $(LAYOUT_RUN) $(FLOW_LIB)/eco.tcl 2>&1 | tee $(BUILD)/logs/eco.log; \
	  exit $${PIPESTATUS[0]}

# ============================================================================
# GDS
# ============================================================================
# The GDS is merged from the ECO database, which the sign-off files name.
gds: $(BUILD)/final.gds

$(BUILD)/final.gds: $(BUILD)/eco.def flow/merge_gds.py
	klayout -b -r flow/merge_gds.py -rd def_file=$< -rd output=$@ \
	  -rd lefs="$(LEF_FILES)" -rd gds="$(GDS_FILES)" -rd layermap=$(PLATFORM_DIR)/sg13g2.map \
	  2>&1 | tee $(BUILD)/logs/gds.log; exit $${PIPESTATUS[0]}

# ============================================================================
# Hand-off views
# ============================================================================
# The views are read from the ECO database, as the GDS is, and leave it
# unchanged. Each corner's parasitics and timing model come from a session of
# its own, because with several corners loaded the fast model can take the
# slow corner's clock-to-output delays. 'make -j4 views' runs the sessions
# side by side.
VIEW_DB     := $(BUILD)/eco.odb
VIEW_DEF    := $(BUILD)/eco.def
VIEW_GDS    := $(BUILD)/final.gds
VIEW_CONFIG := signoff/$(DESIGN).toml
VIEWS       := $(BUILD)/views
VIEW_CHECKS := build/checks/views
VIEW_LOGS   := $(BUILD)/logs
POWER_RUN   ?= build/signoff/power
MODEL_SDC  := $(BUILD)/views_sdc/$(notdir $(SDC_FUNC))
SDC_func   := $(SDC_FUNC)
SDC_shift  := $(SDC_SHIFT)

VIEW_FILES := $(VIEWS)/$(DESIGN).gds $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v \
              $(VIEWS)/$(DESIGN)_func.sdc $(VIEWS)/$(DESIGN)_shift.sdc \
              $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).spef $(VIEWS)/$(DESIGN)_$(corner).lib) \
              $(VIEWS)/grade/$(DESIGN)_grade.tcl $(VIEWS)/grade_results.txt

views: $(VIEW_FILES)

# GDS, as sign-off judged it
$(VIEWS)/$(DESIGN).gds: $(VIEW_GDS)
	mkdir -p $(VIEWS)
	cp $< $@

# Grade setup script
# Derived again from the installed kit, and it must equal the committed
# constraint file that the layout and sign-off read.
$(VIEWS)/grade/$(DESIGN)_grade.tcl: grade/derive_grade.py constraints/$(DESIGN)_grade.tcl
	mkdir -p $(dir $@)
	$(PYTHON) grade/derive_grade.py --out $(VIEWS)/grade --tcl $@
	cmp $@ constraints/$(DESIGN)_grade.tcl

# Power and static IR drop at the workload
# The grade report's DC current check reads the grid currents of this run.
# IR_DIR may name the 'ir' folder of a whole sign-off run instead.
IR_DIR    ?= $(POWER_RUN)/ir

$(POWER_RUN)/ir/VDD.current.csv $(POWER_RUN)/ir/VSS.current.csv &: $(VIEW_DEF) $(VIEW_GDS)
	signoff run $(VIEW_CONFIG) --only power,ir --out $(POWER_RUN) -j $(THREADS)

# Grade report
$(VIEWS)/grade_results.txt: $(VIEW_DEF) $(GRADE_DIR)/clock_ndr.tcl $(IR_DIR)/VDD.current.csv $(IR_DIR)/VSS.current.csv
	$(PYTHON) scripts/grade_report.py --lef $(LEF_FILES) --currents $(IR_DIR)/VDD.current.csv $(IR_DIR)/VSS.current.csv \
	  --out $@ --def $<

# Abstract and netlist
$(VIEWS)/$(DESIGN).v: $(VIEWS)/$(DESIGN).lef ;

$(VIEWS)/$(DESIGN).lef: $(VIEW_DB) $(VIEW_STAMP)
	mkdir -p $(VIEWS)
	STAGE_INPUT_DB=$< STAGE_OUTPUT=$(VIEWS)/$(DESIGN) \
	  $(PNR_RUN) $(FLOW_LIB)/views.tcl 2>&1 | tee $(VIEW_LOGS)/views.log; \
	  exit $${PIPESTATUS[0]}

# Constraints of each mode, read on the slow corner's parasitics
$(VIEWS)/$(DESIGN)_%.sdc: $(VIEW_DB) $(VIEWS)/$(DESIGN)_slow_1p08V_125C.spef $(BUILD)/stamps/views_%
	STAGE_INPUT_DB=$< STAGE_OUTPUT=$(VIEWS)/$(DESIGN)_$* STAGE_INPUT_SPEF=$(word 2,$^) SDC_FILE=$(SDC_$*) \
	  $(PNR_RUN) $(FLOW_LIB)/views_sdc.tcl 2>&1 | tee $(VIEW_LOGS)/views_$*.log; \
	  exit $${PIPESTATUS[0]}

# Functional constraints without the input drivers
# The timing models leave out the sg13g2_buf_4 that the constraints put on
# every input, because the top times its own drivers. The constraints source
# the boundary and grade files from their own folder, so all are copied.
$(MODEL_SDC): $(SDC_FILES)
	mkdir -p $(dir $@)
	cp $(sort $(SDC_FILES)) $(dir $@)
	grep -v '^set_driving_cell' $(dir $(SDC_FUNC))bru_common.sdc > $(dir $@)bru_common.sdc
	! grep -n set_driving_cell $(dir $@)*.sdc $(dir $@)*.tcl

# Parasitics and timing model of each corner
$(VIEWS)/$(DESIGN)_%.spef: $(VIEWS)/$(DESIGN)_%.lib ;

$(VIEWS)/$(DESIGN)_%.lib: $(VIEW_DB) $(MODEL_SDC) $(BUILD)/stamps/views_%
	mkdir -p $(VIEWS)
	STAGE_INPUT_DB=$< STAGE_OUTPUT=$(VIEWS)/$(DESIGN)_$* VIEW_CORNER=$* SDC_FILE=$(MODEL_SDC) LIB_FILES="$(LIB_$*)" \
	  $(PNR_RUN) $(FLOW_LIB)/views_corner.tcl 2>&1 | tee $(VIEW_LOGS)/views_$*.log; \
	  exit $${PIPESTATUS[0]}

# ============================================================================
# Read-back of the hand-off views
# ============================================================================
# Run after 'make views', which this target does not call, so a missing view
# fails. VIEWS_UNDER_CHECK may name a copy of the views folder. Each corner's
# timing model is timed in a session of its own with nothing else loaded, and
# compared with the block timed on the final netlist and that corner's SPEF.
VIEWS_UNDER_CHECK ?= $(VIEWS)
CHECK_VIEWS       := $(VIEW_CHECKS)
CHECKED_VIEWS     := $(patsubst $(VIEWS)/%,$(VIEWS_UNDER_CHECK)/%,$(VIEW_FILES))
VIEW_FIGURES      := $(foreach corner,$(VIEW_CORNERS),$(CHECK_VIEWS)/block_$(corner).txt $(CHECK_VIEWS)/model_$(corner).txt) \
                     $(foreach mode,func shift,$(CHECK_VIEWS)/sdc_$(mode)_committed.txt $(CHECK_VIEWS)/sdc_$(mode)_view.txt)

.PHONY: check-views check-view-files check-abstract FORCE

check-views: check-view-files check-abstract $(VIEW_FIGURES)
	$(PYTHON) scripts/check_timing_models.py --folder $(CHECK_VIEWS) --corners $(VIEW_CORNERS) --modes func shift

check-view-files:
	@status=0; \
	for view in $(CHECKED_VIEWS); do \
	  test -s $$view || { echo "missing view $$view"; status=1; }; \
	done; \
	cmp -s $(VIEWS_UNDER_CHECK)/$(DESIGN).gds $(VIEW_GDS) || { echo "$(DESIGN).gds differs from the GDS that sign-off reads"; status=1; }; \
	[ $$status -eq 0 ] && echo "VIEWS PASS $(words $(CHECKED_VIEWS)) views present"; exit $$status

check-abstract:
	$(PYTHON) scripts/check_abstract.py --lef $(VIEWS_UNDER_CHECK)/$(DESIGN).lef --def $(VIEW_DEF)

# Pins of the abstract against those of release 1.0, whose abstract is built
# in a checkout of its commit 4925761 with 'make build/bru/views/bru.lef'
PINS_REFERENCE ?= build/reference/bru_1.0.lef

.PHONY: compare-pins

compare-pins:
	$(PYTHON) scripts/compare_pins.py --lef $(VIEWS_UNDER_CHECK)/$(DESIGN).lef --reference $(PINS_REFERENCE)

# Block timing at one corner
$(CHECK_VIEWS)/block_%.txt: $(MODEL_SDC) FORCE
	@mkdir -p $(CHECK_VIEWS); rm -f $@
	NETLIST=$(VIEWS_UNDER_CHECK)/$(DESIGN).v STAGE_INPUT_SPEF=$(VIEWS_UNDER_CHECK)/$(DESIGN)_$*.spef \
	VIEW_CORNER=$* SDC_FILE=$(MODEL_SDC) LIB_FILES="$(LIB_$*)" CHECK_OUTPUT=$@ \
	  $(PNR_RUN) $(FLOW_LIB)/views_check_block.tcl > $(CHECK_VIEWS)/block_$*.log 2>&1 \
	  || { tail -20 $(CHECK_VIEWS)/block_$*.log; rm -f $@; exit 1; }

# Constraints of one mode, committed and as written, each read alone on the
# final netlist and the slow corner's SPEF
$(CHECK_VIEWS)/sdc_%_committed.txt: FORCE
	@mkdir -p $(CHECK_VIEWS); rm -f $@
	NETLIST=$(VIEWS_UNDER_CHECK)/$(DESIGN).v STAGE_INPUT_SPEF=$(VIEWS_UNDER_CHECK)/$(DESIGN)_slow_1p08V_125C.spef \
	SDC_FILE=$(SDC_$*) VIEW_MODE=$* CHECK_OUTPUT=$@ \
	  $(PNR_RUN) $(FLOW_LIB)/views_check_sdc.tcl > $(CHECK_VIEWS)/sdc_$*_committed.log 2>&1 \
	  || { tail -20 $(CHECK_VIEWS)/sdc_$*_committed.log; rm -f $@; exit 1; }

$(CHECK_VIEWS)/sdc_%_view.txt: FORCE
	@mkdir -p $(CHECK_VIEWS); rm -f $@
	NETLIST=$(VIEWS_UNDER_CHECK)/$(DESIGN).v STAGE_INPUT_SPEF=$(VIEWS_UNDER_CHECK)/$(DESIGN)_slow_1p08V_125C.spef \
	SDC_FILE=$(VIEWS_UNDER_CHECK)/$(DESIGN)_$*.sdc VIEW_MODE=$* CHECK_OUTPUT=$@ \
	  $(PNR_RUN) $(FLOW_LIB)/views_check_sdc.tcl > $(CHECK_VIEWS)/sdc_$*_view.log 2>&1 \
	  || { tail -20 $(CHECK_VIEWS)/sdc_$*_view.log; rm -f $@; exit 1; }

# Timing model of one corner, alone
$(CHECK_VIEWS)/model_%.txt: FORCE
	@mkdir -p $(CHECK_VIEWS); rm -f $@
	VIEW_LIB=$(VIEWS_UNDER_CHECK)/$(DESIGN)_$*.lib VIEW_NETLIST=$(VIEWS_UNDER_CHECK)/$(DESIGN).v \
	VIEW_ABSTRACT=$(VIEWS_UNDER_CHECK)/$(DESIGN).lef VIEW_GRADE=$(VIEWS_UNDER_CHECK)/grade/$(DESIGN)_grade.tcl \
	VIEW_CORNER=$* CHECK_OUTPUT=$@ \
	  $(PNR_RUN) $(FLOW_LIB)/views_check_model.tcl > $(CHECK_VIEWS)/model_$*.log 2>&1 \
	  || { tail -20 $(CHECK_VIEWS)/model_$*.log; rm -f $@; exit 1; }

# ============================================================================
# Metal density of the GDS
# ============================================================================
# A measurement for the integration notes. The block carries no fill, so it
# is expected below the kit's density rules.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))
KIT_DRC_DECKS  := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
DENSITY_RULES  := $(KIT_DRC_DECKS)/sg13g2_tech_default.json

.PHONY: density scan-chains power-table check-antenna-gds

density: $(VIEW_GDS)
	$(KLAYOUT_PYTHON) scripts/metal_density.py --gds $< --layermap $(PLATFORM_DIR)/sg13g2.map --rules $(DENSITY_RULES)

# ============================================================================
# Antenna ratios of the merged GDS
# ============================================================================
# The kit's antenna deck with its diode test made per metal level, on the GDS
# with the SRAMs' full layouts, after three drawn controls. About 18 minutes
# at eight threads; outside CI and outside sign-off.
ANTENNA_DECK := $(KIT_DRC_DECKS)/antenna.drc

check-antenna-gds: $(VIEW_GDS)
	$(KLAYOUT_PYTHON) scripts/check_antenna_gds.py --gds $< --top $(DESIGN) --kit-deck $(ANTENNA_DECK) \
	  --work build/checks/antenna_gds --threads $(LAYOUT_THREADS) --control

# ============================================================================
# Pictures and checks
# ============================================================================
PICTURE_DEF ?= $(BUILD)/4_placed.def

picture: doc/images/$(DESIGN)_placed.png

doc/images/$(DESIGN)_placed.png: $(PICTURE_DEF) $(FLOW_LIB)/picture.tcl flow/shrink_png.py
	mkdir -p $(dir $@)
	DEF_FILE=$< IMAGE=$(BUILD)/picture.png IMAGE_WIDTH=1600 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit $(FLOW_LIB)/picture.tcl
	$(PYTHON) flow/shrink_png.py $(BUILD)/picture.png $@
	@test $$(stat -c %s $@) -lt 300000 || { echo "picture over 300 KB"; exit 1; }

doc/images/$(DESIGN)_routed.png: $(BUILD)/final.def $(FLOW_LIB)/picture.tcl flow/shrink_png.py
	mkdir -p $(dir $@)
	DEF_FILE=$< IMAGE=$(BUILD)/picture_routed.png IMAGE_WIDTH=1600 SHOW_WIRES=1 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit $(FLOW_LIB)/picture.tcl
	$(PYTHON) flow/shrink_png.py $(BUILD)/picture_routed.png $@
	@test $$(stat -c %s $@) -lt 300000 || { echo "picture over 300 KB"; exit 1; }

# Power and IR drop of the views' sign-off run, for the integration notes
power-table: $(POWER_RUN)/ir/VDD.current.csv
	$(PYTHON) scripts/power_table.py --report $(POWER_RUN)/report.json

# Scan chains of the final netlist, for the integration notes
scan-chains: $(VIEWS)/$(DESIGN).v
	$(PYTHON) scripts/scan_chains.py --netlist $<

check-trunks: $(VIEW_DEF)
	$(PYTHON) scripts/check_clock_trunks.py --def $< --lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)

CHECK_DEF ?= $(BUILD)/4_placed.def

# ============================================================================
# Own checks
# ============================================================================
SCAN_NETLIST ?= $(BUILD)/4_placed.v

SCAN_ARGS   = --threads $(THREADS) --liberty $(firstword $(LIB_SLOW)) --macro-liberty $(wordlist 2,$(words $(LIB_SLOW)),$(LIB_SLOW))
SCAN_CHECK  = $(PYTHON) scripts/check_scan_shift.py --work build/checks/scan_shift $(SCAN_ARGS) --netlist
RESET_CHECK = $(PYTHON) tools/xcheck/run_xcheck.py --work build/checks/xcheck
UTIL_CHECK  = $(PYTHON) scripts/check_utilization.py --lef $(CELL_LEF) $(SRAM_LEF) --def
GRADE_CHECK = $(PYTHON) scripts/grade_report.py --lef $(LEF_FILES) --out $(REPORTS)/grade_results.txt

# Clock network transition, timed on sign-off's layout and parasitics with
# the Liberty views that sign-off reads, in each mode and corner. Sign-off's
# own slew check does not apply the SDC's limit on clock paths.
CLOCK_SLEW_LIMIT ?= 0.4
SIGNOFF_RUN      ?= build/signoff/$(DESIGN)
CLOCK_SLEW_ROLES := slow_1p08V_125C:slow typ_1p20V_25C:typical fast_1p32V_m40C:fast
CLOCK_SLEW_LIBS   = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(1).lib $(wordlist 2,$(words $(LIB_$(1))),$(LIB_$(1)))
CLOCK_SLEW_CHECK  = $(PYTHON) scripts/check_clock_slew.py --run $(SIGNOFF_RUN) --limit $(CLOCK_SLEW_LIMIT) --threads $(THREADS) \
  --mode func $(SDC_FUNC) --mode shift $(SDC_SHIFT) \
  $(foreach pair,$(CLOCK_SLEW_ROLES),--corner $(subst :, ,$(pair)) $(call CLOCK_SLEW_LIBS,$(firstword $(subst :, ,$(pair)))))

check-scan: $(SCAN_NETLIST)
	$(SCAN_CHECK) $<

check-clock-slew:
	$(CLOCK_SLEW_CHECK)

check-reset-x:
	$(RESET_CHECK)

check-utilization: $(CHECK_DEF)
	$(UTIL_CHECK) $(CHECK_DEF)

grade-report: $(BUILD)/eco.def
	$(GRADE_CHECK) --def $<

# Context slot occupancy over every bench run, the extra bench's runs of the
# sign-off configuration and the stress case
SLOT_LIMIT ?= 5
SLOT_CHECK  = $(PYTHON) tools/slotcheck/run_slotcheck.py --work build/checks/slots --limit $(SLOT_LIMIT) \
  --also +test=slot_stress --extra-bench signoff/$(DESIGN).toml

# The reset period of AGE_PERIOD takes two periods of 2**23 cycles after each
# of two resets, too long for the bench, so its case runs alone.
AGING_CHECK = $(PYTHON) tools/slotcheck/run_slotcheck.py --work build/checks/aging_default \
  --limit $(SLOT_LIMIT) --runs +test=aging_default --time-limit 3000

# Lockstep simulation of the RTL beside that of release 2.0, which is taken
# from git, so a checkout without that history fails it. The one difference
# accepted is the ID that each reads at 0x000. The runs of the sign-off
# configuration's extra bench are simulated too. It held release 3.0 to the
# function of 2.0. The port fixes change outputs on purpose (short stream
# packets, CTRL written during a full PPDU, overlong packets, and the cycle
# in which a first packet word is written), so make signoff no longer runs it.
LOCKSTEP_REF    ?= 66f87d2
LOCKSTEP_REF_ID ?= 0x42520200
LOCKSTEP_NEW_ID ?= 0x42520300
LOCKSTEP_CHECK   = $(PYTHON) tools/lockstep/run_lockstep.py --ref $(LOCKSTEP_REF) --ref-id $(LOCKSTEP_REF_ID) \
  --new-id $(LOCKSTEP_NEW_ID) --extra-bench signoff/$(DESIGN).toml \
  --work build/checks/lockstep

# Whole sign-off, followed by the checks that the command doesn't make.
# SIGNOFF_ARGS=--record renews the run's figures in runs/signoff.csv.
# The checks are called directly rather than through a sub-make, so that
# 'make -n signoff' prints the sign-off run instead of starting it.
signoff: $(BUILD)/final.gds
	signoff run signoff/$(DESIGN).toml $(SIGNOFF_ARGS); status=$$?; \
	$(SCAN_CHECK) build/signoff/$(DESIGN)/layout/final.v || status=1; \
	$(RESET_CHECK) || status=1; \
	$(SLOT_CHECK) || status=1; \
	$(AGING_CHECK) || status=1; \
	$(CLOCK_SLEW_CHECK) || status=1; \
	$(UTIL_CHECK) $(BUILD)/eco.def || status=1; \
	$(FLOORPLAN_CHECK) $(BUILD)/eco.def || status=1; \
	$(GRADE_CHECK) --currents $(foreach net,VDD VSS,build/signoff/$(DESIGN)/ir/$(net).current.csv) \
	  --def $(BUILD)/eco.def || status=1; \
	exit $$status

# The chains are stitched again after the clock tree, so the final layout is
# held to the floorplan and scan targets as the placed one is in CI.
FLOORPLAN_CHECK = $(PYTHON) scripts/check_floorplan.py --lef $(LEF_FILES) \
  --settings $(BLOCK_DIR)/setup.tcl $(BLOCK_DIR)/place.tcl --def

check-floorplan: $(CHECK_DEF)
	$(FLOORPLAN_CHECK) $(CHECK_DEF)

# ============================================================================
# Continuous integration
# ============================================================================
# The CI flow ends at global placement, with the stage checks on endpoints,
# constraints, macros and supplies.
ci-flow: $(BUILD)/3_global.odb $(BUILD)/cells_by_unit.txt

# A miss of the placed design's utilization that signoff/pending lists under
# placed_utilization is let through, and only that one: under the bound and
# within 0.3 points of the figure that the row lists. With no such row the
# checks' own verdicts stand, and the figure below is not read.
OPEN_UTILIZATION = $(PYTHON) scripts/open_item.py --key placed_utilization --items utilization \
  --figure 50.9 --below 51.0 --within 0.3 --

ci-floorplan: $(BUILD)/3_global.odb
	$(OPEN_UTILIZATION) $(FLOORPLAN_CHECK) $(BUILD)/3_global.def

ci-early: $(BUILD)/3_global.odb
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/3_global.def

ci-signoff:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out build/signoff/ci

# Committed generated files must match their generators. The grade is
# derived into a folder of its own, because the route stage depends on the
# layout's copy and would run again if the check rewrote it.
GENERATORS := $(sort $(wildcard tests/cases/gen_*.py))

ci-generated:
	$(PYTHON) grade/derive_grade.py --out build/gen_grade --check
	for generator in $(GENERATORS); do \
	  $(PYTHON) $$generator > build/$$(basename $$generator .py).log || exit 1; \
	done
	git diff --exit-code --stat -- tests/cases constraints/bru_grade.tcl
	@untracked=$$(git ls-files --others --exclude-standard -- tests/cases); \
	[ -z "$$untracked" ] || { echo "not committed: $$untracked"; exit 1; }

ci-scan: $(BUILD)/3_global.odb
	$(MAKE) --no-print-directory check-scan SCAN_NETLIST=$(BUILD)/3_global.v

ci-utilization: $(BUILD)/3_global.odb
	$(OPEN_UTILIZATION) $(UTIL_CHECK) $(BUILD)/3_global.def

CI_TARGETS := ci-generated ci-signoff ci-flow ci-equiv ci-early ci-floorplan ci-utilization ci-scan check-reset-x ci-aging-default

ci:
	@passed=0; failed=0; \
	for target in $(CI_TARGETS); do \
	  echo "=== make $$target"; \
	  if $(MAKE) --no-print-directory $$target; then \
	    passed=$$((passed + 1)); echo "=== $$target: pass"; \
	  else \
	    failed=$$((failed + 1)); echo "=== $$target: FAIL"; \
	  fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# ============================================================================
# Power breakdown and load duty
# ============================================================================
# The breakdown reads a sign-off run that holds the power group, and the duty
# run counts the cycles in which each register group of the netlist takes a
# new value at the workload.
POWER_BREAKDOWN_RUN ?= build/signoff/$(DESIGN)
DUTY_NETLIST        ?= $(BUILD)/synth.v

.PHONY: power-breakdown check-duty

power-breakdown:
	$(PYTHON) scripts/power_breakdown.py --run $(POWER_BREAKDOWN_RUN) --period-ns 8.6956 \
	  --csv build/checks/power_breakdown/$(notdir $(POWER_BREAKDOWN_RUN))

check-duty: $(DUTY_NETLIST)
	$(PYTHON) tools/dutycheck/run_dutycheck.py --netlist $(DUTY_NETLIST) --cases tests/cases --work build/checks/duty

# ============================================================================
# Context slot occupancy
# ============================================================================
# The monitor is bound inside the block, so it stays out of the sign-off bench.
.PHONY: check-slots

check-slots:
	$(SLOT_CHECK)

.PHONY: check-aging-default ci-aging-default check-lockstep

check-lockstep:
	$(LOCKSTEP_CHECK)

check-aging-default ci-aging-default:
	$(AGING_CHECK)

# ============================================================================
# Other targets
# ============================================================================
model:
	$(MAKE) -C murphi

grade:
	$(PYTHON) grade/derive_grade.py --out build/grade

clean:
	rm -rf $(BUILD)
