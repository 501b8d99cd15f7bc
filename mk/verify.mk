NETLIST ?= build/colcal/final.v
CHAINS ?= build/colcal/scan_chains.tsv
SCAN_BUILD ?= build/scan-sim
XCHECK_BUILD ?= build/xcheck
PYTHON ?= python3

.PHONY: scan-shift scan-shift-bad four-state four-state-bad

# SCAN SHIFT
scan-shift:
	$(PYTHON) scripts/scan_shift.py --netlist $(NETLIST) --chains $(CHAINS) --build $(SCAN_BUILD)/good

# The check must fail on a copy of the netlist with two scan inputs of one chain swapped, on that
# chain alone, so that the failure is known to come from the break and not from the run.
SCAN_BAD_CHAIN ?= 3
SCAN_BAD_LOG = $(SCAN_BUILD)/bad/scan_shift.log

scan-shift-bad:
	@mkdir -p $(SCAN_BUILD)/bad
	$(PYTHON) tb/scan/break_chain.py --netlist $(NETLIST) --chains $(CHAINS) --chain $(SCAN_BAD_CHAIN) --output $(SCAN_BUILD)/bad/colcal_broken.v
	@if $(PYTHON) scripts/scan_shift.py --netlist $(SCAN_BUILD)/bad/colcal_broken.v --chains $(CHAINS) --build $(SCAN_BUILD)/bad > $(SCAN_BAD_LOG) 2>&1; then \
	  cat $(SCAN_BAD_LOG); echo "scan_shift passed a broken chain"; exit 1; fi
	@cat $(SCAN_BAD_LOG)
	@grep -Eq '^chain +$(SCAN_BAD_CHAIN) .* FAIL' $(SCAN_BAD_LOG) || { echo "scan_shift did not fail chain $(SCAN_BAD_CHAIN)"; exit 1; }
	@test "$$(grep -Ec '^chain +[0-9]+ .* PASS$$' $(SCAN_BAD_LOG))" = 15 || { echo "scan_shift failed other chains than $(SCAN_BAD_CHAIN)"; exit 1; }
	@echo "scan_shift fails on the broken chain as it should"

# FOUR-STATE SIMULATION
four-state:
	$(PYTHON) tb/xcheck/xcheck.py --build $(XCHECK_BUILD)/rtl

# The check must fail on a copy of the RTL whose AXI state register has no reset.
XCHECK_BAD_LOG = $(XCHECK_BUILD)/bad.log

four-state-bad:
	@mkdir -p $(XCHECK_BUILD)
	@if $(PYTHON) tb/xcheck/xcheck.py --build $(XCHECK_BUILD)/bad --drop-reset rtl/colcal_axi.sv:state > $(XCHECK_BAD_LOG) 2>&1; then \
	  cat $(XCHECK_BAD_LOG); echo "four-state check passed a register without reset"; exit 1; fi
	@cat $(XCHECK_BAD_LOG)
	@grep -q '^UNKNOWN s_axi_' $(XCHECK_BAD_LOG) || { echo "four-state check failed without an unknown AXI output"; exit 1; }
	@echo "four-state check fails on the register without reset as it should"
