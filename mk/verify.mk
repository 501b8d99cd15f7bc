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

# REVISIONS
# Revision B keeps revision A's die area, pins and macro placement exactly. REVB_DB names B's
# routed database and has no default.
OPENROAD ?= openroad
REVA_DB ?= $(BUILD)/final.odb
REVB_DB ?=
COMPARE_OUT ?= $(BUILD)/compare
COMPARE_RUN = $(OPENROAD) -no_init -exit scripts/compare_revisions.tcl
COMPARE_LOG = $(COMPARE_OUT)/compare_revisions.log

.PHONY: compare-revisions compare-revisions-bad

compare-revisions:
	@test -n "$(REVB_DB)" || { echo "compare-revisions: REVB_DB= must name revision B's database"; exit 1; }
	@test -f $(REVA_DB) || { echo "compare-revisions: no database $(REVA_DB)"; exit 1; }
	@test -f $(REVB_DB) || { echo "compare-revisions: no database $(REVB_DB)"; exit 1; }
	@mkdir -p $(COMPARE_OUT)
	@REVA_DB=$(REVA_DB) REVB_DB=$(REVB_DB) $(COMPARE_RUN) > $(COMPARE_LOG) 2>&1; status=$$?; \
	  grep -q '^REVISION COMPARE' $(COMPARE_LOG) || { tail -5 $(COMPARE_LOG); exit 1; }; \
	  grep -E '^(FAIL|revision|REVISION)' $(COMPARE_LOG); exit $$status

# Revision A against itself must fail with each change below, on that change's own item alone.
COMPARE_BAD_CASES := revision_pin_moved/pin/pix_data[0] revision_macro_moved/macro/u_cov1.u_macro

compare-revisions-bad:
	@test -f $(REVA_DB) || { echo "compare-revisions-bad: no database $(REVA_DB)"; exit 1; }
	@mkdir -p $(COMPARE_OUT)/bad
	@set -f; for case in $(COMPARE_BAD_CASES); do \
	  change=$${case%%/*}; rest=$${case#*/}; item=$${rest%%/*}; name=$${rest#*/}; log=$(COMPARE_OUT)/bad/$$change.log; \
	  if REVA_DB=$(REVA_DB) REVB_DB=$(REVA_DB) COMPARE_CHANGE=tests/cases/$$change.tcl $(COMPARE_RUN) > $$log 2>&1; then \
	    echo "compare_revisions passed revision A against itself with tests/cases/$$change.tcl"; exit 1; fi; \
	  awk -v item="$$item" -v name="$$name" '$$1 == "FAIL" { failed++; if ($$2 == item && $$3 == name) caught = 1 } \
	    END { exit !(failed == 1 && caught) }' $$log || \
	    { echo "compare_revisions did not fail on $$item $$name alone"; grep -E '^(FAIL|REVISION)' $$log; tail -3 $$log; exit 1; }; \
	  grep -E '^(FAIL|REVISION)' $$log; \
	done
	@echo "compare_revisions fails on the moved pin and the moved macro, each on its own item, as it should"
