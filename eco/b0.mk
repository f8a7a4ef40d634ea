# B0 ECO

# B0 works on the routed A0 level as it stands in BUILD_ROOT. The ECO's stamp hashes A0's database
# and SPEF, so the ECO runs again when they change, but make b0 never rebuilds A0 itself. A0's stamps
# name their files by path, and a rebuild of A0 from a build folder named otherwise would take hours.
B0_DIR := $(BUILD_ROOT)/$(LEVEL)_b0
B0_STAMPS := $(B0_DIR)/stamps
B0_LOGS := $(B0_DIR)/logs
B0_SDC := constraints/$(LEVEL).flow.b0.sdc
B0_BLOCK_VIEW_DIR ?= $(BUILD_ROOT)/prop_tile_b0
B0_CORNERS := slow typical fast
# A partition's ECO keeps its routing within A0's abstract, so it reads that too
A0_ROUTED := $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.spef $(if $(BLOCK_NAMES),,$(BUILD_DIR)/$(LEVEL).lef)
B0_SESSION := flow/open.tcl $(SETTINGS) $(B0_SDC) $(FLOW_SDC) constraints/$(LEVEL).tcl \
  constraints/margins.tcl constraints/margins_b0.tcl
B0_BLOCK_VIEWS := $(foreach block,$(BLOCK_NAMES),$(B0_BLOCK_VIEW_DIR)/$(block).lef \
  $(foreach corner,$(B0_CORNERS),$(B0_BLOCK_VIEW_DIR)/$(block)_$(corner).lib))
B0_BLOCK_GDS := $(if $(BLOCK_NAMES),$(B0_BLOCK_VIEW_DIR)/6_final.gds)
B0_ENV := env BUILD_DIR=$(B0_DIR) A0_DIR=$(BUILD_DIR) FLOW_SDC=$(B0_SDC) BLOCK_VIEW_DIR=$(B0_BLOCK_VIEW_DIR)

# Run one B0 stage with its log and run time: $(call b0_stage,NAME,COMMAND)
define b0_stage
	@mkdir -p $(B0_LOGS)
	@echo "[$(LEVEL) B0] $(1) started"
	@start=$$(date +%s); \
	$(2) > $(B0_LOGS)/$(1).log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "$(1) $$seconds s" >> $(B0_DIR)/runtimes.txt; \
	if [ $$status -ne 0 ]; then \
	  tail -n 25 $(B0_LOGS)/$(1).log; \
	  echo "[$(LEVEL) B0] $(1) FAILED after $$seconds s, log in $(B0_LOGS)/$(1).log"; \
	  exit 1; \
	fi; \
	echo "[$(LEVEL) B0] $(1) done in $$seconds s"
endef

.PHONY: b0

b0: $(B0_DIR)/6_final.gds $(B0_DIR)/6_final.odb $(if $(BLOCK_NAMES),,$(B0_DIR)/$(LEVEL).lef)

# Repair slew and hold on the routed level
# stamp.sh stops on a missing input, which names the A0 file that is not there yet.
$(B0_STAMPS)/eco: $(B0_BLOCK_VIEWS) FORCE
	@$(STAMP) $@ eco/b0.tcl eco/figures.tcl eco/b0_extract.tcl eco/b0_swap.tcl $(B0_SESSION) \
	  $(A0_ROUTED) $(B0_BLOCK_VIEWS)

$(B0_DIR)/5_3_eco.odb: $(B0_STAMPS)/eco
	$(call b0_stage,5_3_b0_eco,$(B0_ENV) CORNERS="$(B0_CORNERS)" openroad -no_init -no_splash -exit eco/b0.tcl)
	$(call b0_stage,5_3_b0_extract,$(B0_ENV) openroad -no_init -no_splash -exit eco/b0_extract.tcl)
	$(call b0_stage,5_3_b0_swap,$(B0_ENV) CORNERS="$(B0_CORNERS)" openroad -no_init -no_splash -exit eco/b0_swap.tcl)

# Write the final database, netlist and SPEF, then the table of touched instances
$(B0_STAMPS)/finish: $(B0_DIR)/5_3_eco.odb FORCE
	@$(STAMP) $@ flow/finish.tcl eco/b0_table.tcl eco/figures.tcl $(B0_SESSION) $(B0_DIR)/5_3_eco.odb

$(B0_DIR)/6_final.odb: $(B0_STAMPS)/finish
	$(call b0_stage,6_b0_final,$(B0_ENV) openroad -no_init -no_splash -exit flow/finish.tcl)
	$(call b0_stage,6_b0_table,$(B0_ENV) CORNERS="$(B0_CORNERS)" openroad -no_init -no_splash -exit eco/b0_table.tcl)

# Merge the cells and the B0 tile into the GDS
$(B0_STAMPS)/gds: $(B0_DIR)/6_final.odb $(B0_BLOCK_GDS) FORCE
	@$(STAMP) $@ flow/gds.sh $(B0_DIR)/6_final.odb $(B0_BLOCK_VIEWS) $(B0_BLOCK_GDS)

$(B0_DIR)/6_final.gds: $(B0_STAMPS)/gds
	$(call b0_stage,6_b0_gds,$(B0_ENV) sh flow/gds.sh)

# Write the abstract, one session for each corner
B0_ABSTRACT := ABSTRACT_SOURCE=6_final openroad -no_init -no_splash -exit flow/abstract.tcl

$(B0_STAMPS)/abstract: $(B0_DIR)/6_final.odb FORCE
	@$(STAMP) $@ flow/abstract.tcl $(B0_SESSION) $(B0_DIR)/6_final.odb $(B0_DIR)/6_final.spef

$(B0_DIR)/$(LEVEL).lef: $(B0_STAMPS)/abstract
	$(call b0_stage,6_b0_abstract_slow,$(B0_ENV) CORNERS=slow $(B0_ABSTRACT))
	$(call b0_stage,6_b0_abstract_fast,$(B0_ENV) CORNERS=fast $(B0_ABSTRACT))
	$(call b0_stage,6_b0_abstract_typical,$(B0_ENV) CORNERS=typical $(B0_ABSTRACT))

# Build the B0 tile for the top, unless its views are named on the command line
ifneq ($(BLOCK_NAMES),)
ifneq ($(origin B0_BLOCK_VIEW_DIR),command line)
$(B0_BLOCK_VIEWS) $(B0_BLOCK_GDS) &: FORCE
	@$(MAKE) --no-print-directory LEVEL=prop_tile b0
endif
endif
