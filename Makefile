DESIGN_JSON ?= design.json
BUILD ?= build/colcal
YOSYS ?= yosys
OPENROAD ?= openroad
TCLSH ?= tclsh
PYTHON ?= python3
KLAYOUT_PYTHON ?= $(PYTHON_EXE)

PLACE_TIMING_DRIVEN ?= 0
ECO_REPAIR ?= 1
export DESIGN_JSON PLACE_TIMING_DRIVEN ECO_REPAIR
export FLOW_BUILD := $(abspath $(BUILD))
RUN = $(OPENROAD) -no_init -exit

RTL_FILES := $(shell $(PYTHON) -c 'import json, glob; d = json.load(open("$(DESIGN_JSON)")); print(" ".join(d["files"] + [f for i in (d.get("inc") or []) for f in glob.glob(i + "/*")]))' 2>/dev/null)
SETTINGS := flow/settings.tcl
KIT_LEFS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
SRAM_KIT_VIEWS := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
SRAM_KIT_LAYOUT := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
SESSION := flow/session.tcl $(SETTINGS) constraints/colcal_func.sdc constraints/colcal_shift.sdc

.PHONY: synth floorplan pdn global_place place scan cts global_route global_route_repair route eco ci-flow check-floorplan check-floorplan-bad FORCE

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
pdn: $(BUILD)/pdn.odb
global_place: $(BUILD)/place_global.odb
place: $(BUILD)/placed.odb
scan: $(BUILD)/scan.odb
cts: $(BUILD)/cts.odb
global_route: $(BUILD)/global_route.odb
global_route_repair: $(BUILD)/global_route_repair.odb
route: $(BUILD)/route.odb
eco: $(BUILD)/final.odb

# CONTENT STAMPS
# A stage runs again only when the content of its inputs or the tool changes. Each stamp holds a
# hash of those and is rewritten only when the hash moves, so make sees no newer date otherwise.
define stamp
	@mkdir -p $(dir $@)
	@{ $(2); cat $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

$(BUILD)/stamps/views: FORCE
	$(call stamp,scripts/sram_views.tcl $(SRAM_KIT_VIEWS),echo views)
$(BUILD)/stamps/sram_antenna: FORCE
	$(call stamp,scripts/sram_antenna.py $(SRAM_KIT_LAYOUT),echo sram antenna)
$(BUILD)/stamps/synth: FORCE
	$(call stamp,$(DESIGN_JSON) $(RTL_FILES) flow/synth.tcl flow/abc_delay.script $(SETTINGS),$(YOSYS) -V)
$(BUILD)/stamps/floorplan: $(BUILD)/synth.v FORCE
	$(call stamp,$(BUILD)/synth.v flow/floorplan.tcl $(SESSION) $(wildcard $(PIN_ORDER)),$(OPENROAD) -version)
$(BUILD)/stamps/pdn: $(BUILD)/floorplan.odb FORCE
	$(call stamp,$(BUILD)/floorplan.odb flow/pdn.tcl $(SESSION),$(OPENROAD) -version)
$(BUILD)/stamps/global_place: $(BUILD)/pdn.odb FORCE
	$(call stamp,$(BUILD)/pdn.odb flow/global_place.tcl $(SESSION),$(OPENROAD) -version; echo $(PLACE_TIMING_DRIVEN))
$(BUILD)/stamps/place: $(BUILD)/place_global.odb FORCE
	$(call stamp,$(BUILD)/place_global.odb flow/place.tcl $(SESSION),$(OPENROAD) -version)
$(BUILD)/stamps/scan: $(BUILD)/placed.odb FORCE
	$(call stamp,$(BUILD)/placed.odb flow/scan.tcl $(SESSION),$(OPENROAD) -version)
$(BUILD)/stamps/cts: $(BUILD)/scan.odb FORCE
	$(call stamp,$(BUILD)/scan.odb flow/cts.tcl $(SESSION),$(OPENROAD) -version)
$(BUILD)/stamps/global_route: $(BUILD)/cts.odb FORCE
	$(call stamp,$(BUILD)/cts.odb flow/global_route.tcl $(SESSION),$(OPENROAD) -version)
$(BUILD)/stamps/global_route_repair: $(BUILD)/global_route.odb $(BUILD)/views/sram_antenna.tsv FORCE
	$(call stamp,$(BUILD)/global_route.odb $(BUILD)/views/sram_antenna.tsv flow/global_route_repair.tcl $(SESSION),$(OPENROAD) -version)
$(BUILD)/stamps/route: $(BUILD)/global_route_repair.odb FORCE
	$(call stamp,$(BUILD)/global_route_repair.odb flow/route.tcl $(SESSION),$(OPENROAD) -version)
$(BUILD)/stamps/eco: $(BUILD)/route.odb FORCE
	$(call stamp,$(BUILD)/route.odb flow/eco.tcl scripts/clock_arrival.tcl $(SESSION),$(OPENROAD) -version; echo $(ECO_REPAIR))

# STAGES
$(BUILD)/views/.done: $(BUILD)/stamps/views
	$(TCLSH) scripts/sram_views.tcl
	@touch $@

# Gate areas of the SRAM inputs for the router, measured in the macro's layout
$(BUILD)/views/sram_antenna.tsv: $(BUILD)/stamps/sram_antenna
	$(KLAYOUT_PYTHON) scripts/sram_antenna.py --table $@ > $(BUILD)/sram_antenna.log 2>&1 || { cat $(BUILD)/sram_antenna.log; exit 1; }

$(BUILD)/synth.v: $(BUILD)/stamps/synth $(BUILD)/views/.done
	@test -n "$(RTL_FILES)" || { echo "no RTL files in $(DESIGN_JSON)"; exit 1; }
	$(YOSYS) -c flow/synth.tcl > $(BUILD)/synth.log 2>&1 || { tail -20 $(BUILD)/synth.log; exit 1; }
	@cat $(BUILD)/synth_units.txt

$(BUILD)/floorplan.odb: $(BUILD)/stamps/floorplan
	$(RUN) flow/floorplan.tcl > $(BUILD)/floorplan.log 2>&1 || { tail -20 $(BUILD)/floorplan.log; exit 1; }

$(BUILD)/pdn.odb: $(BUILD)/stamps/pdn
	$(RUN) flow/pdn.tcl > $(BUILD)/pdn.log 2>&1 || { tail -20 $(BUILD)/pdn.log; exit 1; }

$(BUILD)/place_global.odb: $(BUILD)/stamps/global_place
	$(RUN) flow/global_place.tcl > $(BUILD)/global_place.log 2>&1 || { tail -20 $(BUILD)/global_place.log; exit 1; }

$(BUILD)/placed.odb: $(BUILD)/stamps/place
	$(RUN) flow/place.tcl > $(BUILD)/place.log 2>&1 || { tail -20 $(BUILD)/place.log; exit 1; }
	@sed -n '/^worst setup slack by class/,/^tns/p' $(BUILD)/place.log
	IMAGE_LEFS="$(KIT_LEFS) $(abspath $(BUILD))/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef" \
	  $(KLAYOUT_PYTHON) scripts/layout_image.py $(BUILD)/placed.def $(BUILD)/placed.png

$(BUILD)/scan.odb: $(BUILD)/stamps/scan
	$(RUN) flow/scan.tcl > $(BUILD)/scan.log 2>&1 || { tail -20 $(BUILD)/scan.log; exit 1; }
	@grep -E '^chain ' $(BUILD)/scan.log

$(BUILD)/cts.odb: $(BUILD)/stamps/cts
	$(RUN) flow/cts.tcl > $(BUILD)/cts.log 2>&1 || { tail -20 $(BUILD)/cts.log; exit 1; }
	@grep -E '^(worst slack|tns|Design area)' $(BUILD)/cts.log | tail -4

$(BUILD)/final.def $(BUILD)/final.v: $(BUILD)/final.odb

$(BUILD)/global_route.odb: $(BUILD)/stamps/global_route
	$(RUN) flow/global_route.tcl > $(BUILD)/global_route.log 2>&1 || { tail -20 $(BUILD)/global_route.log; exit 1; }
	@grep -A8 'Final congestion report' $(BUILD)/global_route.log

$(BUILD)/global_route_repair.odb: $(BUILD)/stamps/global_route_repair
	$(RUN) flow/global_route_repair.tcl > $(BUILD)/global_route_repair.log 2>&1 || { tail -20 $(BUILD)/global_route_repair.log; exit 1; }
	@grep -A8 'Final congestion report' $(BUILD)/global_route_repair.log | tail -9

$(BUILD)/route.odb: $(BUILD)/stamps/route
	$(RUN) flow/route.tcl > $(BUILD)/route.log 2>&1 || { tail -20 $(BUILD)/route.log; exit 1; }
	@grep -E 'Number of violations|elapsed time' $(BUILD)/route.log | tail -4

$(BUILD)/final.odb: $(BUILD)/stamps/eco
	$(RUN) flow/eco.tcl > $(BUILD)/eco.log 2>&1 || { tail -20 $(BUILD)/eco.log; exit 1; }
	IMAGE_LEFS="$(KIT_LEFS) $(abspath $(BUILD))/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef" \
	  $(KLAYOUT_PYTHON) scripts/layout_image.py $(BUILD)/final.def $(BUILD)/final.png

# CHECKS
check-floorplan: $(BUILD)/placed.odb
	CHECK_STAGE=placed $(RUN) scripts/check_floorplan.tcl > $(BUILD)/check_floorplan.log 2>&1 || { grep -E '^(FAIL|FLOORPLAN)' $(BUILD)/check_floorplan.log; tail -5 $(BUILD)/check_floorplan.log; exit 1; }
	@grep -E '^(FAIL|note|FLOORPLAN)' $(BUILD)/check_floorplan.log

# The check must fail on the changes in tests/cases/floorplan_bad.tcl, each on its own item.
check-floorplan-bad: $(BUILD)/place_global.odb
	@if CHECK_STAGE=place_global CHECK_CHANGE=tests/cases/floorplan_bad.tcl $(RUN) scripts/check_floorplan.tcl > $(BUILD)/check_floorplan_bad.log 2>&1; then \
	  echo "check_floorplan passed a bad floorplan"; exit 1; fi
	@for item in macro_orientation pin_sides clock_gate_test_pins end_channels end_channel_straps asynchronous_resets; do \
	  grep -q "^FAIL $$item" $(BUILD)/check_floorplan_bad.log || { echo "check_floorplan missed $$item"; exit 1; }; done
	@grep -E '^FAIL' $(BUILD)/check_floorplan_bad.log
	@echo "check_floorplan fails on the bad floorplan as it should"

# The chain trace must fail on a stitched database with one flop cut out of chain 5.
check-chains-bad: $(BUILD)/scan.odb
	@if CHECK_STAGE=scan CHECK_CHANGE=tests/cases/scan_chain_bad.tcl $(RUN) scripts/check_floorplan.tcl > $(BUILD)/check_chains_bad.log 2>&1; then \
	  echo "check_floorplan passed a broken chain"; exit 1; fi
	@grep -q '^FAIL scan_chains' $(BUILD)/check_chains_bad.log || { echo "check_floorplan missed the broken chain"; exit 1; }
	@grep '^FAIL scan_chains' $(BUILD)/check_chains_bad.log
	@echo "check_floorplan fails on the broken chain as it should"

# CI: the flow through global placement in its own folder, held to the floorplan and constraint
# checks. Placement there is for wirelength alone, which keeps the run short.
CI_BUILD ?= build/colcal-ci

ci-flow:
	$(MAKE) BUILD=$(CI_BUILD) PLACE_TIMING_DRIVEN=0 global_place
	CHECK_STAGE=place_global FLOW_BUILD=$(abspath $(CI_BUILD)) $(RUN) scripts/check_floorplan.tcl > $(CI_BUILD)/check_floorplan.log 2>&1 || \
	  { grep -E '^(FAIL|FLOORPLAN)' $(CI_BUILD)/check_floorplan.log; tail -5 $(CI_BUILD)/check_floorplan.log; exit 1; }
	@grep -E '^(FAIL|note|FLOORPLAN)' $(CI_BUILD)/check_floorplan.log

# EARLY SIGN-OFF on the placed CI database: constraints and taps in every mode and corner
ci-early: ci-flow
	signoff run signoff/colcal.toml --early $(CI_BUILD)/place_global.odb -j 8 --out build/ci-early

# MODEL AND VECTORS
model:
	$(PYTHON) -m pytest model -q

vectors:
	$(PYTHON) model/gen_vectors.py tests/cases

# CI: every landing. The model tests also regenerate the vectors and fail on any difference, and
# coverage is held from RTL freeze on.
ci-signoff:
	signoff run signoff/colcal.toml --only lock,design,bench,coverage,mutants -j 8 --out build/ci-signoff

# Revision B's bench runs on a patched copy of its own, so that an ECO patch that fails to apply or
# breaks the bench is caught here and not first by make signoff.
CI_REVB ?= build/revb-ci

ci-revb:
	$(MAKE) BUILD_REVB=$(CI_REVB) revb-design
	signoff run signoff/colcal_revb.toml --only design,bench -D revb=$(CI_REVB) -j 8 --out build/ci-revb

ci:
	$(MAKE) model
	$(MAKE) ci-signoff
	$(MAKE) ci-revb
	$(MAKE) ci-early
	$(MAKE) BUILD=$(CI_BUILD) check-floorplan-bad
	$(MAKE) antenna-parser
	$(MAKE) BUILD=$(CI_BUILD) antenna-model-bad
	@echo "ci: 7 passed, 0 failed"

# The ECO stage's reader of the router's antenna report, on a report in its form and on one with a
# violation outside any net and pin, which it must refuse.
antenna-parser:
	$(TCLSH) scripts/antenna_parser_test.tcl

.PHONY: ci ci-signoff ci-revb ci-early model vectors antenna-parser

FORCE:

# SIGN-OFF
# The command judges each revision's routed database and GDS; our own scripts cover scan, four-state
# simulation, utilization, clock arrival at ports and macros, and the floorplan targets, and the two
# revisions are compared. Both revisions' views are built too. make -k runs every one of them
# whatever fails first.
SIGNOFF_OUT ?= build/signoff/colcal
# SIGNOFF_ARGS=--record makes both sign-off runs write their figures into runs/signoff.csv, which
# the command's record check compares each later run with.
SIGNOFF_ARGS ?=
SIGNOFF_REVB_OUT ?= build/signoff/colcal_revb
BUILD_REVB ?= build/revb

REVA_SIGNOFF := signoff-command scan-shift four-state utilization clock-arrival-final sram-pin-slew-final check-floorplan-final views \
  antenna-model
REVB_SIGNOFF := revb-signoff-command revb-scan-shift revb-four-state revb-utilization revb-clock-arrival-final revb-sram-pin-slew-final \
  revb-check-floorplan-final revb-views revb-compare lef-compare revb-antenna-model

signoff: $(REVA_SIGNOFF) $(REVB_SIGNOFF)

# In one run from an empty build folder, the checks of the routed design wait for what they read:
# scan shift for the final netlist, utilization for the final database, clock arrival for the
# sign-off command's extracted parasitics.
# Run alone, each reads what the build folder holds.
ifneq ($(filter signoff,$(MAKECMDGOALS)),)
scan-shift: $(BUILD)/final.v
utilization: $(BUILD)/final.odb
antenna-model: $(BUILD)/final.odb
clock-arrival-final: $(BUILD)/final.odb signoff-command
revb-clock-arrival-final: $(BUILD_REVB)/final.odb revb-signoff-command
sram-pin-slew-final: $(BUILD)/final.odb signoff-command
revb-sram-pin-slew-final: $(BUILD_REVB)/final.odb revb-signoff-command
endif

signoff-command: $(BUILD)/final.odb $(BUILD)/final.gds
	signoff run signoff/colcal.toml -j 8 $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)

# Argument: build folder
define check_floorplan_final
	CHECK_STAGE=final FLOW_BUILD=$(abspath $(1)) $(RUN) scripts/check_floorplan.tcl > $(1)/check_floorplan_final.log 2>&1 || \
	  { grep -E '^(FAIL|FLOORPLAN)' $(1)/check_floorplan_final.log; tail -5 $(1)/check_floorplan_final.log; exit 1; }
	@grep -E '^(FAIL|note|FLOORPLAN)' $(1)/check_floorplan_final.log
endef

check-floorplan-final: $(BUILD)/final.odb
	$(call check_floorplan_final,$(BUILD))

# REVISION B
# make builds a target once a run, so a check that revision A has run already is run again for
# revision B in a make of its own, with B's files on its command line.
revb-signoff-command: $(BUILD_REVB)/final.odb $(BUILD_REVB)/final.gds $(BUILD)/final.odb
	signoff run signoff/colcal_revb.toml -D revb=$(BUILD_REVB) -j 8 $(SIGNOFF_ARGS) --out $(SIGNOFF_REVB_OUT)

revb-scan-shift: $(BUILD_REVB)/final.v
	$(MAKE) scan-shift NETLIST=$(BUILD_REVB)/final.v CHAINS=$(BUILD_REVB)/scan_chains.tsv SCAN_BUILD=$(BUILD_REVB)/scan-sim

revb-four-state: revb-src
	$(PYTHON) $(REVB_SRC)/tb/xcheck/xcheck.py --build $(BUILD_REVB)/xcheck/rtl

revb-utilization: $(BUILD_REVB)/final.odb
	$(MAKE) utilization DB=$(BUILD_REVB)/final.odb PHYS_REPORTS=$(BUILD_REVB)/reports

revb-antenna-model: $(BUILD_REVB)/final.odb $(BUILD_REVB)/views/sram_antenna.tsv
	$(MAKE) antenna-model DB=$(BUILD_REVB)/final.odb ANTENNA_TABLE=$(BUILD_REVB)/views/sram_antenna.tsv PHYS_REPORTS=$(BUILD_REVB)/reports

revb-clock-arrival: $(BUILD_REVB)/cts.odb
	$(MAKE) clock-arrival DB=$(BUILD_REVB)/cts.odb PHYS_REPORTS=$(BUILD_REVB)/reports

# Clock arrival on the routed database with the sign-off command's extracted parasitics, so it
# runs after that command, which the sign-off targets list ahead of it; without them it fails.
clock-arrival-final:
	$(MAKE) clock-arrival DB=$(BUILD)/final.odb ARRIVAL_SPEF_DIR=$(abspath $(SIGNOFF_OUT))/parasitics
revb-clock-arrival-final:
	$(MAKE) clock-arrival DB=$(BUILD_REVB)/final.odb ARRIVAL_SPEF_DIR=$(abspath $(SIGNOFF_REVB_OUT))/parasitics PHYS_REPORTS=$(BUILD_REVB)/reports

revb-check-floorplan-final: $(BUILD_REVB)/final.odb
	$(call check_floorplan_final,$(BUILD_REVB))

# SRAM address and mask pin slew on the sign-off command's extraction, so it runs after that command.
sram-pin-slew-final:
	$(MAKE) sram-pin-slew DB=$(BUILD)/final.odb SLEW_SPEF_DIR=$(abspath $(SIGNOFF_OUT))/parasitics
revb-sram-pin-slew-final:
	$(MAKE) sram-pin-slew DB=$(BUILD_REVB)/final.odb SLEW_SPEF_DIR=$(abspath $(SIGNOFF_REVB_OUT))/parasitics PHYS_REPORTS=$(BUILD_REVB)/reports

revb-compare: $(BUILD)/final.odb $(BUILD_REVB)/final.odb
	$(MAKE) compare-revisions REVB_DB=$(BUILD_REVB)/final.odb

.PHONY: signoff signoff-command clock-arrival-final sram-pin-slew-final check-floorplan-final check-chains-bad $(REVB_SIGNOFF)

include mk/views.mk mk/physical.mk mk/verify.mk mk/eco.mk mk/revb.mk
