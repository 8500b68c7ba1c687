# ==============================================================================
# synth.mk : synthesis of cuero_lzd through OpenROAD-flow-scripts
# ==============================================================================

CUERO_FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
CUERO_ROOT_DIR := $(abspath $(CUERO_FLOW_DIR)/..)

include $(CUERO_FLOW_DIR)/dont_use.mk

# ORFS invocation
# ORFS names 1_2_yosys.v and 1_2_yosys.sdc as two targets of one ungrouped rule, so under make -j each target
# starts its own Yosys run on the same files. Its make is therefore kept to one job.
CUERO_BUILD ?= build/cuero_lzd
CUERO_WORK   = $(abspath $(CUERO_BUILD))/orfs
CUERO_ORFS   = $(MAKE) -j 1 --no-print-directory -C $(FLOW_HOME) \
               DESIGN_CONFIG=$(CUERO_ROOT_DIR)/flow/config.mk \
               WORK_HOME=$(CUERO_WORK)
CUERO_SYNTH_RESULTS = $(CUERO_WORK)/results/asap7/cuero_lzd/base

# Synthesis inputs
CUERO_SYNTH_RTL = $(addprefix $(CUERO_ROOT_DIR)/,$(shell python3 -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(CUERO_ROOT_DIR)/design.json))
CUERO_SYNTH_INPUTS = $(CUERO_SYNTH_RTL) \
                     $(CUERO_ROOT_DIR)/flow/config.mk \
                     $(CUERO_ROOT_DIR)/flow/dont_use.mk \
                     $(CUERO_ROOT_DIR)/flow/synth.mk \
                     $(CUERO_ROOT_DIR)/constraints/cuero_lzd.sdc

# ==============================================================================
# Targets
# ==============================================================================

.PHONY: synth synth-timing cuero-synth-force

synth: $(CUERO_BUILD)/1_synth.v $(CUERO_BUILD)/1_synth.sdc

# Content stamp
# The stamp is rewritten only when a checksum changes, so a fresh checkout or a touched file does not resynthesize.
# Each make writes its own temporary file: makes that run side by side in one checkout (the sign-off's
# checks beside the ECO) once shared one and wrote a stamp with a line twice, which started synthesis again.
$(CUERO_BUILD)/synth_inputs.sha256: cuero-synth-force
	@mkdir -p $(@D)
	@new=$@.$$$$.new; { sha256sum $(CUERO_SYNTH_INPUTS); yosys -V; } > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

# ORFS keys its own rebuilds on time stamps and not on the don't-use list, so each run starts clean.
$(CUERO_BUILD)/1_synth.v $(CUERO_BUILD)/1_synth.sdc &: $(CUERO_BUILD)/synth_inputs.sha256
	$(CUERO_ORFS) clean_synth
	$(CUERO_ORFS) DONT_USE_CELLS='$(CUERO_DONT_USE_CELLS) $(CUERO_SYNTH_DONT_USE_CELLS)' synth
	cp $(CUERO_SYNTH_RESULTS)/1_2_yosys.v $(CUERO_BUILD)/1_synth.v
	cp $(CUERO_ROOT_DIR)/constraints/cuero_lzd.sdc $(CUERO_BUILD)/1_synth.sdc

# Quick timing view at both corners
synth-timing: $(CUERO_BUILD)/1_synth.v $(CUERO_BUILD)/1_synth.sdc
	CUERO_NETLIST=$(CUERO_BUILD)/1_synth.v CUERO_SDC=$(CUERO_BUILD)/1_synth.sdc \
	CUERO_DONT_USE_CELLS='$(CUERO_DONT_USE_CELLS) $(CUERO_SYNTH_DONT_USE_CELLS)' \
	  openroad -no_init -no_splash -threads 4 -exit $(CUERO_FLOW_DIR)/scripts/synth_timing.tcl \
	  > $(CUERO_BUILD)/synth_timing.rpt 2>&1 || { cat $(CUERO_BUILD)/synth_timing.rpt; exit 1; }
	cat $(CUERO_BUILD)/synth_timing.rpt
