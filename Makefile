# Build of maringa_ceq

PROJECT := $(CURDIR)
DESIGN := maringa_ceq
BUILD_ROOT := $(shell mkdir -p build && realpath build)
BUILD_NAME ?= $(DESIGN)
BUILD := $(BUILD_ROOT)/$(BUILD_NAME)
STAMPS := $(BUILD)/stamps

SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)

SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).v
LAYOUT_DIR := $(BUILD)/layout
RESULTS := $(LAYOUT_DIR)/results/ihp-sg13g2/$(DESIGN)/base
PLACED_DIR := $(BUILD)/placed
PLACED_DEF := $(PLACED_DIR)/$(DESIGN).def
EQUIV_DIR := $(BUILD)/equivalence
PICTURE := $(BUILD)/picture/$(DESIGN)_placed.png
CLOCK_DIR := $(BUILD)/clock
ROUTED_DIR := $(BUILD)/routed
ECO_RESULTS := $(LAYOUT_DIR)/results/ihp-sg13g2/$(DESIGN)/eco
ECO_REPORTS := $(LAYOUT_DIR)/reports/ihp-sg13g2/$(DESIGN)/eco
FINAL_DIR := $(BUILD)/final
FINAL_ODB := $(ECO_RESULTS)/6_final.odb
FINAL_DEF := $(FINAL_DIR)/$(DESIGN).def
FINAL_GDS := $(FINAL_DIR)/$(DESIGN).gds
FILLED_GDS := $(FINAL_DIR)/$(DESIGN)_filled.gds
ROUTED_PICTURE := $(BUILD)/picture/$(DESIGN)_routed.png
SIGNOFF_OUT ?= build/signoff/$(DESIGN)
VIEWS_DIR := $(BUILD)/views
VIEWS := $(addprefix $(VIEWS_DIR)/$(DESIGN),.gds .lef _slow.lib _fast.lib .v _slow.spef _fast.spef _func.sdc _shift.sdc)

RTL_LIST ?= rtl/files.f
RTL_FILES := $(shell grep -v '^\s*\(#\|//\|$$\)' $(RTL_LIST))
FLOORPLAN_SCRIPTS := flow/config.mk flow/tracks.tcl flow/routing_layers.tcl flow/scan_swap.tcl flow/macros.tcl flow/pdn.tcl
PLACE_SCRIPTS := flow/config.mk flow/pins.tcl flow/pin_places.tcl flow/global_place_post.tcl flow/scan_stitch.tcl flow/broadcast_trees.tcl flow/placed.tcl
CTS_SCRIPTS := flow/config.mk flow/cts_pre.tcl flow/cts_post.tcl constraints/func.sdc
ROUTE_SCRIPTS := flow/config.mk flow/routing_layers.tcl
ECO_SCRIPTS := flow/config.mk flow/routing_layers.tcl flow/eco.tcl flow/parasitics.tcl flow/extract.tcl constraints/func.sdc

.PHONY: all synth census floorplan place equivalence early floorplan-check picture tools-check FORCE
.PHONY: cts route routed-base eco final fill clock-report latch-report duty-report routed signoff routed-picture views views-check drc-full ci
all: place equivalence early floorplan-check picture

synth: $(SYNTH_NETLIST)
floorplan: $(RESULTS)/2_floorplan.odb
place: $(PLACED_DEF)
equivalence: $(EQUIV_DIR)/equivalent
picture: $(PICTURE)
cts: $(RESULTS)/4_cts.odb
route: $(RESULTS)/5_route.odb
routed-base: $(RESULTS)/6_final.odb
eco: $(FINAL_DEF) $(FINAL_GDS)
final: $(FINAL_DEF) $(FINAL_GDS) $(FILLED_GDS)
fill: $(FILLED_GDS)
clock-report: $(CLOCK_DIR)/clock_tree_slow.rpt $(CLOCK_DIR)/clock_tree_fast.rpt
routed: $(ROUTED_DIR)/checked
routed-picture: $(ROUTED_PICTURE)
views: $(VIEWS)

# Timing models from the constraints without input drivers, since a driver on the clock port would enter every arc
$(VIEWS_DIR)/func_views.sdc: constraints/func.sdc
	@mkdir -p $(dir $@)
	grep -v "^set_driving_cell" constraints/func.sdc > $@

# The kit's extraction rules are nominal, so each corner scales the wire capacitance as sign-off's parasitics do, in
# the ECO stage, which hands each corner's parasitics to the routed checks and the views
CAP_SCALE_slow := 1.12
CAP_SCALE_fast := 0.88

# Own check of the views against the routed DEF and the block's own port timing
VIEW_TOLERANCE_NS ?= 0.005
views-check: $(VIEWS)
	python3 scripts/check_views.py --views $(VIEWS_DIR) --def $(FINAL_DEF) --tolerance $(VIEW_TOLERANCE_NS)

# The kit's whole DRC deck with its extra rules, which sign-off leaves out at this size, on the filled GDS. Each deck
# runs on one thread, since KLayout crashed in the extra rules on fifteen.
drc-full: $(FILLED_GDS)
	python3 scripts/drc_full.py $(FILLED_GDS) --top $(DESIGN) --run-dir $(BUILD)/drc_full --parts $(THREADS) --threads 1

# Stage stamps change only when the content of a stage's inputs changes
$(STAMPS)/synth.hash: $(RTL_LIST) $(RTL_FILES) constraints/func.sdc tools/synth.tcl tools/tools.mk FORCE
	@python3 scripts/stage_hash.py $@ $(filter-out FORCE,$^)
$(STAMPS)/floorplan.hash: $(SYNTH_NETLIST) constraints/func.sdc $(FLOORPLAN_SCRIPTS) FORCE
	@python3 scripts/stage_hash.py $@ $(filter-out FORCE,$^)
$(STAMPS)/place.hash: $(RESULTS)/2_floorplan.odb $(PLACE_SCRIPTS) FORCE
	@python3 scripts/stage_hash.py $@ $(filter-out FORCE,$^)
$(STAMPS)/cts.hash: $(PLACED_DEF) $(CTS_SCRIPTS) FORCE
	@python3 scripts/stage_hash.py $@ $(filter-out FORCE,$^)
$(STAMPS)/grt.hash: $(RESULTS)/4_cts.odb $(ROUTE_SCRIPTS) FORCE
	@python3 scripts/stage_hash.py $@ $(filter-out FORCE,$^)
$(STAMPS)/route.hash: $(RESULTS)/5_1_grt.odb flow/config.mk FORCE
	@python3 scripts/stage_hash.py $@ $(filter-out FORCE,$^)
$(STAMPS)/final.hash: $(RESULTS)/5_route.odb flow/config.mk FORCE
	@python3 scripts/stage_hash.py $@ $(filter-out FORCE,$^)
$(STAMPS)/eco.hash: $(RESULTS)/6_final.odb $(ECO_SCRIPTS) FORCE
	@python3 scripts/stage_hash.py $@ $(filter-out FORCE,$^)
$(STAMPS)/equiv.hash: $(PLACED_DEF) $(RTL_FILES) tools/equivalence_job.py FORCE
	@python3 scripts/stage_hash.py $@ $(filter-out FORCE,$^) $(PLACED_DIR)/$(DESIGN).v
FORCE:

include tools/tools.mk

# Metal and active fill in the top cell of the merged GDS, held to the kit's density rules. TopMetal2 is left empty for
# the modem top, so its minimum is reported and not held.
$(FILLED_GDS): $(FINAL_GDS) scripts/fill.py
	python3 scripts/fill.py $(FINAL_GDS) --top $(DESIGN) --threads $(THREADS) --not-held TopMetal2 --output $@ > $(FINAL_DIR)/fill.log 2>&1 \
	  || (tail -30 $(FINAL_DIR)/fill.log; rm -f $@; exit 1)
	@sed -n '/fill shapes checked/,$$p' $(FINAL_DIR)/fill.log

# Hand-off GDS, the same filled layout that sign-off judges
$(VIEWS_DIR)/$(DESIGN).gds: $(FILLED_GDS)
	@mkdir -p $(dir $@)
	cp $< $@

# Standard-cell area by unit and class, by the typical-corner Liberty
TYPICAL_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
CENSUS_REPORT := $(SYNTH_DIR)/reports/area_census.rpt
census: $(SYNTH_NETLIST)
	@rm -f $(CENSUS_REPORT)
	python3 scripts/area_census.py $(SYNTH_NETLIST) $(foreach lib,$(TYPICAL_LIBS),--liberty $(lib)) --config flow/config.mk \
	  --words $(SYNTH_DIR)/stages/words.v --report $(CENSUS_REPORT)

# Sign-off's early checks on the placed layout
early: $(PLACED_DEF)
	signoff run signoff/$(DESIGN).toml --early $(PLACED_DEF)

# Floorplan and scan targets on the placed layout
floorplan-check: $(PLACED_DEF)
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --netlist $(SYNTH_NETLIST) --config flow/config.mk \
	  --routing flow/routing_layers.tcl --pending signoff/pending $(foreach lef,$(LEFS),--lef $(lef))

# Picture of the placed layout
$(PICTURE): $(PLACED_DEF) flow/picture.tcl
	@mkdir -p $(dir $@)
	PICTURE=$@ PLACED_DEF=$(PLACED_DEF) LEFS="$(LEFS)" QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -no_init flow/picture.tcl > $(dir $@)/picture.log 2>&1 \
	  || (tail -20 $(dir $@)/picture.log; exit 1)

# Pictures of the routed layout
$(ROUTED_PICTURE): $(FINAL_DEF) flow/picture.tcl
	@mkdir -p $(dir $@)
	PICTURE=$@ PLACED_DEF=$(FINAL_DEF) LEFS="$(LEFS)" QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -no_init flow/picture.tcl > $(dir $@)/routed_picture.log 2>&1 \
	  || (tail -20 $(dir $@)/routed_picture.log; exit 1)

# Checks of every landing
ci:
	bash scripts/ci.sh

# Whole sign-off on the routed layout, then the checks that sign-off does not make
signoff: $(FINAL_DEF) $(FILLED_GDS) clock-report routed views
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --record --out $(SIGNOFF_OUT); status=$$?; \
	  bash tests/run_scan_shift.sh --netlist $(FINAL_DIR)/6_final.v || status=1; \
	  bash tests/run_reset_x.sh || status=1; \
	  bash tests/run_ring_cdc.sh || status=1; \
	  bash tests/run_cbuf_reads.sh || status=1; \
	  bash tests/run_regenerator.sh || status=1; \
	  bash tests/run_latch_array.sh || status=1; \
	  bash tests/run_restart.sh || status=1; \
	  bash tests/run_stop_start.sh --lanes 4,5,6 || status=1; \
	  bash tests/run_solver_proof.sh || status=1; \
	  bash tests/run_solver_idle_proof.sh || status=1; \
	  bash tests/run_long.sh || status=1; \
	  bash tests/run_schedule.sh || status=1; \
	  bash tests/run_bench.sh first_saturate first_tap_clip || status=1; \
	  $(MAKE) --no-print-directory floorplan-check || status=1; \
	  $(MAKE) --no-print-directory latch-report LATCH_LAYOUT=$(ECO_RESULTS)/6_final.odb \
	    LATCH_SPEF_slow=$(FINAL_DIR)/6_final_slow.spef LATCH_SPEF_fast=$(FINAL_DIR)/6_final_fast.spef || status=1; \
	  $(MAKE) --no-print-directory duty-report || status=1; \
	  $(MAKE) --no-print-directory views-check || status=1; \
	  cat $(CLOCK_DIR)/clock_tree_slow.rpt $(CLOCK_DIR)/clock_tree_fast.rpt; \
	  exit $$status
