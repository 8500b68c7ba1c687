# =============================================================================
# layout.mk : floorplan to placement stages after synthesis
# =============================================================================

LAYOUT_BUILD   ?= build/cuero_lzd
LAYOUT_NETLIST ?= $(LAYOUT_BUILD)/1_synth.v
LAYOUT_SDC     ?= constraints/cuero_lzd.sdc
THREADS        ?= 8

export LAYOUT_BUILD LAYOUT_NETLIST LAYOUT_SDC
export LAYOUT_THREADS  := $(THREADS)
export PLATFORM_DIR    ?= $(FLOW_HOME)/platforms/asap7
export FLOW_SCRIPTS    := flow/scripts
export SCAN_SWAP_TCL   ?= $(FLOW_SCRIPTS)/scan_swap.tcl
export SCAN_STITCH_TCL ?= $(FLOW_SCRIPTS)/scan_stitch.tcl
export SCAN_CHAIN_FILE := $(LAYOUT_BUILD)/scan_chains.tsv
export SPARE_FILE      := $(LAYOUT_BUILD)/spare_groups.tsv

LAYOUT_OPENROAD = openroad -threads $(THREADS) -no_init
PYTHON_EXE     ?= python3

# -----------------------------------------------------------------------------
# Settings by stage
# -----------------------------------------------------------------------------

# Floorplan
export PLACE_SITE        := asap7sc7p5t
export CORE_UTILIZATION  := 52
export CORE_ASPECT_RATIO := 1.6
export CORE_MARGIN       := 2.16
# Release 1.0's outline, held from release 1.1 on: the ports, pins, pin order
# and macro places are frozen with it, and the spares raise the utilization
# inside it. Without it the outline follows the synthesized area, which the
# revision field changed (run m1: 334.854 x 209.520 um against 335.178 x 209.250).
export DIE_SIZE          := 335.178 209.250

# Macros, ports and taps
export EDGE_COLUMN := 15
export MACRO_HALO  := 1.08

# Fabric stage fence: its centre east of the centre between the wings, in um.
# Output slack fell by 0.92 ps and input slack by 0.45 ps for each um from the
# port edge (run f4), so the stage sits nearer the east edge, where the bus
# leaves.
export FABRIC_OFFSET := 45

# Spare cells: the most Manhattan distance in um from any standard cell, and
# from any register of the five control units, to the centre of its nearest
# spare group. The control units' reach sets the setup reserve that the flow
# SDC holds on their registers (specification, Floorplan, spare cells and
# setup reserve). The groups also cover a grid of the free sites at the pitch
# in um, within the reach less the pitch.
export SPARE_REACH      := 40
export SPARE_UNIT_REACH := 20
export SPARE_SITE_PITCH := 4

# Placement
export PLACE_DENSITY           := 0.55
export PLACE_TIMING_OVERFLOW   := 64 20
export GPL_TIMING_DRIVEN       ?= 1
export MIN_ROUTING_LAYER       := M2
export MIN_CLOCK_ROUTING_LAYER := M4
export MAX_ROUTING_LAYER       := M7

# Fanout trees by location on nets above the limit: leaf buffers drive at most
# the leaf count, each buffer above them at most the branch count
export FANOUT_LIMIT        := 200
export FANOUT_LEAF_LOADS   := 24
export FANOUT_BRANCH_LOADS := 8

# Repair draws on the same cells as synthesis
include $(dir $(lastword $(MAKEFILE_LIST)))dont_use.mk
export DONT_USE_CELLS := $(CUERO_DONT_USE_CELLS)

# -----------------------------------------------------------------------------
# Stage inputs
# -----------------------------------------------------------------------------

# A stage reruns when the content of one of its scripts or input files, or one
# of its settings, changes. Each .inputs file is rewritten only when its list
# of hashes and settings differs.
LAYOUT_COMMON := $(FLOW_SCRIPTS)/layout_setup.tcl

INPUTS_2_1_floorplan   := $(LAYOUT_COMMON) $(LAYOUT_NETLIST) $(SCAN_SWAP_TCL) $(FLOW_SCRIPTS)/floorplan.tcl
SETTINGS_2_1_floorplan  = $(PLACE_SITE) $(CORE_UTILIZATION) $(CORE_ASPECT_RATIO) $(CORE_MARGIN) $(DIE_SIZE)

INPUTS_2_2_macros      := $(LAYOUT_COMMON) $(FLOW_SCRIPTS)/macros.tcl $(FLOW_SCRIPTS)/pins.tcl \
                          $(FLOW_SCRIPTS)/tapcell.tcl
SETTINGS_2_2_macros     = $(EDGE_COLUMN) $(MACRO_HALO) $(FABRIC_OFFSET)

INPUTS_2_3_pdn         := $(LAYOUT_COMMON) $(FLOW_SCRIPTS)/pdn.tcl
SETTINGS_2_3_pdn        = $(MACRO_HALO)

INPUTS_3_1_gpl         := $(LAYOUT_COMMON) $(LAYOUT_SDC) $(SCAN_STITCH_TCL) $(FLOW_SCRIPTS)/global_place.tcl \
                          $(FLOW_SCRIPTS)/spare_cells.tcl
SETTINGS_3_1_gpl        = $(SPARE_REACH) $(SPARE_UNIT_REACH) $(SPARE_SITE_PITCH) $(PLACE_DENSITY) $(PLACE_TIMING_OVERFLOW) $(DONT_USE_CELLS) $(MIN_ROUTING_LAYER) \
                          $(MIN_CLOCK_ROUTING_LAYER) $(MAX_ROUTING_LAYER) \
                          $(FANOUT_LIMIT) $(FANOUT_LEAF_LOADS) $(FANOUT_BRANCH_LOADS) \
                          $(if $(filter 0,$(GPL_TIMING_DRIVEN)),untimed)

INPUTS_3_place         := $(LAYOUT_COMMON) $(LAYOUT_SDC) $(FLOW_SCRIPTS)/place.tcl
SETTINGS_3_place        = $(SETTINGS_3_1_gpl)

# Each make writes its own temporary file, as for the synthesis stamp
$(LAYOUT_BUILD)/%.inputs: FORCE
	@mkdir -p $(@D)/logs $(@D)/reports
	@new=$@.$$$$.new; { md5sum $(INPUTS_$*); echo '$(SETTINGS_$*)'; } > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

.PRECIOUS: $(LAYOUT_BUILD)/%.inputs

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------

# The netlist is made before its hash is taken, where a rule for it is known
$(LAYOUT_BUILD)/2_1_floorplan.inputs: $(LAYOUT_NETLIST)

$(LAYOUT_BUILD)/2_1_floorplan.odb: $(LAYOUT_BUILD)/2_1_floorplan.inputs
	$(LAYOUT_OPENROAD) -log $(LAYOUT_BUILD)/logs/2_1_floorplan.log -exit $(FLOW_SCRIPTS)/floorplan.tcl

$(LAYOUT_BUILD)/2_2_macros.odb: $(LAYOUT_BUILD)/2_1_floorplan.odb $(LAYOUT_BUILD)/2_2_macros.inputs
	$(LAYOUT_OPENROAD) -log $(LAYOUT_BUILD)/logs/2_2_macros.log -exit $(FLOW_SCRIPTS)/macros.tcl

$(LAYOUT_BUILD)/2_3_pdn.odb: $(LAYOUT_BUILD)/2_2_macros.odb $(LAYOUT_BUILD)/2_3_pdn.inputs
	$(LAYOUT_OPENROAD) -log $(LAYOUT_BUILD)/logs/2_3_pdn.log -exit $(FLOW_SCRIPTS)/pdn.tcl

# A constraint that matches nothing is only a warning in the timer, so the log is searched
$(LAYOUT_BUILD)/3_1_gpl.odb: $(LAYOUT_BUILD)/2_3_pdn.odb $(LAYOUT_BUILD)/3_1_gpl.inputs
	$(LAYOUT_OPENROAD) -log $(LAYOUT_BUILD)/logs/3_1_gpl.log -exit $(FLOW_SCRIPTS)/global_place.tcl
	@if grep -E "WARNING STA-[0-9]+.*not found" $(LAYOUT_BUILD)/logs/3_1_gpl.log; then \
	  echo "global_place: the constraints name objects that do not exist"; rm -f $@; exit 1; fi

$(LAYOUT_BUILD)/3_place.odb: $(LAYOUT_BUILD)/3_1_gpl.odb $(LAYOUT_BUILD)/3_place.inputs
	$(LAYOUT_OPENROAD) -log $(LAYOUT_BUILD)/logs/3_place.log -exit $(FLOW_SCRIPTS)/place.tcl

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

.PHONY: floorplan place check_floorplan check_targets signoff_early ci-early ci-flow ci-spares layout_picture FORCE

floorplan: $(LAYOUT_BUILD)/2_3_pdn.odb

place: $(LAYOUT_BUILD)/3_place.odb

check_floorplan: $(LAYOUT_BUILD)/3_place.odb
	$(LAYOUT_OPENROAD) -log $(LAYOUT_BUILD)/logs/check_floorplan.log -exit $(FLOW_SCRIPTS)/check_floorplan.tcl
	CHECK_DATABASE=$< $(LAYOUT_OPENROAD) -log $(LAYOUT_BUILD)/logs/check_targets_placed.log \
	  -exit $(FLOW_SCRIPTS)/check_targets.tcl

# Targets that sign-off does not measure, on the final database unless another is named. The floorplan
# check compares the macros with this build's macro stage, which holds another build's database, such
# as the ECO's, to the closed places.
CHECK_DATABASE ?= $(LAYOUT_BUILD)/6_final.odb
CHECK_LOG      ?= check_targets

check_targets:
	CHECK_DATABASE=$(CHECK_DATABASE) $(LAYOUT_OPENROAD) -log $(LAYOUT_BUILD)/logs/$(CHECK_LOG)_floorplan.log \
	  -exit $(FLOW_SCRIPTS)/check_floorplan.tcl
	CHECK_DATABASE=$(CHECK_DATABASE) $(LAYOUT_OPENROAD) -log $(LAYOUT_BUILD)/logs/$(CHECK_LOG).log \
	  -exit $(FLOW_SCRIPTS)/check_targets.tcl

# Constraints and taps of the placed database in every mode and corner
signoff_early: $(LAYOUT_BUILD)/3_place.odb
	signoff run signoff/cuero_lzd.toml -D build=$(LAYOUT_BUILD) --early $< --out $(LAYOUT_BUILD)/signoff_early

# Continuous integration: floorplan to placement, then both checks. The early sign-off judges the global
# placement, with its scan chains, while detailed placement runs, since its tap rule needs no legal rows.
EARLY_JOBS ?= 4

ci-early: $(LAYOUT_BUILD)/3_1_gpl.odb
	signoff run signoff/cuero_lzd.toml -D build=$(LAYOUT_BUILD) --early $< -j $(EARLY_JOBS) \
	  --out $(LAYOUT_BUILD)/signoff_early

ci-flow: check_floorplan ci-early ci-spares

# The spares are complete and within reach once global placement has made them
ci-spares: $(LAYOUT_BUILD)/3_1_gpl.odb
	$(MAKE) check_spares SPARE_DATABASE=$< SPARE_LOG=$(LAYOUT_BUILD)/logs/check_spares_gpl.log

layout_picture: $(LAYOUT_BUILD)/3_place.odb
	$(PYTHON_EXE) $(FLOW_SCRIPTS)/layout_picture.py $(LAYOUT_BUILD)/layout.png

FORCE:

# Setup slack lost to a one-gate spare fix, by distance, from which the
# specification derives the reserve in the flow constraints
spare_fix_cost:
	sta -no_init -exit $(FLOW_SCRIPTS)/spare_fix_cost.tcl

.PHONY: spare_fix_cost
