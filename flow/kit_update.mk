# =============================================================================
# kit_update.mk : late kit update platform and banned-cell counts
# =============================================================================

KIT_UPDATE_BUILD    ?= build/kit_update
KIT_UPDATE_PLATFORM := $(KIT_UPDATE_BUILD)/asap7
KIT_UPDATE_REPORT   := $(KIT_UPDATE_BUILD)/kit_update.rpt

# -----------------------------------------------------------------------------
# The update
# -----------------------------------------------------------------------------

# Banned cells by name without the library suffix: the smallest XOR and XNOR,
# the AOI and OAI gates of five or more inputs, and the latches
export KIT_BANNED_CELLS := XOR2xp5 XNOR2xp5 \
                           AOI221x* AOI222x* AOI311x* AOI32x* AOI321x* AOI322x* AOI33x* AOI331x* AOI332x* AOI333x* \
                           OAI221x* OAI222x* OAI311x* OAI32x* OAI321x* OAI322x* OAI33x* OAI331x* OAI332x* OAI333x* \
                           A2O1A1O1Ixp25 DHLx* DLLx*

# Wire capacitance factor by layer
KIT_CAPACITANCE_SCALE := M1:1.10 M2:1.10 M3:1.10 M4:1.06 M5:1.06 M6:1.06 M7:1.06

# -----------------------------------------------------------------------------
# Updated platform
# -----------------------------------------------------------------------------

# Every kit file is linked, and the Liberty and LEF views that hold banned
# cells, setRC.tcl and the extraction rules are written anew. The report is
# written only when the result has been checked.
$(KIT_UPDATE_REPORT): flow/scripts/kit_update.py flow/kit_update.mk
	@test -d "$(FLOW_HOME)/platforms/asap7" || { echo "kit_update: no kit at FLOW_HOME=$(FLOW_HOME)"; exit 1; }
	@mkdir -p $(KIT_UPDATE_BUILD)
	python3 flow/scripts/kit_update.py --kit $(FLOW_HOME)/platforms/asap7 --out $(KIT_UPDATE_PLATFORM) \
	  --banned '$(KIT_BANNED_CELLS)' --capacitance '$(KIT_CAPACITANCE_SCALE)' --report $@

# -----------------------------------------------------------------------------
# Banned instances
# -----------------------------------------------------------------------------

# Counts by cell type on any database; the ECO's database must hold none
export BANNED_DATABASE ?= $(LAYOUT_BUILD)/6_final.odb

banned_cells:
	openroad -threads 1 -no_init -exit flow/scripts/banned_cells.tcl

banned_cells_none:
	BANNED_CELLS_LIMIT=0 openroad -threads 1 -no_init -exit flow/scripts/banned_cells.tcl

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

.PHONY: kit_update banned_cells banned_cells_none

kit_update: $(KIT_UPDATE_REPORT)
