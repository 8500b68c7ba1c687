# =============================================================================
# spares.mk : spare cell and metal revision checks
# =============================================================================

# Read after layout.mk, kit_update.mk and eco.mk, whose build folders, reach
# settings and banned cells it uses. The groups file is always the closed
# flow's, since no later stage places spares.
SPARE_DATABASE  ?= $(LAYOUT_BUILD)/6_final.odb
SPARE_GROUPS    ?= $(LAYOUT_BUILD)/spare_groups.tsv
SPARE_REFERENCE ?=
SPARE_USED      ?=
SPARE_REVISION  ?= 0
SPARE_LOG       ?= $(LAYOUT_BUILD)/logs/check_spares.log

SPARE_OPENROAD = SPARE_DATABASE=$(SPARE_DATABASE) SPARE_FILE=$(SPARE_GROUPS) \
                 SPARE_REFERENCE=$(SPARE_REFERENCE) SPARE_USED='$(SPARE_USED)' SPARE_REVISION=$(SPARE_REVISION) \
                 $(LAYOUT_OPENROAD) -log $(SPARE_LOG) -exit $(FLOW_SCRIPTS)/check_spares.tcl

.PHONY: check_spares check_spares_eco

# -----------------------------------------------------------------------------
# Closed database
# -----------------------------------------------------------------------------

check_spares:
	@mkdir -p $(dir $(SPARE_LOG))
	$(SPARE_OPENROAD)

# -----------------------------------------------------------------------------
# Kit update ECO
# -----------------------------------------------------------------------------

# The ECO may touch no spare, tie or revision cell, so each keeps its master,
# origin and orientation from the closed database
check_spares_eco: SPARE_DATABASE  = $(ECO_BUILD)/6_final.odb
check_spares_eco: SPARE_REFERENCE = $(ECO_START)
check_spares_eco: SPARE_LOG       = $(ECO_BUILD)/logs/check_spares.log
check_spares_eco:
	@mkdir -p $(dir $(SPARE_LOG))
	$(SPARE_OPENROAD)
