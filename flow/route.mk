# =============================================================================
# route.mk : clock tree, routing, fill, final views and GDS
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

# Leaves wider than the span, in um of half-perimeter, are split into groups
# of that reach, each but the nearest on a buffer of its own, and so are
# leaves with a load behind a macro (grown by the halo, in um) from the driver
export CTS_LEAF_SPAN   := 60
export CTS_LEAF_GROUP  := 25
export CTS_LEAF_MACRO_HALO := 2
export CTS_LEAF_BUFFER := BUFx4_ASAP7_75t_L

# Clock gates whose registers come early: the limit before the clock's mean at
# SS in ps, under sign-off's 58.8 ps for port registers with room for
# extraction, the delay buffer and the most buffers a gate gets
export CTS_GATE_EARLY_LIMIT := 25
export CTS_DELAY_BUFFER     := BUFx4_ASAP7_75t_L
export CTS_GATE_DELAY_STEPS := 6

# A port register later than sign-off's window (5% of the period after its
# clock's mean arrival) less this margin, in ps, has its leaf buffer take its
# input one level up the tree, for at most CTS_PORT_STEPS passes (see cts.tcl).
export CTS_PORT_MARGIN := 10
export CTS_PORT_STEPS  := 2

# Clock pin slew at SS, in ps, that a clock gate or buffer is sized up to meet
# on estimated wires, with room under the 60 ps allowed at TT for extraction
export CTS_CLOCK_SLEW_TARGET := 60

# Repair after the tree, times in ps
export SETUP_REPAIR_TNS    := 0
export SETUP_REPAIR_PASSES := 100
export HOLD_MARGIN         := 15

# Global routing: capacity kept back on each layer, from M2 to M7, and the
# further share of M3, M5 and M7 kept back in the pin channel between the
# command and literal buffers (flow script routing_capacity.tcl)
export ROUTING_ADJUSTMENTS := 0.45 0.30 0.20 0.10 0.05 0.10
export CHANNEL_ADJUSTMENT  := 0.40

# Repair on global routes: slew and capacitance margins in percent, share of
# the failing endpoints that setup repair works on in percent, hold margin in
# ps. Extraction read slews up to 40% over the global-route estimate on repair
# buffers' nets (run f1), so the slew margin covers that step. A hold margin of
# 25 ps took 4,483 buffers and 65 minutes, and the global route then
# overflowed (run f3), so hold stays at 15 ps here. No hold repair follows the
# detailed route.
export SLEW_MARGIN             := 40
export CAP_MARGIN              := 20
export GRT_SETUP_REPAIR_TNS    := 5
export GRT_SETUP_REPAIR_PASSES := 100
export GRT_HOLD_MARGIN         := 15

# Register clock pins over this slew at SS on the routed wires, in ps, move to
# the nearest other leaf of their tree whose driver is within the reach in um
# and which drives fewer loads than the most; pins that no such leaf takes get
# a buffer of their own at the free sites nearest them, within the site reach
# in um (see clock_sinks.tcl)
export CLOCK_SINK_SLEW_LIMIT := 60
export CLOCK_SINK_REACH      := 30
export CLOCK_SINK_MOST_LOADS := 22
export CLOCK_SINK_BUFFER     := BUFx4_ASAP7_75t_L
export CLOCK_SINK_SITE_REACH := 10

# Repair on extracted parasitics after detailed routing, by threshold swaps
# alone on the worst path of every endpoint under the setup margin in ps at
# SS, then on the worst hold path at SS and FF of every endpoint under the
# hold margin in ps, and the most passes of each. The repair on global routes reaches only the worst 5% of the
# endpoints, and the fabric outputs were not among them (run f4). Fill takes
# the repaired database; with ROUTE_ECO=0 it takes the routed database as the
# clock pin stage leaves it.
export ECO_SETUP_MARGIN        := 5
export ECO_HOLD_MARGIN         := 3
export ECO_SETUP_REPAIR_PASSES := 20
ROUTE_ECO                      ?= 1
export FILL_SOURCE := $(if $(filter 1,$(ROUTE_ECO)),5_4_eco,5_3_clock)

# The routed database that the threshold swaps read
export VT_SOURCE := 5_3_clock

# Detailed routing and fill
export DETAILED_ROUTE_ITERATIONS := 64

# Rounds in which the nets of the router checker's markers on the routed
# database, on these layers, are routed again (see route_setup.tcl)
export DRC_REROUTE_PASSES := 2
export DRC_REROUTE_LAYERS := M1

export FILL_CELLS                := $(foreach vt,L R SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

# Stream out: the kit's cell layouts; the SRAM macros have none and stay as
# their LEF abstracts
GDS_TEMPLATE    := $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_CELL_FILES  := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_LEF_FILES   := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                   $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                   $(foreach macro,fakeram7_64x256 fakeram_256x64 fakeram_256x128,$(PLATFORM_DIR)/lef/$(macro).lef)
GDS_EMPTY_CELLS := fakeram.*

# -----------------------------------------------------------------------------
# Stage inputs
# -----------------------------------------------------------------------------

INPUTS_4_cts    := $(LAYOUT_COMMON) $(LAYOUT_SDC) $(FLOW_SCRIPTS)/cts.tcl
SETTINGS_4_cts   = $(CTS_BUFFER) $(CTS_CLUSTER_SIZE) $(CTS_CLUSTER_DIAMETER) $(CTS_SRAM_BUFFER) $(CTS_CLOCK_SLEW_TARGET) \
                   $(CTS_LEAF_SPAN) $(CTS_LEAF_GROUP) $(CTS_LEAF_MACRO_HALO) $(CTS_LEAF_BUFFER) $(CTS_GATE_EARLY_LIMIT) \
                   $(CTS_DELAY_BUFFER) $(CTS_GATE_DELAY_STEPS) $(CTS_PORT_MARGIN) $(CTS_PORT_STEPS) \
                   $(SETUP_REPAIR_TNS) \
                   $(SETUP_REPAIR_PASSES) $(HOLD_MARGIN) $(SETTINGS_3_1_gpl)

INPUTS_5_1_grt  := $(LAYOUT_COMMON) $(LAYOUT_SDC) $(FLOW_SCRIPTS)/global_route.tcl \
                   $(FLOW_SCRIPTS)/routing_capacity.tcl
SETTINGS_5_1_grt = $(ROUTING_ADJUSTMENTS) $(CHANNEL_ADJUSTMENT) $(SETTINGS_3_1_gpl)

ROUTE_COMMON := $(LAYOUT_COMMON) $(FLOW_SCRIPTS)/route_setup.tcl

INPUTS_5_2_repair  := $(ROUTE_COMMON) $(LAYOUT_SDC) $(FLOW_SCRIPTS)/grt_repair.tcl \
                      $(FLOW_SCRIPTS)/routing_capacity.tcl
SETTINGS_5_2_repair = $(SLEW_MARGIN) $(CAP_MARGIN) $(GRT_SETUP_REPAIR_TNS) $(GRT_SETUP_REPAIR_PASSES) $(GRT_HOLD_MARGIN) \
                      $(SETTINGS_5_1_grt)

INPUTS_5_3_route   := $(ROUTE_COMMON) $(LAYOUT_SDC) $(FLOW_SCRIPTS)/detail_route.tcl $(FLOW_SCRIPTS)/routing_capacity.tcl
SETTINGS_5_3_route  = $(DETAILED_ROUTE_ITERATIONS) $(DRC_REROUTE_PASSES) $(DRC_REROUTE_LAYERS) $(SETTINGS_3_1_gpl)

INPUTS_5_3_clock   := $(ROUTE_COMMON) $(LAYOUT_SDC) $(FLOW_SCRIPTS)/clock_sinks.tcl $(FLOW_SCRIPTS)/routing_capacity.tcl \
                      $(PLATFORM_DIR)/rcx_patterns.rules
SETTINGS_5_3_clock  = $(CLOCK_SINK_SLEW_LIMIT) $(CLOCK_SINK_REACH) $(CLOCK_SINK_MOST_LOADS) $(CLOCK_SINK_BUFFER) \
                      $(CLOCK_SINK_SITE_REACH) $(CTS_LEAF_GROUP) $(SETTINGS_5_3_route)

INPUTS_5_4_eco     := $(ROUTE_COMMON) $(LAYOUT_SDC) $(FLOW_SCRIPTS)/vt_repair.tcl $(PLATFORM_DIR)/rcx_patterns.rules
SETTINGS_5_4_eco    = $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(ECO_SETUP_REPAIR_PASSES) $(VT_SOURCE) $(SETTINGS_3_1_gpl)

INPUTS_6_1_fill    := $(ROUTE_COMMON) $(FLOW_SCRIPTS)/fill.tcl
SETTINGS_6_1_fill   = $(FILL_CELLS) $(FILL_SOURCE)

INPUTS_6_final     := $(ROUTE_COMMON) $(LAYOUT_SDC) $(FLOW_SCRIPTS)/final.tcl $(PLATFORM_DIR)/rcx_patterns.rules
SETTINGS_6_final    = $(SETTINGS_3_1_gpl)

INPUTS_6_gds       := $(GDS_TEMPLATE) $(GDS_CELL_FILES) $(GDS_LEF_FILES) $(FLOW_HOME)/util/def2stream.py \
                      $(FLOW_HOME)/util/generate_klayout_tech.py
SETTINGS_6_gds      = $(GDS_EMPTY_CELLS)

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------

$(LAYOUT_BUILD)/4_cts.odb: $(LAYOUT_BUILD)/3_place.odb $(LAYOUT_BUILD)/4_cts.inputs
	$(LAYOUT_OPENROAD) -log $(LAYOUT_BUILD)/logs/4_cts.log -exit $(FLOW_SCRIPTS)/cts.tcl
	@if grep -E "WARNING STA-[0-9]+.*not found" $(LAYOUT_BUILD)/logs/4_cts.log; then \
	  echo "cts: the constraints name objects that do not exist"; rm -f $@; exit 1; fi

# A capacity reduction that wraps round (GRT-0114) leaves a routing cell with
# unlimited room, so the stage fails on it
$(LAYOUT_BUILD)/5_1_grt.odb: $(LAYOUT_BUILD)/4_cts.odb $(LAYOUT_BUILD)/5_1_grt.inputs
	$(LAYOUT_OPENROAD) -log $(LAYOUT_BUILD)/logs/5_1_grt.log -exit $(FLOW_SCRIPTS)/global_route.tcl
	@if grep "GRT-0114" $(LAYOUT_BUILD)/logs/5_1_grt.log; then \
	  echo "global route: a capacity reduction wrapped round"; rm -f $@; exit 1; fi

$(LAYOUT_BUILD)/5_2_repair.odb: $(LAYOUT_BUILD)/5_1_grt.odb $(LAYOUT_BUILD)/5_2_repair.inputs
	$(LAYOUT_OPENROAD) -log $(LAYOUT_BUILD)/logs/5_2_repair.log -exit $(FLOW_SCRIPTS)/grt_repair.tcl
	@if grep "GRT-0114" $(LAYOUT_BUILD)/logs/5_2_repair.log; then \
	  echo "repair: a capacity reduction wrapped round"; rm -f $@; exit 1; fi

$(LAYOUT_BUILD)/5_3_route.odb: $(LAYOUT_BUILD)/5_2_repair.odb $(LAYOUT_BUILD)/5_3_route.inputs
	$(LAYOUT_OPENROAD) -log $(LAYOUT_BUILD)/logs/5_3_route.log -exit $(FLOW_SCRIPTS)/detail_route.tcl

$(LAYOUT_BUILD)/5_3_clock.odb: $(LAYOUT_BUILD)/5_3_route.odb $(LAYOUT_BUILD)/5_3_clock.inputs
	$(LAYOUT_OPENROAD) -log $(LAYOUT_BUILD)/logs/5_3_clock.log -exit $(FLOW_SCRIPTS)/clock_sinks.tcl

$(LAYOUT_BUILD)/5_4_eco.odb: $(LAYOUT_BUILD)/$(VT_SOURCE).odb $(LAYOUT_BUILD)/5_4_eco.inputs
	$(LAYOUT_OPENROAD) -log $(LAYOUT_BUILD)/logs/5_4_eco.log -exit $(FLOW_SCRIPTS)/vt_repair.tcl

$(LAYOUT_BUILD)/6_1_fill.odb: $(LAYOUT_BUILD)/$(FILL_SOURCE).odb $(LAYOUT_BUILD)/6_1_fill.inputs
	$(LAYOUT_OPENROAD) -log $(LAYOUT_BUILD)/logs/6_1_fill.log -exit $(FLOW_SCRIPTS)/fill.tcl

$(LAYOUT_BUILD)/6_final.odb $(LAYOUT_BUILD)/6_final.def $(LAYOUT_BUILD)/6_final.v $(LAYOUT_BUILD)/6_final.sdc \
$(LAYOUT_BUILD)/6_final.spef &: $(LAYOUT_BUILD)/6_1_fill.odb $(LAYOUT_BUILD)/6_final.inputs
	$(LAYOUT_OPENROAD) -log $(LAYOUT_BUILD)/logs/6_final.log -exit $(FLOW_SCRIPTS)/final.tcl

# The technology file names its LEFs relative to the DEF's folder, so it is
# written there; a DEF streamed from elsewhere loses its vias with only a warning
$(LAYOUT_BUILD)/6_final.gds: $(LAYOUT_BUILD)/6_final.def $(LAYOUT_BUILD)/6_gds.inputs
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template      $(GDS_TEMPLATE) \
	  --output        $(LAYOUT_BUILD)/klayout.lyt \
	  --lef-files     $(GDS_LEF_FILES) \
	  --reference-dir $(LAYOUT_BUILD)
	GDS_ALLOW_EMPTY='$(GDS_EMPTY_CELLS)' klayout -zz \
	  -rd design_name=$(DESIGN) \
	  -rd in_def=$(LAYOUT_BUILD)/6_final.def \
	  -rd in_files="$(GDS_CELL_FILES)" \
	  -rd seal_file= \
	  -rd layer_map= \
	  -rd tech_file=$(LAYOUT_BUILD)/klayout.lyt \
	  -rd out_file=$@ \
	  -r $(FLOW_HOME)/util/def2stream.py > $(LAYOUT_BUILD)/logs/6_final_gds.log 2>&1 \
	  || { tail -20 $(LAYOUT_BUILD)/logs/6_final_gds.log; rm -f $@; exit 1; }
	@grep -E "WARNING|ERROR" $(LAYOUT_BUILD)/logs/6_final_gds.log || true

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

.PHONY: cts grt grt_repair route clock_sinks vt_repair fill final gds

cts: $(LAYOUT_BUILD)/4_cts.odb

grt: $(LAYOUT_BUILD)/5_1_grt.odb

grt_repair: $(LAYOUT_BUILD)/5_2_repair.odb

route: $(LAYOUT_BUILD)/5_3_route.odb

clock_sinks: $(LAYOUT_BUILD)/5_3_clock.odb

vt_repair: $(LAYOUT_BUILD)/5_4_eco.odb

fill: $(LAYOUT_BUILD)/6_1_fill.odb

final: $(LAYOUT_BUILD)/6_final.odb

gds: $(LAYOUT_BUILD)/6_final.gds

# Picture of the signal routing, M2 to M7, from the GDS
routed_picture: $(LAYOUT_BUILD)/6_final.gds
	$(PYTHON_EXE) $(FLOW_SCRIPTS)/routed_picture.py $< $(LAYOUT_BUILD)/layout_routed.png

.PHONY: routed_picture

# Setup and hold slack of every fabric bit at SS and FF on the final database
fabric_report: $(LAYOUT_BUILD)/6_final.odb
	$(LAYOUT_OPENROAD) -log $(LAYOUT_BUILD)/logs/fabric_report.log -exit $(FLOW_SCRIPTS)/fabric_report.tcl

.PHONY: fabric_report
