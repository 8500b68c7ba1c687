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
# Banned cells replaced
# -----------------------------------------------------------------------------

# The swap proves the replacements itself, and writes the nets it touched
$(ECO_SWAP): $(ECO_START) $(KIT_UPDATE_REPORT) eco/swap_banned.tcl eco/prove_mappings.tcl $(ECO_MAPPINGS)
	@mkdir -p $(ECO_BUILD)/logs
	ECO_INPUT=$< ECO_OUTPUT=$@ ECO_NETS_FILE=$(ECO_BUILD)/1_swap_nets.txt \
	  openroad -threads 2 -no_init -exit eco/swap_banned.tcl 2>&1 | tee $(ECO_BUILD)/logs/1_swap.log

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

.PHONY: eco_mappings eco_swap eco_equiv

eco_swap: $(ECO_SWAP)
