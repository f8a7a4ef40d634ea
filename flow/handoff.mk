# Hand-off views

HANDOFF_DIR ?= $(BUILD_ROOT)/handoff
HANDOFF_SDC_DIR ?= constraints
HANDOFF_THREADS := 4
HANDOFF := HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_SDC_DIR=$(HANDOFF_SDC_DIR) HANDOFF_THREADS=$(HANDOFF_THREADS) \
  bash scripts/handoff/views.sh

.PHONY: handoff handoff-a0 handoff-b0 handoff-compare handoff-m3

handoff: handoff-a0 handoff-b0
	@$(MAKE) --no-print-directory handoff-compare

# A0 from the routed databases of the base flow
handoff-a0:
	@$(HANDOFF) A0 $(BUILD_ROOT)/prop_tile $(BUILD_ROOT)/prop_cluster ""

# B0 from the ECO's databases and its own mode constraints
handoff-b0:
	@$(HANDOFF) B0 $(BUILD_ROOT)/prop_tile_b0 $(BUILD_ROOT)/prop_cluster_b0 .b0

# Compare the tile pins of the two revisions, which the B0 ECO must leave as they are
handoff-compare:
	@if cmp -s $(HANDOFF_DIR)/A0/prop_tile.pins.csv $(HANDOFF_DIR)/B0/prop_tile.pins.csv; then \
	  echo "[handoff] B0 has the tile pin order of A0"; \
	else \
	  diff $(HANDOFF_DIR)/A0/prop_tile.pins.csv $(HANDOFF_DIR)/B0/prop_tile.pins.csv | head -n 20; \
	  echo "[handoff] FAILED: the tile pin order of B0 differs from A0, or a revision is missing"; \
	  exit 1; \
	fi

# The derivative at three mechanisms, from its own build folders and B0's constraints
# Its tile has pins of its own, so its pin order is written and checked but not compared with A0.
handoff-m3:
	@$(HANDOFF) M3 build/m3/prop_tile build/m3/prop_cluster .b0
