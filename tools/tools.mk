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
	@for tool in $(SYNTH_EXE) $(PNR_EXE) $(EQUIV_EXE) openroad signoff python3; do \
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
