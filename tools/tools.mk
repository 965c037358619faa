# Tool commands and stage recipes

SYNTH_EXE ?= gatesyn
PNR_EXE ?= /usr/local/bin/laypnr
EQUIV_EXE ?= eqcheck
THREADS ?= 4

KIT_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
SRAM_SLOW_LIBS := $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
SLOW_LIBS := $(KIT_LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_SLOW_LIBS)

# Check that the tools are on this machine
tools-check:
	@for tool in $(SYNTH_EXE) $(PNR_EXE) $(EQUIV_EXE) openroad signoff sby yices-smt2 python3; do \
	  command -v $$tool > /dev/null || { echo "missing $$tool"; exit 1; }; done
	@echo "tools: all found"

# Synthesis
$(SYNTH_NETLIST): $(STAMPS)/synth.hash
	@mkdir -p $(SYNTH_DIR)
	@echo "synthesis: $(SYNTH_EXE), log in $(SYNTH_DIR)/synth.log"
	@PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 SRAM_SLOW_LIBS="$(SRAM_SLOW_LIBS)" SYNTH_THREADS=$(THREADS) \
	  $(SYNTH_EXE) tools/synth.tcl $(RTL_LIST) constraints/func.sdc $(SYNTH_DIR) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || (grep -E "ERROR|FLOW-040" $(SYNTH_DIR)/synth.log; exit 1)
	@grep -E "FLOW-040|FLOW-042|FLOW-046" $(SYNTH_DIR)/synth.log || true
	@python3 scripts/unit_counts.py $(SYNTH_NETLIST) $(SYNTH_DIR)/reports/cells_per_unit.rpt

# Layout stages run the flow's own steps with the router as its engine
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT)/flow/config.mk \
  WORK_HOME=$(LAYOUT_DIR) FLOW_VARIANT=base OPENROAD_EXE=$(PNR_EXE) SYNTH_NETLIST_FILES=$(SYNTH_NETLIST) NUM_CORES=$(THREADS)

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.hash
	@mkdir -p $(RESULTS) $(LAYOUT_DIR)/logs
	cp $(SYNTH_NETLIST) $(RESULTS)/1_2_yosys.v
	cp constraints/func.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc > $(LAYOUT_DIR)/logs/floorplan.log 2>&1 \
	  || (tail -30 $(LAYOUT_DIR)/logs/floorplan.log; exit 1)
	@grep -E "FLW-|PDN-0001" $(LAYOUT_DIR)/logs/floorplan.log || true

$(PLACED_DEF): $(STAMPS)/place.hash
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc > $(LAYOUT_DIR)/logs/place.log 2>&1 \
	  || (tail -30 $(LAYOUT_DIR)/logs/place.log; exit 1)
	@grep -E "FLW-" $(LAYOUT_DIR)/logs/place.log || true
	PLACED_ODB=$(RESULTS)/3_place.odb PLACED_DIR=$(PLACED_DIR) SLOW_LIBS="$(SLOW_LIBS)" FUNC_SDC=$(PROJECT)/constraints/func.sdc \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 $(PNR_EXE) -exit flow/placed.tcl > $(LAYOUT_DIR)/logs/placed.log 2>&1 \
	  || (grep -E "placed:|Error" $(LAYOUT_DIR)/logs/placed.log; exit 1)
	@grep -E "placed:" $(LAYOUT_DIR)/logs/placed.log
	@python3 scripts/paths_by_unit.py $(PLACED_DIR)/setup_endpoints.rpt $(PLACED_DIR)/setup_paths_clk_core.rpt $(PLACED_DIR)/paths_by_unit.rpt

# Equivalence of the placed netlist with the RTL, scan held off and the scan outputs taken off both sides
$(EQUIV_DIR)/equivalent: $(STAMPS)/equiv.hash
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(SYNTH_EXE) ref --top maringa_ceq $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --remove-port scan_out \
	  -o $(EQUIV_DIR)/in/ref.v -f $(RTL_LIST) > $(EQUIV_DIR)/ref.log 2>&1 || (tail -20 $(EQUIV_DIR)/ref.log; exit 1)
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	python3 tools/equivalence_job.py $(PLACED_DIR)/maringa_ceq.v $(EQUIV_DIR) $(SLOW_LIBS)
	cd $(EQUIV_DIR) && $(EQUIV_EXE) --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -5 eqcheck.log; \
	  if [ $$status -ne 0 ]; then echo "equivalence: exit $$status, not proved"; exit 1; fi
	touch $@

# Clock tree, with the SRAM clock pins hung on the tree and repair in the flow's hooks
$(RESULTS)/4_cts.odb: $(STAMPS)/cts.hash
	$(ORFS) do-4_1_cts do-4_cts > $(LAYOUT_DIR)/logs/cts.log 2>&1 \
	  || (tail -30 $(LAYOUT_DIR)/logs/cts.log; exit 1)
	@grep -hE "CTS-0901|FLW-003" $(LAYOUT_DIR)/logs/ihp-sg13g2/$(DESIGN)/base/4_1_cts.log || true

# Global routing, with repair and antenna diodes
$(RESULTS)/5_1_grt.odb: $(STAMPS)/grt.hash
	$(ORFS) do-5_1_grt > $(LAYOUT_DIR)/logs/grt.log 2>&1 \
	  || (tail -30 $(LAYOUT_DIR)/logs/grt.log; exit 1)
	@grep -hE "GRT-0752|^Total  " $(LAYOUT_DIR)/logs/ihp-sg13g2/$(DESIGN)/base/5_1_grt.log || true

# Detailed routing and fill cells
$(RESULTS)/5_route.odb: $(STAMPS)/route.hash
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc > $(LAYOUT_DIR)/logs/route.log 2>&1 \
	  || (tail -30 $(LAYOUT_DIR)/logs/route.log; exit 1)
	@grep -hE "DRT-0199" $(LAYOUT_DIR)/logs/ihp-sg13g2/$(DESIGN)/base/5_2_route.log | tail -1

# Final database of the flow, before the ECO stage
$(RESULTS)/6_final.odb: $(STAMPS)/final.hash
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report > $(LAYOUT_DIR)/logs/final.log 2>&1 \
	  || (tail -30 $(LAYOUT_DIR)/logs/final.log; exit 1)

# ECO stage on the routed database, written as the variant eco, whose final steps give the DEF, netlist, parasitics
# and the GDS merged with the kit's cells and SRAMs. The stage counts as done only once the script has written its
# database again, so a stale one from an earlier run never passes for it.
ORFS_ECO = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT)/flow/config.mk \
  WORK_HOME=$(LAYOUT_DIR) FLOW_VARIANT=eco OPENROAD_EXE=$(PNR_EXE) SYNTH_NETLIST_FILES=$(SYNTH_NETLIST) NUM_CORES=$(THREADS)

$(FINAL_DEF) $(FINAL_GDS) &: $(STAMPS)/eco.hash
	@mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	rm -f $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final_slow.spef $(ECO_RESULTS)/6_final_fast.spef
	ECO_INPUT=$(RESULTS)/6_final.odb CAP_SCALE_SLOW=$(CAP_SCALE_slow) CAP_SCALE_FAST=$(CAP_SCALE_fast) EXTRACT_LEFS="$(LEFS)" \
	  ECO_DRC_INPUT=$(LAYOUT_DIR)/reports/ihp-sg13g2/$(DESIGN)/base/5_route_drc.rpt \
	  $(ORFS_ECO) run RUN_SCRIPT=$(PROJECT)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco > $(LAYOUT_DIR)/logs/eco.log 2>&1 \
	  || (grep -E "eco:|Error" $(LAYOUT_DIR)/logs/eco.log; exit 1)
	@grep -E "eco:" $(LAYOUT_DIR)/logs/eco.log
	@test -f $(ECO_RESULTS)/6_1_fill.odb || (echo "eco: no database written"; exit 1)
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ORFS_ECO) do-6_report do-gds > $(LAYOUT_DIR)/logs/eco_final.log 2>&1 \
	  || (tail -30 $(LAYOUT_DIR)/logs/eco_final.log; exit 1)
	@mkdir -p $(FINAL_DIR)
	cp $(ECO_RESULTS)/6_final.def $(FINAL_DEF)
	cp $(ECO_RESULTS)/6_final.gds $(FINAL_GDS)
	cp $(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.spef $(FINAL_DIR)/
	cp $(ECO_RESULTS)/6_final_slow.spef $(ECO_RESULTS)/6_final_fast.spef $(FINAL_DIR)/

# Clock tree figures at each corner
CORNER_LIBS_slow := $(SLOW_LIBS)
CORNER_LIBS_fast := $(KIT_LIBS)/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
$(CLOCK_DIR)/clock_tree_%.rpt: $(RESULTS)/4_cts.odb scripts/clock_tree.tcl
	@mkdir -p $(CLOCK_DIR)
	CORNER=$* CORNER_LIBS="$(CORNER_LIBS_$*)" LAYOUT=$(RESULTS)/4_cts.odb FUNC_SDC=$(PROJECT)/constraints/func.sdc \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 CLOCK_REPORT=$@ $(PNR_EXE) -exit scripts/clock_tree.tcl > $(CLOCK_DIR)/clock_tree_$*.log 2>&1 \
	  || (tail -20 $(CLOCK_DIR)/clock_tree_$*.log; exit 1)
	@cat $@

# Latch checks at each corner on the placed database, or on another one given as LATCH_LAYOUT (CLOCK_TREE=1 once the
# tree is built, and SPEF, or LATCH_SPEF_slow and LATCH_SPEF_fast, for extracted wires)
LATCH_LAYOUT ?= $(RESULTS)/3_place.odb
LATCH_SPEF_slow ?= $(SPEF)
LATCH_SPEF_fast ?= $(SPEF)
LATCH_DIR ?= $(BUILD)/latch/$(basename $(notdir $(LATCH_LAYOUT)))
CLOCK_TREE ?= $(if $(filter 3_place.odb,$(notdir $(LATCH_LAYOUT))),0,1)
latch-report: $(LATCH_DIR)/latch_timing_slow.rpt $(LATCH_DIR)/latch_timing_fast.rpt
$(LATCH_DIR)/latch_timing_%.rpt: $(LATCH_LAYOUT) scripts/latch_timing.tcl constraints/func.sdc FORCE
	@mkdir -p $(LATCH_DIR)
	@rm -f $@
	CORNER=$* CORNER_LIBS="$(CORNER_LIBS_$*)" LAYOUT=$(LATCH_LAYOUT) CLOCK_TREE=$(CLOCK_TREE) SPEF=$(LATCH_SPEF_$*) \
	  FUNC_SDC=$(PROJECT)/constraints/func.sdc PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 LATCH_REPORT=$@ \
	  $(PNR_EXE) -exit scripts/latch_timing.tcl > $(LATCH_DIR)/latch_timing_$*.log 2>&1 \
	  || (grep -E "latch timing|FAIL|Error" $(LATCH_DIR)/latch_timing_$*.log; rm -f $@; exit 1)
	@cat $@

# Paths between the edges of each clock, for each mode and corner, on the routed database (or DUTY_LAYOUT with
# DUTY_SPEF)
DUTY_LAYOUT ?= $(FINAL_ODB)
DUTY_SPEF_slow ?= $(FINAL_DIR)/6_final_slow.spef
DUTY_SPEF_fast ?= $(FINAL_DIR)/6_final_fast.spef
DUTY_DIR ?= $(BUILD)/duty
duty-report: $(foreach mode,func shift,$(foreach corner,slow fast,$(DUTY_DIR)/duty_$(mode)_$(corner).rpt))
$(DUTY_DIR)/duty_%.rpt: $(DUTY_LAYOUT) scripts/duty_paths.tcl constraints/func.sdc constraints/shift.sdc FORCE
	@mkdir -p $(DUTY_DIR)
	@rm -f $@
	mode=$(word 1,$(subst _, ,$*)); corner=$(word 2,$(subst _, ,$*)); \
	  libs="$(CORNER_LIBS_slow)"; spef=$(DUTY_SPEF_slow); \
	  if [ $$corner = fast ]; then libs="$(CORNER_LIBS_fast)"; spef=$(DUTY_SPEF_fast); fi; \
	  CORNER=$$corner CORNER_LIBS="$$libs" LAYOUT=$(DUTY_LAYOUT) SPEF=$$spef MODE_SDC=$(PROJECT)/constraints/$$mode.sdc \
	    DUTY_REPORT=$@ $(PNR_EXE) -threads $(THREADS) -exit scripts/duty_paths.tcl > $(DUTY_DIR)/duty_$*.log 2>&1 \
	  || (grep -E "duty paths|Error" $(DUTY_DIR)/duty_$*.log; rm -f $@; exit 1)
	@cat $@

# Routed design checks at each corner, with the parasitics of the ECO stage scaled to that corner
$(ROUTED_DIR)/checked: $(FINAL_DEF) flow/routed.tcl
	@mkdir -p $(ROUTED_DIR)
	@for corner in slow fast; do \
	  libs="$(CORNER_LIBS_slow)"; [ $$corner = fast ] && libs="$(CORNER_LIBS_fast)"; \
	  CORNER=$$corner CORNER_LIBS="$$libs" ROUTED_ODB=$(FINAL_ODB) SPEF=$(FINAL_DIR)/6_final_$$corner.spef \
	    FUNC_SDC=$(PROJECT)/constraints/func.sdc ROUTED_DIR=$(ROUTED_DIR) DRC_REPORT=$(ECO_REPORTS)/5_route_drc.rpt \
	    PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 $(PNR_EXE) -exit flow/routed.tcl > $(ROUTED_DIR)/routed_$$corner.log 2>&1; \
	  status=$$?; grep -h "routed:" $(ROUTED_DIR)/routed_$$corner.log; [ $$status -eq 0 ] || exit 1; \
	done
	touch $@

# Parasitics, timing model and port report of one corner in a session of its own, so that the fast model never takes
# the slow delays; the abstract and the netlist come with the slow corner
$(VIEWS_DIR)/$(DESIGN)_%.lib $(VIEWS_DIR)/$(DESIGN)_%.spef $(VIEWS_DIR)/$(DESIGN)_%_ports.rpt: $(FINAL_DEF) $(VIEWS_DIR)/func_views.sdc flow/views.tcl
	@mkdir -p $(VIEWS_DIR)
	CORNER=$* CORNER_LIBS="$(CORNER_LIBS_$*)" CORNER_SPEF=$(FINAL_DIR)/6_final_$*.spef FINAL_ODB=$(FINAL_ODB) \
	  VIEW_SDC=$(VIEWS_DIR)/func_views.sdc VIEWS_DIR=$(VIEWS_DIR) $(PNR_EXE) -exit flow/views.tcl > $(VIEWS_DIR)/views_$*.log 2>&1 \
	  || (tail -20 $(VIEWS_DIR)/views_$*.log; exit 1)
	@grep -h "views:" $(VIEWS_DIR)/views_$*.log
$(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN).v: $(VIEWS_DIR)/$(DESIGN)_slow.lib

# Constraints of each mode as the slow corner reads them, with the port budgets' reference registers written out
$(VIEWS_DIR)/$(DESIGN)_%.sdc: constraints/%.sdc $(VIEWS_DIR)/$(DESIGN)_slow.spef flow/views_sdc.tcl
	MODE=$* MODE_SDC=$(PROJECT)/constraints/$*.sdc CORNER_LIBS="$(CORNER_LIBS_slow)" FINAL_ODB=$(FINAL_ODB) \
	  SPEF=$(VIEWS_DIR)/$(DESIGN)_slow.spef VIEWS_DIR=$(VIEWS_DIR) $(PNR_EXE) -exit flow/views_sdc.tcl > $(VIEWS_DIR)/views_$*.log 2>&1 \
	  || (tail -20 $(VIEWS_DIR)/views_$*.log; exit 1)
	@grep -h "views:" $(VIEWS_DIR)/views_$*.log
