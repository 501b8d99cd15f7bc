BUILD ?= build/colcal
OPENROAD ?= openroad
TCLSH ?= tclsh
KLAYOUT_PYTHON ?= $(PYTHON_EXE)

PHYS_REPORTS ?= $(BUILD)/reports
PHYS_BAD := $(PHYS_REPORTS)/bad
OUTLINE_FIGURES ?= $(PHYS_REPORTS)/utilization_figures.txt
UTILIZATION_BAD ?= tests/cases/utilization_bad.tcl
ARRIVAL_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
PHYS_RUN = $(OPENROAD) -no_init -exit

.PHONY: clock-arrival clock-arrival-bad sram-pin-slew sram-pin-slew-bad antenna-model antenna-model-bad sram-antenna crossing-skew utilization utilization-bad outline outline-bad clock-picture

# DATABASES
# Each check has its own database; DB= on the command line replaces it.
clock-arrival: DB = $(BUILD)/cts.odb
clock-arrival-bad: DB = $(BUILD)/placed.odb
utilization utilization-bad: DB = $(BUILD)/final.odb
clock-picture: DB = $(BUILD)/cts.odb

# CLOCK ARRIVAL
# One session for each corner, because latencies of several loaded corners mix. ARRIVAL_SPEF_DIR
# names a folder of extracted SPEF by corner; without it the wires are estimated from placement.
ARRIVAL_SPEF_DIR ?=
clock-arrival:
	@test -f $(DB) || { echo "clock-arrival: no database $(DB)"; exit 1; }
	@mkdir -p $(PHYS_REPORTS)
	@failed=0; for corner in $(ARRIVAL_CORNERS); do \
	  log=$(PHYS_REPORTS)/clock_arrival_$$corner.log; \
	  DB=$(DB) CORNER=$$corner SPEF_DIR=$(ARRIVAL_SPEF_DIR) REPORTS=$(PHYS_REPORTS) $(PHYS_RUN) scripts/clock_arrival.tcl > $$log 2>&1 || failed=1; \
	  grep -E '^(FAIL|CLOCK ARRIVAL)' $$log || { tail -5 $$log; failed=1; }; \
	done; exit $$failed

# The check must fail on the placed database, whose clocks are ideal.
clock-arrival-bad:
	@test -f $(DB) || { echo "clock-arrival-bad: no database $(DB)"; exit 1; }
	@mkdir -p $(PHYS_BAD)
	@if DB=$(DB) CORNER=ss_100C_1v60 REPORTS=$(PHYS_BAD) $(PHYS_RUN) scripts/clock_arrival.tcl > $(PHYS_BAD)/clock_arrival.log 2>&1; then \
	  echo "clock_arrival passed a database with ideal clocks"; exit 1; fi
	@grep -q '^FAIL tree/core_clk' $(PHYS_BAD)/clock_arrival.log || \
	  { echo "clock_arrival failed, but not on the missing tree"; tail -5 $(PHYS_BAD)/clock_arrival.log; exit 1; }
	@grep -E '^FAIL tree' $(PHYS_BAD)/clock_arrival.log
	@echo "clock_arrival fails on the database with ideal clocks as it should"

# SRAM ADDRESS AND MASK PIN SLEW
# The bound of 0.5 ns on these pins is the flow's, from its run-time Liberty copy, and this STA can't
# state it in the constraints, so each corner's extraction is read here. SLEW_SPEF_DIR names the
# sign-off command's folder of SPEF by corner.
sram-pin-slew sram-pin-slew-bad: DB = $(BUILD)/final.odb
SLEW_SPEF_DIR ?= $(abspath $(SIGNOFF_OUT))/parasitics
sram-pin-slew:
	@test -f $(DB) || { echo "sram-pin-slew: no database $(DB)"; exit 1; }
	@mkdir -p $(PHYS_REPORTS)
	@failed=0; for corner in $(ARRIVAL_CORNERS); do \
	  log=$(PHYS_REPORTS)/sram_pin_slew_$$corner.log; \
	  DB=$(DB) CORNER=$$corner SPEF_DIR=$(SLEW_SPEF_DIR) REPORTS=$(PHYS_REPORTS) $(PHYS_RUN) scripts/sram_pin_slew.tcl > $$log 2>&1 || failed=1; \
	  grep -E '^(pins|SRAM PIN SLEW)' $$log || { tail -5 $$log; failed=1; }; \
	done; exit $$failed

# The check must fail on the same pins held to 50 ps.
sram-pin-slew-bad:
	@test -f $(DB) || { echo "sram-pin-slew-bad: no database $(DB)"; exit 1; }
	@mkdir -p $(PHYS_BAD)
	@if SLEW_LIMIT=0.05 DB=$(DB) CORNER=ss_100C_1v60 SPEF_DIR=$(SLEW_SPEF_DIR) REPORTS=$(PHYS_BAD) $(PHYS_RUN) scripts/sram_pin_slew.tcl \
	  > $(PHYS_BAD)/sram_pin_slew.log 2>&1; then echo "sram_pin_slew passed pins held to 50 ps"; exit 1; fi
	@grep -q '^SRAM PIN SLEW FAIL' $(PHYS_BAD)/sram_pin_slew.log || \
	  { echo "sram_pin_slew failed, but not on the pins"; tail -5 $(PHYS_BAD)/sram_pin_slew.log; exit 1; }
	@grep -E '^(pins|SRAM PIN SLEW)' $(PHYS_BAD)/sram_pin_slew.log
	@echo "sram_pin_slew fails on pins held to 50 ps as it should"

# ANTENNA MODELS
# The flow sets the antenna models of the diode and of the SRAM inputs at the repair stage of global
# routing, so the routed databases must state them: no gate area on the diode's pin, and on each SRAM
# input the gate area of the table that scripts/sram_antenna.py writes. The CI database, placed
# before that stage, still has the kit's diode and the LEF copy's 0.06 um2, and must fail.
ANTENNA_TABLE ?= $(BUILD)/views/sram_antenna.tsv
antenna-model: DB = $(BUILD)/final.odb
antenna-model: $(ANTENNA_TABLE)
	@test -f $(DB) || { echo "antenna-model: no database $(DB)"; exit 1; }
	@mkdir -p $(PHYS_REPORTS)
	@$(OPENROAD) -python -no_init -exit scripts/antenna_model.py --table $(ANTENNA_TABLE) $(DB) \
	  > $(PHYS_REPORTS)/antenna_model.log 2>&1; status=$$?; \
	  grep -E '^(FAIL|ANTENNA MODEL|.*: (diode|[0-9]+ SRAM))' $(PHYS_REPORTS)/antenna_model.log || tail -5 $(PHYS_REPORTS)/antenna_model.log; exit $$status

antenna-model-bad: DB = $(BUILD)/place_global.odb
antenna-model-bad: $(ANTENNA_TABLE)
	@test -f $(DB) || { echo "antenna-model-bad: no database $(DB)"; exit 1; }
	@mkdir -p $(PHYS_BAD)
	@if $(OPENROAD) -python -no_init -exit scripts/antenna_model.py --table $(ANTENNA_TABLE) $(DB) \
	  > $(PHYS_BAD)/antenna_model.log 2>&1; then echo "antenna_model passed the kit's diode and the LEF copy's SRAM inputs"; exit 1; fi
	@grep -q "^FAIL .*the diode's pin has a gate area of 0.4347" $(PHYS_BAD)/antenna_model.log && \
	  grep -q '^FAIL .*SRAM pin din0\[0\] states \[0.06\] gate area' $(PHYS_BAD)/antenna_model.log || \
	  { echo "antenna_model failed, but not on the diode and the SRAM inputs"; tail -5 $(PHYS_BAD)/antenna_model.log; exit 1; }
	@grep -c '^FAIL' $(PHYS_BAD)/antenna_model.log
	@echo "antenna_model fails on the kit's diode and the LEF copy's SRAM inputs as it should"

# SRAM ANTENNA FIGURES
# What the macro's own layout joins to each signal pin when the pin's layer is made: metal side area
# of that layer, gate area and diffusion area. The flow's table (--table) gives each input to the
# router as its gate area less its own side area over 400, the technology LEF's least ratio.
sram-antenna:
	@mkdir -p $(PHYS_REPORTS)
	$(KLAYOUT_PYTHON) scripts/sram_antenna.py > $(PHYS_REPORTS)/sram_antenna.txt || { cat $(PHYS_REPORTS)/sram_antenna.txt; exit 1; }
	@cat $(PHYS_REPORTS)/sram_antenna.txt

# CLOCK PIN SKEW OF THE CROSSINGS
# How far the two clock pins may move apart, each way, before a path between the clocks fails, on
# the sign-off command's extraction. The integration notes give these figures.
crossing-skew: DB = $(BUILD)/final.odb
crossing-skew:
	@test -f $(DB) || { echo "crossing-skew: no database $(DB)"; exit 1; }
	@mkdir -p $(PHYS_REPORTS)
	@failed=0; for corner in $(ARRIVAL_CORNERS); do \
	  log=$(PHYS_REPORTS)/crossing_skew_$$corner.log; \
	  DB=$(DB) CORNER=$$corner SPEF_DIR=$(SLEW_SPEF_DIR) REPORTS=$(PHYS_REPORTS) $(PHYS_RUN) scripts/crossing_skew.tcl > $$log 2>&1 || failed=1; \
	  grep -E '^axi_clk may' $$log || { tail -5 $$log; failed=1; }; \
	done; exit $$failed

# CLOCK PICTURE
clock-picture: PNG = $(BUILD)/clock_tree.png
clock-picture:
	@mkdir -p $(PHYS_REPORTS) $(dir $(PNG))
	DB=$(DB) OUT=$(PHYS_REPORTS)/clock_tree.txt $(PHYS_RUN) scripts/clock_tree_dump.tcl > $(PHYS_REPORTS)/clock_tree_dump.log 2>&1 || \
	  { tail -5 $(PHYS_REPORTS)/clock_tree_dump.log; exit 1; }
	$(KLAYOUT_PYTHON) scripts/clock_tree_image.py $(PHYS_REPORTS)/clock_tree.txt $(PNG)

# UTILIZATION
utilization:
	@test -f $(DB) || { echo "utilization: no database $(DB)"; exit 1; }
	@mkdir -p $(PHYS_REPORTS)
	@DB=$(DB) REPORTS=$(PHYS_REPORTS) $(PHYS_RUN) scripts/utilization.tcl > $(PHYS_REPORTS)/utilization.log 2>&1; \
	  status=$$?; grep -q '^UTILIZATION' $(PHYS_REPORTS)/utilization.log || { tail -5 $(PHYS_REPORTS)/utilization.log; exit 1; }; \
	  sed -n '/^term/,$$p' $(PHYS_REPORTS)/utilization.log; exit $$status

# The check must fail on the changes in the bad input, each on its own item.
utilization-bad:
	@test -f $(DB) || { echo "utilization-bad: no database $(DB)"; exit 1; }
	@test -f $(UTILIZATION_BAD) || { echo "utilization-bad: no bad input $(UTILIZATION_BAD)"; exit 1; }
	@mkdir -p $(PHYS_BAD)
	@if DB=$(DB) UTILIZATION_CHANGE=$(UTILIZATION_BAD) REPORTS=$(PHYS_BAD) $(PHYS_RUN) scripts/utilization.tcl > $(PHYS_BAD)/utilization.log 2>&1; then \
	  echo "utilization passed a bad database"; exit 1; fi
	@for item in master_class outline; do \
	  grep -q "^FAIL $$item" $(PHYS_BAD)/utilization.log || { echo "utilization missed $$item"; tail -5 $(PHYS_BAD)/utilization.log; exit 1; }; done
	@grep '^FAIL' $(PHYS_BAD)/utilization.log
	@echo "utilization fails on the bad database as it should"

# OUTLINE
# The figures are those of the last utilization run, which writes them whether it passes or not.
outline:
	@test -f $(OUTLINE_FIGURES) || { echo "outline: no figures $(OUTLINE_FIGURES); make utilization writes them"; exit 1; }
	$(TCLSH) scripts/solve_outline.tcl $(OUTLINE_FIGURES) $(PHYS_REPORTS)/outline.tcl

# With 0.1 mm2 of cells the solved core is too narrow for the macro rows, and the solver must
# refuse the end channels.
outline-bad:
	@test -f $(OUTLINE_FIGURES) || { echo "outline-bad: no figures $(OUTLINE_FIGURES); make utilization writes them"; exit 1; }
	@mkdir -p $(PHYS_BAD)
	@sed 's/^cell_area_um2 .*/cell_area_um2 100000.0/' $(OUTLINE_FIGURES) > $(PHYS_BAD)/figures_small.txt
	@if $(TCLSH) scripts/solve_outline.tcl $(PHYS_BAD)/figures_small.txt > $(PHYS_BAD)/outline.log 2>&1; then \
	  echo "solve_outline passed an outline with end channels below 50 um"; exit 1; fi
	@grep -q '^FAIL end_channels' $(PHYS_BAD)/outline.log || \
	  { echo "solve_outline failed, but not on the end channels"; tail -5 $(PHYS_BAD)/outline.log; exit 1; }
	@grep -E '^(die|FAIL)' $(PHYS_BAD)/outline.log
	@echo "solve_outline refuses end channels below 50 um as it should"
