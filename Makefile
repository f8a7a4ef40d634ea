# prop_cluster implementation

LEVEL ?= prop_tile
NUM_THREADS ?= 4
RTL_DIR ?= rtl

# The product: a0 is the released configuration at two relaxation mechanisms, m3 the derivative at
# three. Each product has its own build folders, and the derivative's settings add to the level's
# own in flow/settings/LEVEL_PRODUCT.tcl. The derivative takes B0's corrected margins from the start.
PRODUCT ?= a0
ifeq ($(PRODUCT),a0)
PROP_MECHANISMS ?= 2
BUILD_ROOT ?= build
PRODUCT_SETTINGS :=
FLOW_SDC := constraints/$(LEVEL).flow.sdc
else ifeq ($(PRODUCT),m3)
PROP_MECHANISMS := 3
BUILD_ROOT ?= build/m3
PRODUCT_SETTINGS := flow/settings/$(LEVEL)_m3.tcl
FLOW_SDC := constraints/$(LEVEL).flow.b0.sdc
else
$(error PRODUCT is a0 or m3, not $(PRODUCT))
endif

export FLOW_HOME ?= /opt/orfs/flow
export LEVEL PRODUCT PROP_MECHANISMS NUM_THREADS PRODUCT_SETTINGS

BUILD_DIR := $(BUILD_ROOT)/$(LEVEL)
BLOCK_VIEW_DIR := $(BUILD_ROOT)/prop_tile
include flow/$(LEVEL).mk
GLOBAL_PLACE_SCRIPT ?= flow/global_place.tcl
# A product's own swap stage, flow/eco_swap_LEVEL_PRODUCT.tcl, takes the place of the level's
ECO_SWAP_SCRIPT ?= $(firstword $(wildcard flow/eco_swap_$(LEVEL)_$(PRODUCT).tcl flow/eco_swap_$(LEVEL).tcl))
# A product's own slew repair on the global routes, flow/global_route_repair_LEVEL_PRODUCT.tcl, ends
# the tree stage where it exists
GR_REPAIR_SCRIPT ?= $(wildcard flow/global_route_repair_$(LEVEL)_$(PRODUCT).tcl)
export BUILD_DIR BLOCK_VIEW_DIR RTL_FILES MACRO_NAMES BLOCK_NAMES

export FLOW_SDC

SETTINGS := flow/kit.tcl flow/settings/outline.tcl flow/settings/$(LEVEL).tcl $(PRODUCT_SETTINGS) flow/$(LEVEL).mk
SESSION := flow/open.tcl $(SETTINGS) $(FLOW_SDC)
STAMP := flow/stamp.sh
STAMPS := $(BUILD_DIR)/stamps
LOGS := $(BUILD_DIR)/logs
BLOCK_VIEWS := $(foreach block,$(BLOCK_NAMES),$(BLOCK_VIEW_DIR)/$(block).lef \
  $(BLOCK_VIEW_DIR)/$(block)_slow.lib $(BLOCK_VIEW_DIR)/$(block)_fast.lib)
BLOCK_GDS := $(if $(BLOCK_NAMES),$(BLOCK_VIEW_DIR)/6_final.gds)

# Run one stage with its log and run time: $(call stage,NAME,COMMAND)
define stage
	@mkdir -p $(LOGS)
	@echo "[$(LEVEL)] $(1) started"
	@start=$$(date +%s); \
	$(2) > $(LOGS)/$(1).log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "$(1) $$seconds s" >> $(BUILD_DIR)/runtimes.txt; \
	if [ $$status -ne 0 ]; then \
	  tail -n 25 $(LOGS)/$(1).log; \
	  echo "[$(LEVEL)] $(1) FAILED after $$seconds s, log in $(LOGS)/$(1).log"; \
	  exit 1; \
	fi; \
	echo "[$(LEVEL)] $(1) done in $$seconds s"
endef

.PHONY: all synth floorplan pdn global_place place scan cts route eco finish abstract image image-routed pictures readme-image ci-place floorplan-mechanisms signoff test clean FORCE

all: place

synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
pdn: $(BUILD_DIR)/3_pdn.odb
global_place: $(BUILD_DIR)/4_1_global_place.odb
place: $(BUILD_DIR)/4_place.odb
scan: $(BUILD_DIR)/4_2_scan.odb
cts: $(BUILD_DIR)/5_1_cts.odb
route: $(BUILD_DIR)/5_2_route.odb
eco: $(BUILD_DIR)/5_3_eco.odb
finish: $(BUILD_DIR)/6_final.gds

# Synthesis
$(STAMPS)/synth: FORCE
	@$(STAMP) $@ flow/synth.tcl $(SETTINGS) $(RTL_FILES) -- PROP_MECHANISMS=$(PROP_MECHANISMS)

$(BUILD_DIR)/1_synth.v: $(STAMPS)/synth
	$(call stage,1_synth,yosys -c flow/synth.tcl)

# Floorplan
$(STAMPS)/floorplan: $(BUILD_DIR)/1_synth.v $(BLOCK_VIEWS) FORCE
	@$(STAMP) $@ flow/floorplan.tcl flow/floorplan_$(LEVEL).tcl $(SESSION) \
	  $(BUILD_DIR)/1_synth.v $(BLOCK_VIEWS)

$(BUILD_DIR)/2_floorplan.odb: $(STAMPS)/floorplan
	$(call stage,2_floorplan,openroad -no_init -no_splash -exit flow/floorplan.tcl)

# Power grid
$(STAMPS)/pdn: $(BUILD_DIR)/2_floorplan.odb FORCE
	@$(STAMP) $@ flow/pdn.tcl $(SESSION) $(BUILD_DIR)/2_floorplan.odb

$(BUILD_DIR)/3_pdn.odb: $(STAMPS)/pdn
	$(call stage,3_pdn,openroad -no_init -no_splash -exit flow/pdn.tcl)

# Global placement
$(STAMPS)/global_place: $(BUILD_DIR)/3_pdn.odb FORCE
	@$(STAMP) $@ $(GLOBAL_PLACE_SCRIPT) $(SESSION) $(BUILD_DIR)/3_pdn.odb

$(BUILD_DIR)/4_1_global_place.odb: $(STAMPS)/global_place
	$(call stage,4_1_global_place,openroad -no_init -no_splash -exit $(GLOBAL_PLACE_SCRIPT))

# Repair and detailed placement
$(STAMPS)/place: $(BUILD_DIR)/4_1_global_place.odb FORCE
	@$(STAMP) $@ flow/place.tcl $(SESSION) $(BUILD_DIR)/4_1_global_place.odb

$(BUILD_DIR)/4_place.odb: $(STAMPS)/place
	$(call stage,4_place,openroad -no_init -no_splash -exit flow/place.tcl)

# Scan stitching
$(STAMPS)/scan: $(BUILD_DIR)/4_place.odb FORCE
	@$(STAMP) $@ $(SCAN_SCRIPT) $(SESSION) $(BUILD_DIR)/4_place.odb

$(BUILD_DIR)/4_2_scan.odb: $(STAMPS)/scan
	$(call stage,4_2_scan,openroad -no_init -no_splash -exit $(SCAN_SCRIPT))

# Clock tree and timing repair
$(STAMPS)/cts: $(BUILD_DIR)/4_2_scan.odb FORCE
	@$(STAMP) $@ flow/cts.tcl $(wildcard flow/cts_$(LEVEL).tcl) $(GR_REPAIR_SCRIPT) $(SESSION) $(BUILD_DIR)/4_2_scan.odb

$(BUILD_DIR)/5_1_cts.odb: $(STAMPS)/cts
	$(call stage,5_1_cts,openroad -no_init -no_splash -exit flow/cts.tcl)
	$(if $(GR_REPAIR_SCRIPT),$(call stage,5_1_gr_repair,openroad -no_init -no_splash -exit $(GR_REPAIR_SCRIPT)))

# Global and detailed routing, antennas and fill
$(STAMPS)/route: $(BUILD_DIR)/5_1_cts.odb FORCE
	@$(STAMP) $@ flow/route.tcl $(SESSION) $(BUILD_DIR)/5_1_cts.odb

$(BUILD_DIR)/5_2_route.odb: $(STAMPS)/route
	$(call stage,5_2_route,openroad -no_init -no_splash -exit flow/route.tcl)

# Post-route hold ECO
$(STAMPS)/eco: $(BUILD_DIR)/5_2_route.odb FORCE
	@$(STAMP) $@ flow/eco_find.tcl flow/eco.tcl $(ECO_SWAP_SCRIPT) $(SESSION) $(BUILD_DIR)/5_2_route.odb

$(BUILD_DIR)/5_3_eco.odb: $(STAMPS)/eco
	$(call stage,5_3_eco_find,openroad -no_init -no_splash -exit flow/eco_find.tcl)
	$(call stage,5_3_eco,openroad -no_init -no_splash -exit flow/eco.tcl)
	$(if $(ECO_SWAP_SCRIPT),$(call stage,5_3_eco_swap,openroad -no_init -no_splash -exit $(ECO_SWAP_SCRIPT)))

# Final database, netlist, reports and GDS
$(STAMPS)/finish: $(BUILD_DIR)/5_3_eco.odb $(BLOCK_GDS) FORCE
	@$(STAMP) $@ flow/finish.tcl flow/gds.sh $(SESSION) $(BUILD_DIR)/5_3_eco.odb $(BLOCK_GDS)

$(BUILD_DIR)/6_final.odb: $(STAMPS)/finish
	$(call stage,6_final,openroad -no_init -no_splash -exit flow/finish.tcl)

$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/6_final.odb
	$(call stage,6_gds,sh flow/gds.sh)

# Abstract of the tile, one session for each corner
# It comes from the routed tile. CI takes it from the placed and stitched tile
# (ABSTRACT_SOURCE=4_2_scan), which serves the top's floorplan and early run but not its timing.
ABSTRACT_SOURCE ?= 6_final
export ABSTRACT_SOURCE
ABSTRACT_INPUTS := $(BUILD_DIR)/$(ABSTRACT_SOURCE).odb $(if $(filter 6_final,$(ABSTRACT_SOURCE)),$(BUILD_DIR)/6_final.spef)

$(STAMPS)/abstract: $(ABSTRACT_INPUTS) FORCE
	@$(STAMP) $@ flow/abstract.tcl $(SESSION) $(ABSTRACT_INPUTS) -- $(ABSTRACT_SOURCE)

$(BUILD_DIR)/$(LEVEL).lef: $(STAMPS)/abstract
	$(call stage,5_abstract_slow,env CORNERS=slow openroad -no_init -no_splash -exit flow/abstract.tcl)
	$(call stage,5_abstract_fast,env CORNERS=fast openroad -no_init -no_splash -exit flow/abstract.tcl)
	$(call stage,5_abstract_typical,env CORNERS=typical openroad -no_init -no_splash -exit flow/abstract.tcl)

abstract: $(BUILD_DIR)/$(LEVEL).lef

# The top reads the tile as a hardened macro
# Views from elsewhere (BLOCK_VIEW_DIR on the command line) are read as they are.
ifneq ($(BLOCK_NAMES),)
ifneq ($(origin BLOCK_VIEW_DIR),command line)
$(BLOCK_VIEWS) &: FORCE
	@$(MAKE) --no-print-directory LEVEL=prop_tile abstract

$(BLOCK_GDS): FORCE
	@$(MAKE) --no-print-directory LEVEL=prop_tile finish
endif
endif

# Layout pictures of the placed and the routed level
image: $(BUILD_DIR)/reports/4_place.png
image-routed: $(BUILD_DIR)/reports/6_final.png

$(BUILD_DIR)/reports/%.png: $(BUILD_DIR)/%.odb flow/image.tcl
	$(call stage,image_$*,env QT_QPA_PLATFORM=offscreen IMAGE_STAGE=$* openroad -no_init -no_splash -exit flow/image.tcl)

# Pictures for the documents, committed: make pictures LEVEL=...
# The derivative's pictures take the product in their names.
IMAGE_NAME := $(LEVEL)$(if $(filter-out a0,$(PRODUCT)),_$(PRODUCT))
pictures: $(BUILD_DIR)/reports/4_place.png $(BUILD_DIR)/reports/6_final.png
	mkdir -p doc/images
	convert $(BUILD_DIR)/reports/4_place.png -resize 900x -colors 64 doc/images/$(IMAGE_NAME)_placed.png
	convert $(BUILD_DIR)/reports/6_final.png -resize 900x -colors 64 doc/images/$(IMAGE_NAME)_routed.png

# README picture, committed
readme-image: $(BUILD_DIR)/reports/6_final.png
	mkdir -p doc/images
	convert $< -resize 480x -colors 64 doc/images/readme_$(IMAGE_NAME).png

# CI: the tile through scan stitching, with its abstract from the stitched tile for the top
# The placed tile's scan outputs are still tied, so that the top's scan inputs behind them would
# be unconstrained in its early run.
ci-place:
	@$(MAKE) --no-print-directory LEVEL=prop_tile ABSTRACT_SOURCE=4_2_scan scan abstract

# The tile floorplan at every number of relaxation mechanisms, each derived from its synthesis
DERIVED_SETTINGS := flow/settings/prop_tile_derived.tcl
floorplan-mechanisms:
	@for mechanisms in 1 2 3; do \
	  $(MAKE) --no-print-directory LEVEL=prop_tile PROP_MECHANISMS=$$mechanisms PRODUCT_SETTINGS=$(DERIVED_SETTINGS) \
	    BUILD_ROOT=$(BUILD_ROOT)/prop_tile/mechanisms_$$mechanisms floorplan || exit 1; \
	done

# CI: the tile through scan stitching at PROP_MECHANISMS, in the folder of floorplan-mechanisms
.PHONY: ci-mechanisms
ci-mechanisms:
	@$(MAKE) --no-print-directory LEVEL=prop_tile PRODUCT_SETTINGS=$(DERIVED_SETTINGS) \
	  BUILD_ROOT=$(BUILD_ROOT)/prop_tile/mechanisms_$(PROP_MECHANISMS) scan

# Both levels to GDS, the sign-off command and the project's own checks (hours)
signoff:
	bash scripts/signoff.sh

# Project checks, as CI runs them
test:
	bash tests/run_ci.sh

clean:
	rm -rf $(BUILD_DIR)

# B0 ECO and hand-off views
-include eco/b0.mk
-include flow/handoff.mk

FORCE:
