# =============================================================================
# signoff.mk : rebuild to GDS, sign-off run and hand-off views
# =============================================================================

# Read after route.mk, whose stages and build folder it uses

SIGNOFF_OUT  ?= build/signoff/full
SIGNOFF_JOBS ?= 4
SIGNOFF_ARGS ?=

# The project's own check targets, run after the sign-off command
SIGNOFF_CHECKS := check_targets scan-shift reset-sim banned_cells

SIGNOFF_MACROS := fakeram7_64x256 fakeram_256x64 fakeram_256x128
MACRO_VIEWS    := $(foreach macro,$(SIGNOFF_MACROS),$(LAYOUT_BUILD)/macro_views/$(macro).lib)
BUMP_SOURCES   := signoff/cuero_lzd_bumps.toml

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
signoff: $(LAYOUT_BUILD)/6_final.gds $(MACRO_VIEWS) bump_sources_check
	status=0; \
	signoff run signoff/cuero_lzd.toml -D build=$(LAYOUT_BUILD) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) \
	  --out $(SIGNOFF_OUT) || status=1; \
	for check in $(SIGNOFF_CHECKS); do $(MAKE) $$check || status=1; done; \
	exit $$status

# SRAM views without power tables, since sign-off adds the specification's
# macro power to the view's own. The early runs read them too.
signoff_early ci-early: $(MACRO_VIEWS)

$(LAYOUT_BUILD)/macro_views/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib $(FLOW_SCRIPTS)/macro_power_view.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) $(FLOW_SCRIPTS)/macro_power_view.py $< $@

# -----------------------------------------------------------------------------
# IR sources
# -----------------------------------------------------------------------------

# The feed points follow the M9 straps, which follow the die. The committed
# file is compared with one written from this layout, so a stale bump map
# stops the run before the IR figure is read.
$(LAYOUT_BUILD)/bump_sources.toml: $(LAYOUT_BUILD)/2_3_pdn.odb $(FLOW_SCRIPTS)/bump_sources.tcl
	BUMP_DATABASE=$< BUMP_OUTPUT=$@ $(LAYOUT_OPENROAD) -no_splash -log $(LAYOUT_BUILD)/logs/bump_sources.log \
	  -exit $(FLOW_SCRIPTS)/bump_sources.tcl

bump_sources: $(LAYOUT_BUILD)/bump_sources.toml
	cp $< $(BUMP_SOURCES)

bump_sources_check: $(LAYOUT_BUILD)/bump_sources.toml
	@if cmp -s $< $(BUMP_SOURCES); then echo "bump_sources_check: PASS"; else \
	  diff $(BUMP_SOURCES) $< | head -5; \
	  echo "bump_sources_check: FAIL, $(BUMP_SOURCES) does not follow this layout's straps (make bump_sources)"; \
	  exit 1; fi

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

.PHONY: signoff handoff bump_sources bump_sources_check
