# =============================================================================
# spares.mk : spare cell and metal revision check
# =============================================================================

# The final database unless another is named. With SPARE_REFERENCE set, every spare, tie and revision
# cell must keep its master, origin and orientation from that database, as the kit update ECO's must
# from the closed one. SPARE_USED lists the spares that a metal-only ECO has connected, and
# SPARE_REVISION the revision that the tie cells must encode.
SPARE_DATABASE  ?= $(LAYOUT_BUILD)/6_final.odb
SPARE_REFERENCE ?=
SPARE_USED      ?=
SPARE_REVISION  ?= 0
SPARE_LOG       ?= check_spares

.PHONY: check_spares

check_spares:
	@mkdir -p $(LAYOUT_BUILD)/logs
	SPARE_DATABASE=$(SPARE_DATABASE) SPARE_REFERENCE=$(SPARE_REFERENCE) SPARE_USED='$(SPARE_USED)' \
	SPARE_REVISION=$(SPARE_REVISION) $(LAYOUT_OPENROAD) -log $(LAYOUT_BUILD)/logs/$(SPARE_LOG).log \
	  -exit $(FLOW_SCRIPTS)/check_spares.tcl
