# =============================================================================
# checks.mk : scan shift and reset simulations of the netlists
# =============================================================================

CHECKS_BUILD  := $(BUILD)/checks_sim
SCAN_NETLIST  ?= $(BLOCK)/6_final.v
SCAN_CHAINS   ?= $(BLOCK)/scan_chains.tsv
RESET_NETLIST ?= $(BLOCK)/1_synth.v

.PHONY: scan-shift reset-sim checks-faults

# Trace and shift every scan chain of the netlist, in shift mode
scan-shift:
	$(PYTHON) checks/scan_shift.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	  --build $(CHECKS_BUILD)/scan_shift

# Control outputs known after the three resets, four-state
reset-sim:
	$(PYTHON) checks/reset_sim.py --netlist $(RESET_NETLIST) --build $(CHECKS_BUILD)/reset_sim

# -----------------------------------------------------------------------------
# Faulty copies that each check must reject
# -----------------------------------------------------------------------------

FAULTS := $(CHECKS_BUILD)/faults

checks-faults:
	$(PYTHON) checks/make_faults.py scan-cut --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	  --output $(FAULTS)/scan_cut.v --build $(FAULTS)
	$(PYTHON) checks/make_faults.py scan-swap --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	  --chain 8 --stage 100 --output $(FAULTS)/scan_swap.v --build $(FAULTS)
	$(PYTHON) checks/make_faults.py reset-cut --netlist $(RESET_NETLIST) \
	  --output $(FAULTS)/reset_cut.v --build $(FAULTS)
	if $(PYTHON) checks/scan_shift.py --netlist $(FAULTS)/scan_cut.v --chains $(SCAN_CHAINS) \
	  --build $(FAULTS)/scan_cut; then echo "checks-faults: scan-shift passed a cut chain"; exit 1; fi
	if $(PYTHON) checks/scan_shift.py --netlist $(FAULTS)/scan_swap.v --chains $(SCAN_CHAINS) \
	  --build $(FAULTS)/scan_swap; then echo "checks-faults: scan-shift passed swapped stages"; exit 1; fi
	if $(PYTHON) checks/reset_sim.py --netlist $(FAULTS)/reset_cut.v --build $(FAULTS)/reset_cut; \
	  then echo "checks-faults: reset-sim passed a flop without reset"; exit 1; fi
	@echo "checks-faults: every fault rejected"
