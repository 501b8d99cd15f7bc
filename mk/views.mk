BUILD ?= build/colcal
OPENROAD ?= openroad
KLAYOUT_PYTHON ?= $(PYTHON_EXE)
export FLOW_BUILD ?= $(abspath $(BUILD))

DB ?= $(BUILD)/final.odb
DEF ?= $(BUILD)/final.def
GDS ?= $(BUILD)/final.gds
VIEWS_OUT ?= $(BUILD)/views_out
VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
SLOW_CORNER := ss_100C_1v60
CORNER ?=

# ROUTED = 0 lets the timing views run on a placed database, with ideal clocks and
# parasitics estimated from placement in place of the SPEF.
ROUTED ?= 1

VIEW_RUN = VIEW_DB=$(DB) VIEW_ROUTED=$(ROUTED) $(OPENROAD) -no_init -exit
VIEW_SESSION := flow/session.tcl flow/settings.tcl constraints/colcal_func.sdc

.PHONY: gds gds-bad views view-lef view-lib view-lib-corner view-netlist view-spef view-sdc view-pins

# GDS
KIT := $(PDK_ROOT)/sky130A
CELL_KIT := $(KIT)/libs.ref/sky130_fd_sc_hd
SRAM_NAME := sky130_sram_2kbyte_1rw1r_32x512_8
STREAM = $(KLAYOUT_PYTHON) scripts/stream_gds.py --top colcal \
  --tech $(KIT)/libs.tech/klayout/tech/sky130A.lyt --map $(KIT)/libs.tech/klayout/tech/sky130A.map \
  --lef $(CELL_KIT)/techlef/sky130_fd_sc_hd__nom.tlef --lef $(CELL_KIT)/lef/sky130_fd_sc_hd.lef \
  --lef $(CELL_KIT)/lef/sky130_ef_sc_hd.lef --lef $(BUILD)/views/$(SRAM_NAME).lef \
  --gds $(CELL_KIT)/gds/sky130_fd_sc_hd.gds --gds $(KIT)/libs.ref/sky130_sram_macros/gds/$(SRAM_NAME).gds

gds: $(GDS)

$(GDS): $(DEF) scripts/stream_gds.py $(BUILD)/views/$(SRAM_NAME).lef
	@mkdir -p $(dir $@)
	$(STREAM) $(DEF) $@ > $(basename $@).stream.log 2>&1 || { tail -25 $(basename $@).stream.log; exit 1; }
	@grep -E '^(note|components|vias|stream_gds)' $(basename $@).stream.log

# The stream must refuse a DEF in which one cell names a master that has no layout.
GDS_BAD ?= $(BUILD)/gds_bad

gds-bad: $(DEF)
	@mkdir -p $(GDS_BAD)
	awk '/^COMPONENTS/ { inside = 1 } inside && !done && $$1 == "-" && $$3 ~ /^sky130_fd_sc_hd__/ { $$3 = "sky130_fd_sc_hd__unlaid_1"; done = 1 } { print }' \
	  $(DEF) > $(GDS_BAD)/unlaid.def
	@if $(STREAM) $(GDS_BAD)/unlaid.def $(GDS_BAD)/unlaid.gds > $(GDS_BAD)/unlaid.log 2>&1; then \
	  echo "stream_gds passed a DEF with a master that has no layout"; exit 1; fi
	@grep -q '^FAIL master sky130_fd_sc_hd__unlaid_1 (1 instances) has no layout' $(GDS_BAD)/unlaid.log || \
	  { echo "stream_gds failed, but not on the master without layout"; tail -5 $(GDS_BAD)/unlaid.log; exit 1; }
	@test ! -e $(GDS_BAD)/unlaid.gds || { echo "stream_gds left a GDS behind"; exit 1; }
	@grep '^FAIL' $(GDS_BAD)/unlaid.log
	@echo "stream_gds refuses the DEF with a master that has no layout"
	@rm -f $(GDS_BAD)/unlaid.def

# HAND-OFF VIEWS
views: $(GDS) $(VIEWS_OUT)/colcal.lef $(VIEW_CORNERS:%=$(VIEWS_OUT)/colcal_%.lib) $(VIEWS_OUT)/colcal.v \
  $(VIEW_CORNERS:%=$(VIEWS_OUT)/colcal_%.spef) $(VIEWS_OUT)/colcal.sdc $(VIEWS_OUT)/colcal_pin_order.tcl

view-lef: $(VIEWS_OUT)/colcal.lef
view-netlist: $(VIEWS_OUT)/colcal.v
view-spef: $(VIEW_CORNERS:%=$(VIEWS_OUT)/colcal_%.spef)
view-sdc: $(VIEWS_OUT)/colcal.sdc
view-pins: $(VIEWS_OUT)/colcal_pin_order.tcl

view-lib: $(if $(filter $(VIEW_CORNERS),$(CORNER)),$(VIEWS_OUT)/colcal_$(CORNER).lib,view-lib-corner)

view-lib-corner:
	@echo "view-lib needs CORNER=, one of $(VIEW_CORNERS)"; exit 1

$(VIEWS_OUT)/colcal.lef: $(DB) scripts/view_lef.tcl $(VIEW_SESSION)
	@mkdir -p $(dir $@)
	VIEW_OUT=$@ $(VIEW_RUN) scripts/view_lef.tcl > $(basename $@).lef.log 2>&1 || { tail -20 $(basename $@).lef.log; exit 1; }

$(VIEWS_OUT)/colcal.v: $(DB) scripts/view_netlist.tcl $(VIEW_SESSION)
	@mkdir -p $(dir $@)
	VIEW_OUT=$@ $(VIEW_RUN) scripts/view_netlist.tcl > $(basename $@).v.log 2>&1 || { tail -20 $(basename $@).v.log; exit 1; }

$(VIEWS_OUT)/colcal_%.spef: $(DB) scripts/view_spef.tcl $(VIEW_SESSION)
	@mkdir -p $(dir $@)
	CORNER=$* VIEW_OUT=$@ $(VIEW_RUN) scripts/view_spef.tcl > $(basename $@).spef.log 2>&1 || { tail -20 $(basename $@).spef.log; exit 1; }

# Each corner's timing model is written from that corner's SPEF, in a session of its own.
$(VIEWS_OUT)/colcal_%.lib: $(DB) $(if $(filter 1,$(ROUTED)),$(VIEWS_OUT)/colcal_%.spef) scripts/view_lib.tcl $(VIEW_SESSION)
	@mkdir -p $(dir $@)
	CORNER=$* VIEW_SPEF=$(VIEWS_OUT)/colcal_$*.spef VIEW_OUT=$@ $(VIEW_RUN) scripts/view_lib.tcl > $(basename $@).lib.log 2>&1 || \
	  { tail -20 $(basename $@).lib.log; exit 1; }

$(VIEWS_OUT)/colcal.sdc: $(DB) $(if $(filter 1,$(ROUTED)),$(VIEWS_OUT)/colcal_$(SLOW_CORNER).spef) scripts/view_sdc.tcl $(VIEW_SESSION)
	@mkdir -p $(dir $@)
	VIEW_SPEF=$(VIEWS_OUT)/colcal_$(SLOW_CORNER).spef VIEW_OUT=$@ $(VIEW_RUN) scripts/view_sdc.tcl > $(basename $@).sdc.log 2>&1 || { tail -20 $(basename $@).sdc.log; exit 1; }

$(VIEWS_OUT)/colcal_pin_order.tcl: $(DB) $(BUILD)/pin_order.tcl scripts/view_pins.tcl $(VIEW_SESSION)
	@mkdir -p $(dir $@)
	VIEW_OUT=$@ $(VIEW_RUN) scripts/view_pins.tcl > $(basename $@).log 2>&1 || { tail -20 $(basename $@).log; exit 1; }

# REVISION B LEF
# Revision B's abstract must equal revision A's byte for byte. REVB_LEF is B's abstract, written
# here from REVB_DB, B's routed database, unless it is given.
REVB_DB ?=
REVB_VIEWS ?= $(BUILD)/revb_views
REVB_LEF ?= $(REVB_VIEWS)/colcal.lef
LEF_BAD ?= $(BUILD)/lef_bad

.PHONY: lef-compare lef-compare-bad

lef-compare: $(VIEWS_OUT)/colcal.lef $(REVB_LEF)
	@cmp $(VIEWS_OUT)/colcal.lef $(REVB_LEF) || { echo "the LEF of revision B differs from revision A's"; exit 1; }
	@echo "the LEF of revision B ($(REVB_LEF)) is identical to revision A's ($(VIEWS_OUT)/colcal.lef)"

# Written on every run, because REVB_DB may name a database older than the last file.
$(REVB_VIEWS)/colcal.lef: $(REVB_DB) scripts/view_lef.tcl $(VIEW_SESSION) FORCE
	@test -n "$(REVB_DB)" || { echo "lef-compare: REVB_DB= must name revision B's database, or REVB_LEF= its LEF"; exit 1; }
	@mkdir -p $(dir $@)
	VIEW_DB=$(REVB_DB) VIEW_OUT=$@ $(OPENROAD) -no_init -exit scripts/view_lef.tcl > $(basename $@).lef.log 2>&1 || { tail -20 $(basename $@).lef.log; exit 1; }

# The comparison must fail on a LEF written from revision A's database with one pin moved.
lef-compare-bad: $(VIEWS_OUT)/colcal.lef
	@mkdir -p $(LEF_BAD)
	@VIEW_DB=$(DB) VIEW_CHANGE=tests/cases/revision_pin_moved.tcl VIEW_OUT=$(LEF_BAD)/colcal.lef $(OPENROAD) -no_init -exit scripts/view_lef.tcl \
	  > $(LEF_BAD)/colcal.lef.log 2>&1 || { tail -20 $(LEF_BAD)/colcal.lef.log; exit 1; }
	@if cmp $(VIEWS_OUT)/colcal.lef $(LEF_BAD)/colcal.lef; then echo "lef-compare passed a LEF with a moved pin"; exit 1; fi
	@diff $(VIEWS_OUT)/colcal.lef $(LEF_BAD)/colcal.lef | grep -E '^[<>]' | head -8
	@echo "lef-compare fails on the LEF with a moved pin as it should"
