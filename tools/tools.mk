# ----------------------------------------------------------------------------
# tools.mk : commands of the synthesis, layout and equivalence tools
# ----------------------------------------------------------------------------

SYNTH_TOOL := gatesyn
PNR_TOOL   := laypnr
EQUIV_TOOL := eqcheck

# Layout stages run OpenROAD Tcl scripts
PNR_RUN := $(PNR_TOOL) -exit

# ============================================================================
# Layout hooks
# ============================================================================
# The stage scripts source the router's own commands from these files.
PNR_HOOKS := tools/hooks
export PNR_HOOKS

# A stage reruns when one of its hooks changes, as it does for its scripts.
$(BUILD)/2_floorplan.odb: $(call stamp,floorplan_hooks,,$(PNR_HOOKS)/unmatched_constraints.tcl)
$(BUILD)/3_global.odb:    $(call stamp,global_hooks,,$(PNR_HOOKS)/unmatched_constraints.tcl $(PNR_HOOKS)/slack_for_area.tcl)
$(BUILD)/4_placed.odb:    $(call stamp,place_hooks,,$(PNR_HOOKS)/slack_for_area.tcl)
$(BUILD)/5_cts.odb:       $(call stamp,cts_hooks,,$(PNR_HOOKS)/clock_tree.tcl $(PNR_HOOKS)/slack_for_area.tcl)
$(BUILD)/6_routed.odb:    $(call stamp,route_hooks,,$(PNR_HOOKS)/slack_for_area.tcl $(PNR_HOOKS)/clock_net_layers.tcl $(PNR_HOOKS)/route_overflow.tcl \
                            $(PNR_HOOKS)/detailed_route.tcl $(PNR_HOOKS)/routed_repair.tcl)
$(BUILD)/final.odb:       $(call stamp,final_hooks,,$(PNR_HOOKS)/slack_for_area.tcl $(PNR_HOOKS)/check_wiring.tcl $(PNR_HOOKS)/extract_timing.tcl)
$(BUILD)/eco.odb:         $(call stamp,eco_hooks,,$(PNR_HOOKS)/slack_for_area.tcl $(PNR_HOOKS)/extract_timing.tcl $(PNR_HOOKS)/check_wiring.tcl)

# ============================================================================
# Synthesis
# ============================================================================
$(BUILD)/stamps/synth.done: SYNTH_RTL = $(RTL_FILES)
$(BUILD)/stamps/synth.done: $(SYNTH_STAMP)

build/%/stamps/synth.done:
	mkdir -p build/$*/logs build/$*/stages build/$*/stamps
	rm -rf build/$*/stages/*
	RTL_FILES="$(SYNTH_RTL)" SYNTH_LEF_FILES="$(TECH_LEF) $(CELL_LEF)" \
	SYNTH_STAGES=build/$*/stages SYNTH_OUTPUT=build/$*/synth.new.v \
	  $(SYNTH_TOOL) --run-record build/$*/logs/synth.record.json tools/synth.tcl \
	  > build/$*/logs/synth.log 2>&1 || { tail -40 build/$*/logs/synth.log; exit 1; }
	grep -E "FLOW-040|FLOW-046|SDC-00" build/$*/logs/synth.log || true
	cmp -s build/$*/synth.new.v build/$*/synth.v || mv build/$*/synth.new.v build/$*/synth.v
	rm -f build/$*/synth.new.v
	touch $@

# ============================================================================
# Equivalence of the last CI netlist with the RTL
# ============================================================================
# The checker refuses paths through links and inputs in its working folder,
# so it runs in the real build folder with its inputs one level down.
EQUIV_DIR     := $(BUILD)/equiv
EQUIV_NETLIST ?= $(BUILD)/3_global.v

equiv ci-equiv: $(EQUIV_NETLIST)
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	$(SYNTH_TOOL) ref --top $(DESIGN) -G WB_DEPTH=$(WB_DEPTH) $(foreach l,$(LIB_SLOW),--lib $(l)) \
	  --remove-port scan_out -o $(EQUIV_DIR)/in/ref.v --findings $(EQUIV_DIR)/in/ref.findings $(RTL_FILES) \
	  > $(EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	$(PYTHON) tools/remove_ports.py --ports scan_out --source $(EQUIV_NETLIST) --target $(EQUIV_DIR)/in/netlist.v
	cp -r $(BUILD)/stages $(EQUIV_DIR)/in/stages
	cp $(LIB_SLOW) $(EQUIV_DIR)/in/
	$(PYTHON) tools/equiv_job.py --design $(DESIGN) --libs $(notdir $(LIB_SLOW)) \
	  --findings $(EQUIV_DIR)/in/ref.findings --threads $(THREADS) > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && $(EQUIV_TOOL) --config job.yaml > equiv.log 2>&1; \
	  status=$$?; tail -15 equiv.log; exit $$status

