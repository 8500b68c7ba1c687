# =============================================================================
# signoff.mk : rebuild to GDS, sign-off run and hand-off views
# =============================================================================

# Read after route.mk, whose stages and build folder it uses

SIGNOFF_OUT ?= build/signoff/full

# The project's own check targets, run after the sign-off command
SIGNOFF_CHECKS := check_targets scan-shift reset-sim banned_cells

HANDOFF         := $(LAYOUT_BUILD)/handoff
HANDOFF_CORNERS := SS FF
HANDOFF_OPENROAD = openroad -threads $(THREADS) -no_init -no_splash

export HANDOFF
export HANDOFF_MODE_SDC := constraints/func.sdc
export HANDOFF_SDC      := $(HANDOFF)/model.sdc

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

# Every stage from synthesis to GDS is rebuilt where its inputs changed, which
# from a clean checkout is all of them. A failing check does not stop the
# others; the target fails at the end if any did.
signoff: $(LAYOUT_BUILD)/6_final.gds
	status=0; \
	signoff run signoff/cuero_lzd.toml --out $(SIGNOFF_OUT) || status=1; \
	for check in $(SIGNOFF_CHECKS); do $(MAKE) $$check || status=1; done; \
	exit $$status

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------

HANDOFF_VIEWS := $(HANDOFF)/cuero_lzd.lef $(HANDOFF)/cuero_lzd.sdc $(HANDOFF)/cuero_lzd.v $(HANDOFF)/cuero_lzd.gds \
                 $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/cuero_lzd_$(corner).lib $(HANDOFF)/cuero_lzd_$(corner).spef)

handoff: $(HANDOFF_VIEWS)

$(HANDOFF)/cuero_lzd.lef $(HANDOFF)/cuero_lzd.sdc &: $(LAYOUT_BUILD)/6_final.odb $(LAYOUT_BUILD)/6_final.spef \
                                                  $(FLOW_SCRIPTS)/handoff_abstract.tcl $(HANDOFF_MODE_SDC)
	@mkdir -p $(HANDOFF)
	$(HANDOFF_OPENROAD) -log $(LAYOUT_BUILD)/logs/handoff_abstract.log -exit $(FLOW_SCRIPTS)/handoff_abstract.tcl

# write_timing_model counts the clock port's driving cell into every arc, so
# the models are written from the functional constraints without it
$(HANDOFF_SDC): $(HANDOFF_MODE_SDC)
	@mkdir -p $(HANDOFF)
	grep -v '^set_driving_cell' $< > $@

$(HANDOFF)/cuero_lzd_%.lib: $(LAYOUT_BUILD)/6_final.odb $(LAYOUT_BUILD)/6_final.spef $(HANDOFF_SDC) \
                            $(FLOW_SCRIPTS)/handoff_model.tcl
	HANDOFF_CORNER=$* $(HANDOFF_OPENROAD) -log $(LAYOUT_BUILD)/logs/handoff_$*.log -exit $(FLOW_SCRIPTS)/handoff_model.tcl

# The kit has one extraction rule set, so both corners take the same SPEF
$(HANDOFF)/cuero_lzd_%.spef: $(LAYOUT_BUILD)/6_final.spef
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/cuero_lzd.v: $(LAYOUT_BUILD)/6_final.v
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/cuero_lzd.gds: $(LAYOUT_BUILD)/6_final.gds
	@mkdir -p $(HANDOFF)
	cp $< $@

.PHONY: signoff handoff
