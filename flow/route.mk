# =============================================================================
# route.mk : clock tree and global routing stages after placement
# =============================================================================

# Read after layout.mk, whose build folder, SDC, thread count, routing layers
# and stage input rule it shares

# -----------------------------------------------------------------------------
# Settings by stage
# -----------------------------------------------------------------------------

# Clock tree
export CTS_BUFFER           := BUFx12_ASAP7_75t_L
export CTS_CLUSTER_SIZE     := 20
export CTS_CLUSTER_DIAMETER := 50
export CTS_SRAM_BUFFER      := BUFx4_ASAP7_75t_L

# Repair after the tree, times in ps
export SETUP_REPAIR_TNS    := 0
export SETUP_REPAIR_PASSES := 100
export HOLD_MARGIN         := 15

# Global routing: capacity kept back on each layer, from M2 to M7
export ROUTING_ADJUSTMENTS := 0.45 0.30 0.20 0.10 0.05 0.10

# -----------------------------------------------------------------------------
# Stage inputs
# -----------------------------------------------------------------------------

INPUTS_4_cts    := $(LAYOUT_COMMON) $(LAYOUT_SDC) $(FLOW_SCRIPTS)/cts.tcl
SETTINGS_4_cts   = $(CTS_BUFFER) $(CTS_CLUSTER_SIZE) $(CTS_CLUSTER_DIAMETER) $(CTS_SRAM_BUFFER) $(SETUP_REPAIR_TNS) \
                   $(SETUP_REPAIR_PASSES) $(HOLD_MARGIN) $(SETTINGS_3_1_gpl)

INPUTS_5_1_grt  := $(LAYOUT_COMMON) $(LAYOUT_SDC) $(FLOW_SCRIPTS)/global_route.tcl
SETTINGS_5_1_grt = $(ROUTING_ADJUSTMENTS) $(SETTINGS_3_1_gpl)

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------

$(LAYOUT_BUILD)/4_cts.odb: $(LAYOUT_BUILD)/3_place.odb $(LAYOUT_BUILD)/4_cts.inputs
	$(LAYOUT_OPENROAD) -log $(LAYOUT_BUILD)/logs/4_cts.log -exit $(FLOW_SCRIPTS)/cts.tcl
	@if grep -E "WARNING STA-[0-9]+.*not found" $(LAYOUT_BUILD)/logs/4_cts.log; then \
	  echo "cts: the constraints name objects that do not exist"; rm -f $@; exit 1; fi

$(LAYOUT_BUILD)/5_1_grt.odb: $(LAYOUT_BUILD)/4_cts.odb $(LAYOUT_BUILD)/5_1_grt.inputs
	$(LAYOUT_OPENROAD) -log $(LAYOUT_BUILD)/logs/5_1_grt.log -exit $(FLOW_SCRIPTS)/global_route.tcl

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

.PHONY: cts grt

cts: $(LAYOUT_BUILD)/4_cts.odb

grt: $(LAYOUT_BUILD)/5_1_grt.odb
