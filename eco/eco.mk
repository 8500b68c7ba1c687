# =============================================================================
# eco.mk : late kit update ECO on the closed database
# =============================================================================

ECO_BUILD ?= build/eco
ECO_START ?= $(LAYOUT_BUILD)/6_final.odb
ECO_SWAP  := $(ECO_BUILD)/1_swap.odb

export ECO_KIT         := $(FLOW_HOME)/platforms/asap7
export ECO_UPDATED_KIT := $(KIT_UPDATE_PLATFORM)
export ECO_MAPPINGS    ?= eco/banned_mappings.tcl
export ECO_PROOF_DIR   := $(ECO_BUILD)/proof

# -----------------------------------------------------------------------------
# Replacements proved against Liberty
# -----------------------------------------------------------------------------

eco_mappings: $(KIT_UPDATE_REPORT)
	yosys -q -c eco/prove_mappings.tcl

# -----------------------------------------------------------------------------
# Settings by stage
# -----------------------------------------------------------------------------

# Repair at the raised capacitance: slew and capacitance margins in percent,
# setup margin in ps, share of the failing endpoints that setup repair works
# on in percent, and hold margin in ps. The margins are the closed flow's
# repair on global routes. Setup repair works on every failing endpoint,
# because at 10% it left 32 endpoints failing at SS (run k3).
export ECO_REPAIR_SLEW_MARGIN   := $(SLEW_MARGIN)
export ECO_REPAIR_CAP_MARGIN    := $(CAP_MARGIN)
export ECO_REPAIR_SETUP_MARGIN  := 0
export ECO_REPAIR_SETUP_TNS     := 100
export ECO_REPAIR_SETUP_PASSES  := $(GRT_SETUP_REPAIR_PASSES)
export ECO_REPAIR_HOLD_MARGIN   := $(GRT_HOLD_MARGIN)

# Each stage runs in the ECO's build folder against the closed database. The
# swap reads the kit's timing views, since the closed database holds banned
# cells; later stages read the updated kit.
ECO_OPENROAD         = LAYOUT_BUILD=$(ECO_BUILD) ECO_CLOSED_DATABASE=$(ECO_START) $(LAYOUT_OPENROAD)
ECO_UPDATED_OPENROAD = PLATFORM_DIR=$(KIT_UPDATE_PLATFORM) $(ECO_OPENROAD)

# -----------------------------------------------------------------------------
# Stage inputs
# -----------------------------------------------------------------------------

# As in the flow, a stage reruns when the content of one of its scripts or
# input files, or one of its settings, changes
ECO_COMMON := $(ROUTE_COMMON) eco/eco_setup.tcl $(KIT_UPDATE_REPORT)

ECO_INPUTS_1_swap    := $(ECO_COMMON) $(LAYOUT_SDC) eco/eco_swap.tcl eco/swap_banned.tcl eco/prove_mappings.tcl \
                        $(ECO_MAPPINGS)
ECO_SETTINGS_1_swap   = $(KIT_BANNED_CELLS) $(DONT_USE_CELLS)

ECO_INPUTS_2_repair  := $(ECO_COMMON) $(LAYOUT_SDC) eco/eco_repair.tcl $(FLOW_SCRIPTS)/routing_capacity.tcl
ECO_SETTINGS_2_repair = $(ECO_REPAIR_SLEW_MARGIN) $(ECO_REPAIR_CAP_MARGIN) $(ECO_REPAIR_SETUP_MARGIN) \
                        $(ECO_REPAIR_SETUP_TNS) $(ECO_REPAIR_SETUP_PASSES) $(ECO_REPAIR_HOLD_MARGIN) \
                        $(SETTINGS_5_1_grt)

ECO_INPUTS_3_guides  := $(ECO_COMMON) $(LAYOUT_SDC) eco/eco_guides.tcl
ECO_SETTINGS_3_guides =

ECO_INPUTS_4_route   := $(ECO_COMMON) $(LAYOUT_SDC) eco/eco_detail_route.tcl $(FLOW_SCRIPTS)/routing_capacity.tcl
ECO_SETTINGS_4_route  = $(SETTINGS_5_3_route)

ECO_INPUTS_5_vt      := $(ECO_COMMON) $(LAYOUT_SDC) $(FLOW_SCRIPTS)/vt_repair.tcl
ECO_SETTINGS_5_vt     = $(SETTINGS_5_4_eco)

ECO_INPUTS_6_1_fill  := $(ECO_COMMON) $(FLOW_SCRIPTS)/fill.tcl
ECO_SETTINGS_6_1_fill = $(FILL_CELLS)

ECO_INPUTS_6_final   := $(ECO_COMMON) $(LAYOUT_SDC) $(FLOW_SCRIPTS)/final.tcl eco/eco_check.tcl
ECO_SETTINGS_6_final  = $(SETTINGS_3_1_gpl)

ECO_INPUTS_6_gds     := $(INPUTS_6_gds)
ECO_SETTINGS_6_gds    = $(SETTINGS_6_gds)

# The updated kit is built before its report's hash is taken
$(ECO_BUILD)/%.inputs: FORCE $(KIT_UPDATE_REPORT)
	@mkdir -p $(@D)/logs $(@D)/reports
	@new=$@.$$$$.new; { md5sum $(ECO_INPUTS_$*); echo '$(ECO_SETTINGS_$*)'; } > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

.PRECIOUS: $(ECO_BUILD)/%.inputs

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------

# The closed database is timed at the raised capacitance, then its fillers
# are removed and the banned cells replaced. The swap proves the replacements
# itself and writes the nets it touched.
$(ECO_SWAP): $(ECO_START) $(ECO_BUILD)/1_swap.inputs
	ECO_NETS_FILE=$(ECO_BUILD)/1_swap_nets.txt \
	  $(ECO_OPENROAD) -log $(ECO_BUILD)/logs/1_swap.log -exit eco/eco_swap.tcl

# New cells legalized with the others locked, repair on global routes
$(ECO_BUILD)/2_repair.odb: $(ECO_SWAP) $(ECO_BUILD)/2_repair.inputs
	$(ECO_UPDATED_OPENROAD) -log $(ECO_BUILD)/logs/2_repair.log -exit eco/eco_repair.tcl
	@if grep "GRT-0114" $(ECO_BUILD)/logs/2_repair.log; then \
	  echo "eco repair: a capacity reduction wrapped round"; rm -f $@; exit 1; fi

# The repair's own routes are kept as the guides of the detailed route. The
# check writes them out once every signal net has guides and timing is read on
# them.
$(ECO_BUILD)/3_guides.guide: $(ECO_BUILD)/2_repair.odb $(ECO_BUILD)/3_guides.inputs
	$(ECO_UPDATED_OPENROAD) -log $(ECO_BUILD)/logs/3_guides.log -exit eco/eco_guides.tcl

# Full detailed route from the repair's guides; the markers of each iteration
# are taken from its log
$(ECO_BUILD)/4_route.odb: $(ECO_BUILD)/2_repair.odb $(ECO_BUILD)/3_guides.guide $(ECO_BUILD)/4_route.inputs
	$(ECO_UPDATED_OPENROAD) -log $(ECO_BUILD)/logs/4_route.log -exit eco/eco_detail_route.tcl
	@grep -E "Start [0-9]+(st|nd|rd|th) optimization iteration|Number of violations" \
	  $(ECO_BUILD)/logs/4_route.log | sed -E 's/.*Start ([0-9]+).*/iteration \1/; s/.*Number of violations = /  markers /'

# The closed flow's threshold swaps, in a folder of their own where the
# script finds the routed database under the name it reads
$(ECO_BUILD)/5_vt.odb: $(ECO_BUILD)/4_route.odb $(ECO_BUILD)/5_vt.inputs
	@mkdir -p $(ECO_BUILD)/vt/logs $(ECO_BUILD)/vt/reports
	ln -sfn ../4_route.odb $(ECO_BUILD)/vt/5_3_route.odb
	LAYOUT_BUILD=$(ECO_BUILD)/vt PLATFORM_DIR=$(KIT_UPDATE_PLATFORM) VT_SOURCE=5_3_route $(LAYOUT_OPENROAD) \
	  -log $(ECO_BUILD)/logs/5_vt.log -exit $(FLOW_SCRIPTS)/vt_repair.tcl
	mv $(ECO_BUILD)/vt/5_4_eco.odb $@

$(ECO_BUILD)/6_1_fill.odb: $(ECO_BUILD)/5_vt.odb $(ECO_BUILD)/6_1_fill.inputs
	FILL_SOURCE=5_vt $(ECO_UPDATED_OPENROAD) -log $(ECO_BUILD)/logs/6_1_fill.log -exit $(FLOW_SCRIPTS)/fill.tcl

# The final views are checked against the closed database before they stand
$(ECO_BUILD)/6_final.odb $(ECO_BUILD)/6_final.def $(ECO_BUILD)/6_final.v $(ECO_BUILD)/6_final.sdc \
$(ECO_BUILD)/6_final.spef &: $(ECO_BUILD)/6_1_fill.odb $(ECO_BUILD)/6_final.inputs
	$(ECO_UPDATED_OPENROAD) -log $(ECO_BUILD)/logs/6_final.log -exit $(FLOW_SCRIPTS)/final.tcl
	$(ECO_OPENROAD) -log $(ECO_BUILD)/logs/6_check.log -exit eco/eco_check.tcl \
	  || { rm -f $(ECO_BUILD)/6_final.odb; exit 1; }

# As the closed flow's GDS rule, with the technology file beside the DEF
$(ECO_BUILD)/6_final.gds: $(ECO_BUILD)/6_final.def $(ECO_BUILD)/6_gds.inputs
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template      $(GDS_TEMPLATE) \
	  --output        $(ECO_BUILD)/klayout.lyt \
	  --lef-files     $(GDS_LEF_FILES) \
	  --reference-dir $(ECO_BUILD)
	GDS_ALLOW_EMPTY='$(GDS_EMPTY_CELLS)' klayout -zz \
	  -rd design_name=$(DESIGN) \
	  -rd in_def=$(ECO_BUILD)/6_final.def \
	  -rd in_files="$(GDS_CELL_FILES)" \
	  -rd seal_file= \
	  -rd layer_map= \
	  -rd tech_file=$(ECO_BUILD)/klayout.lyt \
	  -rd out_file=$@ \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO_BUILD)/logs/6_final_gds.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/logs/6_final_gds.log; rm -f $@; exit 1; }
	@grep -E "WARNING|ERROR" $(ECO_BUILD)/logs/6_final_gds.log || true

# -----------------------------------------------------------------------------
# Netlists before and after, proved equal
# -----------------------------------------------------------------------------

$(ECO_BUILD)/%.v: $(ECO_BUILD)/%.odb
	ECO_INPUT=$< ECO_OUTPUT=$@ openroad -threads 2 -no_init -exit eco/write_netlist.tcl

$(ECO_BUILD)/0_start.v: $(ECO_START)
	@mkdir -p $(ECO_BUILD)
	ECO_INPUT=$< ECO_OUTPUT=$@ openroad -threads 2 -no_init -exit eco/write_netlist.tcl

eco_equiv: $(ECO_BUILD)/0_start.v $(ECO_BUILD)/1_swap.v
	@mkdir -p $(ECO_BUILD)/logs
	ECO_GOLD=$(ECO_BUILD)/0_start.v ECO_GATE=$(ECO_BUILD)/1_swap.v ECO_MITER=$(ECO_BUILD)/1_swap_miter.aig \
	  yosys -q -l $(ECO_BUILD)/logs/netlist_equiv.log -c eco/netlist_equiv.tcl

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

.PHONY: eco eco_mappings eco_swap eco_repair eco_guides eco_route eco_vt eco_final eco_equiv

# The whole ECO from the closed database, which make builds first
eco: kit_update $(ECO_BUILD)/6_final.gds

eco_swap: $(ECO_SWAP)

eco_repair: $(ECO_BUILD)/2_repair.odb

eco_guides: $(ECO_BUILD)/3_guides.guide

eco_route: $(ECO_BUILD)/4_route.odb

eco_vt: $(ECO_BUILD)/5_vt.odb

eco_final: $(ECO_BUILD)/6_final.odb
