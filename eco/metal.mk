# =============================================================================
# metal.mk : metal-only ECO on the production database
# =============================================================================

# Read after eco.mk and digest.mk. A change is a folder that holds rtl.patch
# (RTL and testbench, against the repository's root), changes.txt (the gate
# list, see eco/metal/changes.tcl) and the design file of its sign-off.
METAL_CHANGE    ?= tests/cases/metal_revision
METAL_NAME      := $(patsubst metal_%,%,$(notdir $(METAL_CHANGE)))
METAL_BUILD     ?= build/metal/$(METAL_NAME)
METAL_START     ?= $(ECO_BUILD)/6_final.odb
METAL_START_GDS ?= $(METAL_START:.odb=.gds)

METAL_SOURCE  := $(METAL_BUILD)/src
METAL_PATCHED := $(METAL_SOURCE)/patched
METAL_PINS    := $(METAL_BUILD)/reroute_pins.txt
METAL_REPORT  := $(METAL_BUILD)/reports/metal_eco.rpt

# Every stage after synthesis reads the updated kit, as the production
# database was closed with it
METAL_OPENROAD = PLATFORM_DIR=$(KIT_UPDATE_PLATFORM) LAYOUT_BUILD=$(METAL_BUILD) METAL_START=$(METAL_START) \
                 $(LAYOUT_OPENROAD)

# Synthesis as in synth.mk, on the patched copy of the design file's RTL
METAL_WORK    = $(abspath $(METAL_BUILD))/orfs
METAL_ORFS    = $(MAKE) -j 1 --no-print-directory -C $(FLOW_HOME) \
                DESIGN_CONFIG=$(CUERO_ROOT_DIR)/flow/config.mk \
                WORK_HOME=$(METAL_WORK)
METAL_RTL     = $(addprefix $(abspath $(METAL_SOURCE))/,$(patsubst $(CUERO_ROOT_DIR)/%,%,$(CUERO_SYNTH_RTL)))

# -----------------------------------------------------------------------------
# Stage inputs
# -----------------------------------------------------------------------------

METAL_INPUTS_0_source   := $(sort $(wildcard rtl/*.sv)) $(sort $(shell find tb -type f)) $(METAL_CHANGE)/rtl.patch
METAL_SETTINGS_0_source  =

METAL_INPUTS_1_synth    := $(CUERO_ROOT_DIR)/flow/config.mk $(CUERO_ROOT_DIR)/flow/dont_use.mk \
                           $(CUERO_ROOT_DIR)/flow/synth.mk $(CUERO_ROOT_DIR)/constraints/cuero_lzd.sdc
METAL_SETTINGS_1_synth   = $(CUERO_DONT_USE_CELLS) $(CUERO_SYNTH_DONT_USE_CELLS)

METAL_INPUTS_6_1_metal  := $(ROUTE_COMMON) $(FLOW_SCRIPTS)/routing_capacity.tcl eco/metal/metal_eco.tcl \
                           eco/metal/changes.tcl $(METAL_CHANGE)/changes.txt $(METAL_START)
METAL_SETTINGS_6_1_metal = $(METAL_START) $(ROUTING_ADJUSTMENTS) $(CHANNEL_ADJUSTMENT) $(DETAILED_ROUTE_ITERATIONS) \
                           $(MIN_ROUTING_LAYER) $(MIN_CLOCK_ROUTING_LAYER) $(MAX_ROUTING_LAYER)

METAL_INPUTS_6_final    := $(ROUTE_COMMON) $(LAYOUT_SDC) $(FLOW_SCRIPTS)/final.tcl eco/eco_setup.tcl \
                           eco/metal/metal_check.tcl eco/metal/changes.tcl
METAL_SETTINGS_6_final   = $(SETTINGS_3_1_gpl)

METAL_INPUTS_6_gds      := $(INPUTS_6_gds)
METAL_SETTINGS_6_gds     = $(SETTINGS_6_gds)

# The start is hashed here rather than named as a prerequisite, so that make
# never rebuilds the production database for this flow
$(METAL_BUILD)/%.inputs: FORCE $(KIT_UPDATE_REPORT)
	@mkdir -p $(@D)/logs $(@D)/reports
	@new=$@.$$$$.new; { md5sum $(METAL_INPUTS_$*); echo '$(METAL_SETTINGS_$*)'; } > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

.PRECIOUS: $(METAL_BUILD)/%.inputs

# -----------------------------------------------------------------------------
# Patched RTL and testbench
# -----------------------------------------------------------------------------

# A hunk that does not apply fails the stage; -f keeps patch from taking a
# patch that looks reversed as one to undo
$(METAL_PATCHED): $(METAL_BUILD)/0_source.inputs
	rm -rf $(METAL_SOURCE)
	mkdir -p $(METAL_SOURCE)
	cp -r rtl tb $(METAL_SOURCE)/
	patch -p1 -f --no-backup-if-mismatch -d $(METAL_SOURCE) -i $(abspath $(METAL_CHANGE)/rtl.patch)
	touch $@

# -----------------------------------------------------------------------------
# Synthesis of the patched RTL
# -----------------------------------------------------------------------------

$(METAL_BUILD)/1_synth.v: $(METAL_PATCHED) $(METAL_BUILD)/1_synth.inputs
	$(METAL_ORFS) clean_synth
	$(METAL_ORFS) VERILOG_FILES='$(METAL_RTL)' \
	  DONT_USE_CELLS='$(CUERO_DONT_USE_CELLS) $(CUERO_SYNTH_DONT_USE_CELLS)' synth
	cp $(METAL_WORK)/results/asap7/cuero_lzd/base/1_2_yosys.v $@

# -----------------------------------------------------------------------------
# Reconnection and routing
# -----------------------------------------------------------------------------

# A pin that loses its access point in the router (DRT-1231) stops it; the
# stage then runs again from the start with that pin's net rerouted too
$(METAL_BUILD)/6_1_fill.odb $(METAL_REPORT) &: $(METAL_BUILD)/6_1_metal.inputs
	rm -f $(METAL_PINS) $(METAL_BUILD)/6_1_fill.odb
	for attempt in 1 2 3; do \
	  log=$(METAL_BUILD)/logs/6_1_metal_$$attempt.log; \
	  if METAL_CHANGES=$(METAL_CHANGE)/changes.txt METAL_REROUTE_PINS=$(METAL_PINS) \
	     $(METAL_OPENROAD) -log $$log -exit eco/metal/metal_eco.tcl; then break; fi; \
	  pins=$$(sed -n 's/.*DRT-1231\] Pin \([^ ]*\) does not have access point.*/\1/p' $$log); \
	  if [ -z "$$pins" ] || [ $$attempt = 3 ]; then exit 1; fi; \
	  echo "$$pins" >> $(METAL_PINS); \
	  echo "metal_eco: DRT-1231 on $$pins, whose nets are routed again"; \
	done; \
	cp $$log $(METAL_BUILD)/logs/6_1_metal.log
	{ echo; echo "Router iterations (markers at the end of each)"; \
	  awk '/DRT-0195\] Start/ { number = $$4; sub(/(st|nd|rd|th)$$/, "", number); kind = $$0; \
	         sub(/.*Start [0-9]+(st|nd|rd|th) /, "", kind); sub(/ iteration.*/, "", kind) } \
	       /DRT-0199\]/ { markers = $$NF; sub(/\.$$/, "", markers); \
	         printf "  %-3s %-20s %8s\n", number, kind, markers }' $(METAL_BUILD)/logs/6_1_metal.log; \
	} >> $(METAL_REPORT)

# -----------------------------------------------------------------------------
# Final views and GDS
# -----------------------------------------------------------------------------

# The final views are checked against the start before they stand
$(METAL_BUILD)/6_final.odb $(METAL_BUILD)/6_final.def $(METAL_BUILD)/6_final.v $(METAL_BUILD)/6_final.sdc \
$(METAL_BUILD)/6_final.spef &: $(METAL_BUILD)/6_1_fill.odb $(METAL_BUILD)/6_final.inputs
	$(METAL_OPENROAD) -log $(METAL_BUILD)/logs/6_final.log -exit $(FLOW_SCRIPTS)/final.tcl
	METAL_FINAL=$(METAL_BUILD)/6_final.odb $(METAL_OPENROAD) -log $(METAL_BUILD)/logs/6_check.log \
	  -exit eco/metal/metal_check.tcl || { rm -f $(METAL_BUILD)/6_final.odb; exit 1; }

# As the closed flow's GDS rule, with the technology file beside the DEF
$(METAL_BUILD)/6_final.gds: $(METAL_BUILD)/6_final.def $(METAL_BUILD)/6_gds.inputs
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template      $(GDS_TEMPLATE) \
	  --output        $(METAL_BUILD)/klayout.lyt \
	  --lef-files     $(GDS_LEF_FILES) \
	  --reference-dir $(METAL_BUILD)
	GDS_ALLOW_EMPTY='$(GDS_EMPTY_CELLS)' klayout -zz \
	  -rd design_name=$(DESIGN) \
	  -rd in_def=$(METAL_BUILD)/6_final.def \
	  -rd in_files="$(GDS_CELL_FILES)" \
	  -rd seal_file= \
	  -rd layer_map= \
	  -rd tech_file=$(METAL_BUILD)/klayout.lyt \
	  -rd out_file=$@ \
	  -r $(FLOW_HOME)/util/def2stream.py > $(METAL_BUILD)/logs/6_final_gds.log 2>&1 \
	  || { tail -20 $(METAL_BUILD)/logs/6_final_gds.log; rm -f $@; exit 1; }
	@grep -E "WARNING|ERROR" $(METAL_BUILD)/logs/6_final_gds.log || true

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

.PHONY: metal_eco metal_views

# The start is checked against the committed production digest first, on
# every call, and nothing is built when it differs
metal_eco:
	$(MAKE) --no-print-directory production_digest_check \
	  DIGEST_DATABASE=$(METAL_START) DIGEST_GDS=$(METAL_START_GDS) DIGEST_CHECK_BUILD=$(METAL_BUILD)/digest_check
	$(MAKE) --no-print-directory metal_views
	cat $(METAL_REPORT)

metal_views: $(METAL_BUILD)/1_synth.v $(METAL_BUILD)/6_final.odb $(METAL_BUILD)/6_final.gds
