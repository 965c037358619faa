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

RTL_LIST ?= rtl/files.f
RTL_FILES := $(shell grep -v '^\s*\(#\|//\|$$\)' $(RTL_LIST))
FLOORPLAN_SCRIPTS := flow/config.mk flow/tracks.tcl flow/routing_layers.tcl flow/scan_swap.tcl flow/macros.tcl flow/pdn.tcl
PLACE_SCRIPTS := flow/config.mk flow/pins.tcl flow/scan_stitch.tcl flow/placed.tcl

.PHONY: all synth floorplan place equivalence early floorplan-check picture tools-check FORCE
all: place equivalence early floorplan-check picture

synth: $(SYNTH_NETLIST)
floorplan: $(RESULTS)/2_floorplan.odb
place: $(PLACED_DEF)
equivalence: $(EQUIV_DIR)/equivalent
picture: $(PICTURE)

# Stage stamps change only when the content of a stage's inputs changes
$(STAMPS)/synth.hash: $(RTL_LIST) $(RTL_FILES) constraints/func.sdc tools/synth.tcl tools/tools.mk FORCE
	@python3 scripts/stage_hash.py $@ $(filter-out FORCE,$^)
$(STAMPS)/floorplan.hash: $(SYNTH_NETLIST) constraints/func.sdc $(FLOORPLAN_SCRIPTS) FORCE
	@python3 scripts/stage_hash.py $@ $(filter-out FORCE,$^)
$(STAMPS)/place.hash: $(RESULTS)/2_floorplan.odb $(PLACE_SCRIPTS) FORCE
	@python3 scripts/stage_hash.py $@ $(filter-out FORCE,$^)
$(STAMPS)/equiv.hash: $(PLACED_DEF) $(RTL_FILES) tools/equivalence_job.py FORCE
	@python3 scripts/stage_hash.py $@ $(filter-out FORCE,$^) $(PLACED_DIR)/$(DESIGN).v
FORCE:

include tools/tools.mk

# Sign-off's early checks on the placed layout
early: $(PLACED_DEF)
	signoff run signoff/$(DESIGN).toml --early $(PLACED_DEF)

# Floorplan and scan targets on the placed layout
floorplan-check: $(PLACED_DEF)
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --netlist $(SYNTH_NETLIST) --config flow/config.mk \
	  --routing flow/routing_layers.tcl $(foreach lef,$(LEFS),--lef $(lef))

# Picture of the placed layout
$(PICTURE): $(PLACED_DEF) flow/picture.tcl
	@mkdir -p $(dir $@)
	PICTURE=$@ PLACED_DEF=$(PLACED_DEF) LEFS="$(LEFS)" QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -no_init flow/picture.tcl > $(dir $@)/picture.log 2>&1 \
	  || (tail -20 $(dir $@)/picture.log; exit 1)
