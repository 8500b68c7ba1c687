# =============================================================================
# signoff.mk : rebuild to GDS, sign-off run and hand-off views
# =============================================================================

# Read after route.mk, whose stages and build folder it uses

SIGNOFF_OUT     ?= build/signoff/full
SIGNOFF_ECO_OUT ?= build/signoff/eco
SIGNOFF_JOBS    ?= 4
SIGNOFF_ARGS    ?=

# The project's own checks, run after the sign-off command on each final
# database. On the ECO's database the floorplan check compares the macros
# with the closed floorplan, the chains are those stitched in the closed
# flow, and no banned instance may remain.
SIGNOFF_CHECKS     := check_targets scan-shift reset-sim banned_cells reserve_report check_spares
SIGNOFF_ECO_CHECKS := check_targets scan-shift banned_cells_none reserve_report check_spares_eco
SIGNOFF_ECO_VARS    = CHECK_DATABASE=$(ECO_BUILD)/6_final.odb CHECK_LOG=check_targets_eco \
                      RESERVE_SOURCE=$(ECO_BUILD)/6_final \
                      SCAN_NETLIST=$(ECO_BUILD)/6_final.v CHECKS_BUILD=$(BUILD)/checks_sim_eco \
                      BANNED_DATABASE=$(ECO_BUILD)/6_final.odb

# On a metal-only ECO's database the checks are those of the kit update ECO,
# and the spares used and the revision are those of the change
SIGNOFF_METAL_OUT    ?= build/signoff/metal
SIGNOFF_METAL_CHECKS := check_targets scan-shift banned_cells_none reserve_report check_spares
SIGNOFF_METAL_VARS    = CHECK_DATABASE=$(METAL_BUILD)/6_final.odb CHECK_LOG=check_targets_metal \
                        RESERVE_SOURCE=$(METAL_BUILD)/6_final \
                        SCAN_NETLIST=$(METAL_BUILD)/6_final.v CHECKS_BUILD=$(BUILD)/checks_sim_metal \
                        BANNED_DATABASE=$(METAL_BUILD)/6_final.odb \
                        SPARE_DATABASE=$(METAL_BUILD)/6_final.odb SPARE_LOG=$(METAL_BUILD)/logs/check_spares.log

SIGNOFF_MACROS := fakeram7_64x256 fakeram_256x64 fakeram_256x128
MACRO_VIEWS    := $(foreach macro,$(SIGNOFF_MACROS),$(LAYOUT_BUILD)/macro_views/$(macro).lib)
BUMP_SOURCES   := signoff/cuero_lzd_bumps.toml

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

# Both configurations: the closed design against the kit, and the kit update
# ECO on the closed database. Every stage from synthesis to GDS, and the ECO's
# stages, are rebuilt where their inputs changed, which from a clean checkout
# is all of them. The closed design's sign-off runs beside the ECO round. A
# failing check does not stop the others; the target fails at the end if any
# did. The metal-only revision change (signoff_metal) needs a production
# database and its committed digest, so it runs on its own.
signoff:
	$(MAKE) -k -j 2 signoff_closed signoff_eco

# Every stage from synthesis to GDS is rebuilt where its inputs changed
signoff_closed: $(LAYOUT_BUILD)/6_final.gds $(MACRO_VIEWS) bump_sources_check
	status=0; \
	signoff run signoff/cuero_lzd.toml -D build=$(LAYOUT_BUILD) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) \
	  --out $(SIGNOFF_OUT) || status=1; \
	for check in $(SIGNOFF_CHECKS); do $(MAKE) $$check || status=1; done; \
	exit $$status

# The ECO's round runs on the closed final database, which make builds first
signoff_eco: eco $(MACRO_VIEWS) bump_sources_check
	status=0; \
	signoff run signoff/cuero_lzd_eco.toml -D build=$(ECO_BUILD) -D closed=$(LAYOUT_BUILD) \
	  -D kit=$(KIT_UPDATE_PLATFORM) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(SIGNOFF_ECO_OUT) || status=1; \
	for check in $(SIGNOFF_ECO_CHECKS); do $(MAKE) $$check $(SIGNOFF_ECO_VARS) || status=1; done; \
	exit $$status

# The revision change of the metal-only flow on the ECO's final database, the
# production base, once its start matches the committed digest. The revision
# that the spare check expects is the one that the change's bench expects.
signoff_metal: eco $(MACRO_VIEWS) bump_sources_check
	$(MAKE) metal_eco
	status=0; \
	signoff run signoff/cuero_lzd_metal.toml -D build=$(METAL_BUILD) -D design_file=$(METAL_CHANGE)/design.json \
	  -D production=$(ECO_BUILD) -D closed=$(LAYOUT_BUILD) -D kit=$(KIT_UPDATE_PLATFORM) \
	  -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(SIGNOFF_METAL_OUT) || status=1; \
	revision=$$($(PYTHON_EXE) -c "import json, sys; print(json.load(open(sys.argv[1]))['bench']['defines']['METAL_REVISION_EXPECTED'])" \
	  $(METAL_CHANGE)/design.json) || exit 1; \
	test -f $(METAL_BUILD)/spares_used.txt || { echo "signoff_metal: no spares_used.txt"; exit 1; }; \
	for check in $(SIGNOFF_METAL_CHECKS); do \
	  $(MAKE) $$check $(SIGNOFF_METAL_VARS) SPARE_REVISION=$$revision SPARE_USED="$$(cat $(METAL_BUILD)/spares_used.txt)" \
	    || status=1; \
	done; \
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

# The views come from the kit update ECO's final database, which make builds
# with the closed one first; HANDOFF_SOURCE (a path without suffix) names
# another. The closed netlist is handed over beside it. The cells' Liberty is
# the kit's, which the update leaves as it was for every cell not banned.
HANDOFF         := $(LAYOUT_BUILD)/handoff
HANDOFF_SOURCE  ?= $(ECO_BUILD)/6_final
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES   := func shift
HANDOFF_CHECKS  := $(HANDOFF)/readback
HANDOFF_OPENROAD = openroad -threads $(THREADS) -no_init -no_splash
HANDOFF_STA      = sta -threads $(THREADS) -no_init -no_splash

export HANDOFF HANDOFF_SOURCE HANDOFF_CORNERS
export HANDOFF_MACROS    := $(SIGNOFF_MACROS)
export HANDOFF_MODEL_SDC := $(HANDOFF)/model.sdc
export HANDOFF_TOP       := tests/cases/handoff_top.v

HANDOFF_SETUP := $(FLOW_SCRIPTS)/handoff_setup.tcl

HANDOFF_VIEWS := $(HANDOFF)/cuero_lzd.gds $(HANDOFF)/cuero_lzd.lef \
                 $(HANDOFF)/cuero_lzd.v $(HANDOFF)/cuero_lzd_closed.v \
                 $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/cuero_lzd_$(corner).lib $(HANDOFF)/cuero_lzd_$(corner).spef) \
                 $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/cuero_lzd_$(mode).sdc)

HANDOFF_READBACK := $(HANDOFF_CHECKS)/gds.rpt $(HANDOFF_CHECKS)/abstract.rpt $(HANDOFF_CHECKS)/closed.rpt \
                    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECKS)/spef_$(corner).rpt) \
                    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CHECKS)/sdc_$(mode).rpt)

handoff: $(HANDOFF)/handoff.rpt

# The record lists each view and the read-back lines, which are written only
# when every check of their session has passed
$(HANDOFF)/handoff.rpt: $(HANDOFF_VIEWS) $(HANDOFF_READBACK)
	{ echo "Hand-off views of $(HANDOFF_SOURCE), closed netlist from $(LAYOUT_BUILD)/6_final.v"; \
	  echo; for view in $(notdir $(HANDOFF_VIEWS)); do \
	    printf 'view      %-20s %11d bytes\n' $$view $$(stat -c %s $(HANDOFF)/$$view); done; \
	  echo; cat $(HANDOFF_READBACK); } > $@.new
	mv $@.new $@
	cat $@

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

$(HANDOFF)/cuero_lzd.gds: $(HANDOFF_SOURCE).gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/cuero_lzd.v: $(HANDOFF_SOURCE).v
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/cuero_lzd_closed.v: $(LAYOUT_BUILD)/6_final.v
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/cuero_lzd.lef: $(HANDOFF_SOURCE).odb $(FLOW_SCRIPTS)/handoff_abstract.tcl
	@mkdir -p $(@D)
	$(HANDOFF_OPENROAD) -log $(LAYOUT_BUILD)/logs/handoff_abstract.log -exit $(FLOW_SCRIPTS)/handoff_abstract.tcl

# Each mode's constraints are written with every port budget resolved to a
# register of the routed tree
$(HANDOFF)/cuero_lzd_%.sdc: constraints/%.sdc $(HANDOFF_SOURCE).odb $(HANDOFF_SOURCE).spef \
                            $(FLOW_SCRIPTS)/handoff_sdc.tcl $(HANDOFF_SETUP)
	@mkdir -p $(@D)
	HANDOFF_MODE=$* HANDOFF_MODE_SDC=$< $(HANDOFF_OPENROAD) -log $(LAYOUT_BUILD)/logs/handoff_sdc_$*.log \
	  -exit $(FLOW_SCRIPTS)/handoff_sdc.tcl

# write_timing_model counts the clock port's driving cell into every arc, so
# the models are written from the functional constraints without it
$(HANDOFF_MODEL_SDC): constraints/func.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

# One corner a session, each from the kit's own libraries of that corner
$(HANDOFF)/cuero_lzd_%.lib: $(HANDOFF_SOURCE).odb $(HANDOFF_SOURCE).spef $(HANDOFF_MODEL_SDC) \
                            $(FLOW_SCRIPTS)/handoff_model.tcl $(HANDOFF_SETUP)
	HANDOFF_CORNER=$* $(HANDOFF_OPENROAD) -log $(LAYOUT_BUILD)/logs/handoff_$*.log -exit $(FLOW_SCRIPTS)/handoff_model.tcl

# The kit has one extraction rule set, so every corner's SPEF is the same
# extraction, written once a corner for the top to name
$(HANDOFF)/cuero_lzd_%.spef: $(HANDOFF_SOURCE).spef
	@mkdir -p $(@D)
	cp $< $@

# -----------------------------------------------------------------------------
# Read-back
# -----------------------------------------------------------------------------

# Each view is read once by the tool that uses it at the top: KLayout for the
# GDS, OpenROAD for the abstract and models, OpenSTA for the netlists, SPEF
# and constraints. A failed read fails the hand-off.
$(HANDOFF_CHECKS)/gds.rpt: $(HANDOFF)/cuero_lzd.gds $(HANDOFF)/cuero_lzd.lef $(FLOW_SCRIPTS)/handoff_read_gds.py
	@mkdir -p $(@D)
	rm -f $@
	$(PYTHON_EXE) $(FLOW_SCRIPTS)/handoff_read_gds.py $(HANDOFF)/cuero_lzd.gds $(HANDOFF)/cuero_lzd.lef $@

$(HANDOFF_CHECKS)/abstract.rpt: $(HANDOFF)/cuero_lzd.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/cuero_lzd_$(corner).lib) \
                                $(HANDOFF_TOP) $(FLOW_SCRIPTS)/handoff_read_abstract.tcl $(HANDOFF_SETUP)
	@mkdir -p $(@D)
	rm -f $@
	HANDOFF_RECORD=$@ $(HANDOFF_OPENROAD) -log $(LAYOUT_BUILD)/logs/handoff_read_abstract.log \
	  -exit $(FLOW_SCRIPTS)/handoff_read_abstract.tcl

$(HANDOFF_CHECKS)/closed.rpt: $(HANDOFF)/cuero_lzd_closed.v $(FLOW_SCRIPTS)/handoff_read_netlist.tcl $(HANDOFF_SETUP)
	@mkdir -p $(@D)
	rm -f $@
	HANDOFF_RECORD=$@ HANDOFF_CORNER=SS HANDOFF_NETLIST=$< \
	  $(HANDOFF_STA) -exit $(FLOW_SCRIPTS)/handoff_read_netlist.tcl > $(LAYOUT_BUILD)/logs/handoff_read_closed.log 2>&1 \
	  || { tail -5 $(LAYOUT_BUILD)/logs/handoff_read_closed.log; exit 1; }

$(HANDOFF_CHECKS)/spef_%.rpt: $(HANDOFF)/cuero_lzd_%.spef $(HANDOFF)/cuero_lzd.v \
                              $(FLOW_SCRIPTS)/handoff_read_netlist.tcl $(HANDOFF_SETUP)
	@mkdir -p $(@D)
	rm -f $@
	HANDOFF_RECORD=$@ HANDOFF_CORNER=$* HANDOFF_NETLIST=$(HANDOFF)/cuero_lzd.v HANDOFF_SPEF=$< \
	  $(HANDOFF_STA) -exit $(FLOW_SCRIPTS)/handoff_read_netlist.tcl > $(LAYOUT_BUILD)/logs/handoff_read_spef_$*.log 2>&1 \
	  || { tail -5 $(LAYOUT_BUILD)/logs/handoff_read_spef_$*.log; exit 1; }

# The constraints are timed on the SS parasitics. A constraint that matches
# nothing is only a warning in the timer, so the log is searched.
$(HANDOFF_CHECKS)/sdc_%.rpt: $(HANDOFF)/cuero_lzd_%.sdc $(HANDOFF)/cuero_lzd_SS.spef $(HANDOFF)/cuero_lzd.v \
                             $(FLOW_SCRIPTS)/handoff_read_netlist.tcl $(HANDOFF_SETUP)
	@mkdir -p $(@D)
	rm -f $@
	HANDOFF_RECORD=$@ HANDOFF_CORNER=SS HANDOFF_NETLIST=$(HANDOFF)/cuero_lzd.v HANDOFF_SPEF=$(HANDOFF)/cuero_lzd_SS.spef \
	  HANDOFF_MODE=$* $(HANDOFF_STA) -exit $(FLOW_SCRIPTS)/handoff_read_netlist.tcl \
	  > $(LAYOUT_BUILD)/logs/handoff_read_sdc_$*.log 2>&1 \
	  || { tail -5 $(LAYOUT_BUILD)/logs/handoff_read_sdc_$*.log; exit 1; }
	@if grep -E "^Warning.* not found" $(LAYOUT_BUILD)/logs/handoff_read_sdc_$*.log; then \
	  echo "handoff: cuero_lzd_$*.sdc names objects that the netlist does not hold"; rm -f $@; exit 1; fi

# -----------------------------------------------------------------------------
# Clock insertion delays for the integration notes
# -----------------------------------------------------------------------------

# Each clock's insertion delay at SS, TT and FF, one corner a session, on the
# final database and its parasitics; CLOCK_SOURCE (a path without suffix)
# names another database
CLOCK_SOURCE ?= $(LAYOUT_BUILD)/6_final

clock_report: $(CLOCK_SOURCE).odb $(CLOCK_SOURCE).spef $(FLOW_SCRIPTS)/clock_report.tcl $(HANDOFF_SETUP)
	@mkdir -p $(LAYOUT_BUILD)/reports $(LAYOUT_BUILD)/logs
	for corner in $(HANDOFF_CORNERS); do \
	  CLOCK_CORNER=$$corner CLOCK_SOURCE=$(CLOCK_SOURCE) CLOCK_SDC=constraints/func.sdc \
	    CLOCK_REPORT=$(LAYOUT_BUILD)/reports/6_final_clock_$$corner.rpt \
	    $(HANDOFF_OPENROAD) -log $(LAYOUT_BUILD)/logs/clock_report_$$corner.log \
	    -exit $(FLOW_SCRIPTS)/clock_report.tcl || exit 1; \
	done

# -----------------------------------------------------------------------------
# Control-unit registers under the metal-fix reserve
# -----------------------------------------------------------------------------

# The reserve is the one that the flow's constraints hold; RESERVE_SOURCE
# (a path without suffix) names another database, such as the ECO's
RESERVE_SOURCE ?= $(LAYOUT_BUILD)/6_final
RESERVE_NAME   ?= 6_final_reserve
RESERVE_PS     := $(shell awk '$$1 == "set" && $$2 == "metal_fix_reserve" {print $$3}' $(LAYOUT_SDC))

reserve_report: $(RESERVE_SOURCE).odb $(RESERVE_SOURCE).spef $(FLOW_SCRIPTS)/reserve_report.tcl $(HANDOFF_SETUP)
	@test -n "$(RESERVE_PS)" || { echo "reserve report: no metal_fix_reserve in $(LAYOUT_SDC)"; exit 1; }
	@mkdir -p $(dir $(RESERVE_SOURCE))reports $(dir $(RESERVE_SOURCE))logs
	RESERVE_SOURCE=$(RESERVE_SOURCE) RESERVE_PS=$(RESERVE_PS) \
	  RESERVE_REPORT=$(dir $(RESERVE_SOURCE))reports/$(RESERVE_NAME).rpt \
	  $(HANDOFF_OPENROAD) -log $(dir $(RESERVE_SOURCE))logs/$(RESERVE_NAME).log \
	  -exit $(FLOW_SCRIPTS)/reserve_report.tcl

.PHONY: signoff signoff_metal signoff_closed signoff_eco handoff bump_sources bump_sources_check clock_report reserve_report
