BUILD ?= build/colcal
BUILD_REVB ?= build/revb
OPENROAD ?= openroad
KLAYOUT_PYTHON ?= $(PYTHON_EXE)
export FLOW_BUILD ?= $(abspath $(BUILD))

DB ?= $(BUILD)/final.odb
DEF ?= $(BUILD)/final.def
GDS ?= $(BUILD)/final.gds
VIEWS_OUT ?= $(BUILD)/views_out
REVB_VIEWS_OUT ?= $(BUILD_REVB)/views_out
VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_MODES := func shift
SLOW_CORNER := ss_100C_1v60
CORNER ?=

# ROUTED = 0 lets the timing views run on a placed database, with ideal clocks and
# parasitics estimated from placement in place of the SPEF.
ROUTED ?= 1

VIEW_RUN = VIEW_ROUTED=$(ROUTED) $(OPENROAD) -no_init -exit
VIEW_SESSION := flow/session.tcl flow/settings.tcl $(VIEW_MODES:%=constraints/colcal_%.sdc)

.PHONY: gds-bad view-lib-corner

# GDS
KIT := $(PDK_ROOT)/sky130A
CELL_KIT := $(KIT)/libs.ref/sky130_fd_sc_hd
SRAM_NAME := sky130_sram_2kbyte_1rw1r_32x512_8

# Argument: build folder, whose run-time SRAM LEF is read
stream = $(KLAYOUT_PYTHON) scripts/stream_gds.py --top colcal \
  --tech $(KIT)/libs.tech/klayout/tech/sky130A.lyt --map $(KIT)/libs.tech/klayout/tech/sky130A.map \
  --lef $(CELL_KIT)/techlef/sky130_fd_sc_hd__nom.tlef --lef $(CELL_KIT)/lef/sky130_fd_sc_hd.lef \
  --lef $(CELL_KIT)/lef/sky130_ef_sc_hd.lef --lef $(1)/views/$(SRAM_NAME).lef \
  --gds $(CELL_KIT)/gds/sky130_fd_sc_hd.gds --gds $(KIT)/libs.ref/sky130_sram_macros/gds/$(SRAM_NAME).gds

# The stream must refuse a DEF in which one cell names a master that has no layout.
GDS_BAD ?= $(BUILD)/gds_bad

gds-bad: $(DEF)
	@mkdir -p $(GDS_BAD)
	awk '/^COMPONENTS/ { inside = 1 } inside && !done && $$1 == "-" && $$3 ~ /^sky130_fd_sc_hd__/ { $$3 = "sky130_fd_sc_hd__unlaid_1"; done = 1 } { print }' \
	  $(DEF) > $(GDS_BAD)/unlaid.def
	@if $(call stream,$(BUILD)) $(GDS_BAD)/unlaid.def $(GDS_BAD)/unlaid.gds > $(GDS_BAD)/unlaid.log 2>&1; then \
	  echo "stream_gds passed a DEF with a master that has no layout"; exit 1; fi
	@grep -q '^FAIL master sky130_fd_sc_hd__unlaid_1 (1 instances) has no layout' $(GDS_BAD)/unlaid.log || \
	  { echo "stream_gds failed, but not on the master without layout"; tail -5 $(GDS_BAD)/unlaid.log; exit 1; }
	@test ! -e $(GDS_BAD)/unlaid.gds || { echo "stream_gds left a GDS behind"; exit 1; }
	@grep '^FAIL' $(GDS_BAD)/unlaid.log
	@echo "stream_gds refuses the DEF with a master that has no layout"
	@rm -f $(GDS_BAD)/unlaid.def

# HAND-OFF VIEWS
# Both revisions get the same rules, each from its own build folder. Every view script runs in an
# OpenROAD session of its own, and each timing view reads one corner alone.
# Arguments: target prefix, build folder, database, DEF, GDS, views folder
define view_rules
.PHONY: $(1)gds $(1)views $(1)view-lef $(1)view-lib $(1)view-netlist $(1)view-spef $(1)view-sdc $(1)view-pins

$(1)gds: $(5)
$(1)views: $(5) $(6)/colcal.lef $(VIEW_CORNERS:%=$(6)/colcal_%.lib) $(6)/colcal.v \
  $(VIEW_CORNERS:%=$(6)/colcal_%.spef) $(VIEW_MODES:%=$(6)/colcal_%.sdc) $(6)/colcal_pin_order.tcl
$(1)view-lef: $(6)/colcal.lef
$(1)view-netlist: $(6)/colcal.v
$(1)view-spef: $(VIEW_CORNERS:%=$(6)/colcal_%.spef)
$(1)view-sdc: $(VIEW_MODES:%=$(6)/colcal_%.sdc)
$(1)view-pins: $(6)/colcal_pin_order.tcl
$(1)view-lib: $(if $(filter $(VIEW_CORNERS),$(CORNER)),$(6)/colcal_$(CORNER).lib,view-lib-corner)

# The database is named as well as the DEF: the ECO stage writes both, and make takes the DEF's
# date from before the stage, so a rerun of that stage alone left the GDS of the run before.
$(5): $(3) $(4) scripts/stream_gds.py $(2)/views/.done
	@mkdir -p $$(dir $$@)
	$(call stream,$(2)) $(4) $$@ > $$(basename $$@).stream.log 2>&1 || { tail -25 $$(basename $$@).stream.log; exit 1; }
	@grep -E '^(note|components|vias|stream_gds)' $$(basename $$@).stream.log

$(6)/colcal.lef: $(3) scripts/view_lef.tcl $(VIEW_SESSION)
	@mkdir -p $$(dir $$@)
	FLOW_BUILD=$(abspath $(2)) VIEW_DB=$(3) VIEW_OUT=$$@ $(VIEW_RUN) scripts/view_lef.tcl > $$@.log 2>&1 || { tail -20 $$@.log; exit 1; }

$(6)/colcal.v: $(3) scripts/view_netlist.tcl $(VIEW_SESSION)
	@mkdir -p $$(dir $$@)
	FLOW_BUILD=$(abspath $(2)) VIEW_DB=$(3) VIEW_OUT=$$@ $(VIEW_RUN) scripts/view_netlist.tcl > $$@.log 2>&1 || { tail -20 $$@.log; exit 1; }

$(VIEW_CORNERS:%=$(6)/colcal_%.spef): $(6)/colcal_%.spef: $(3) scripts/view_spef.tcl $(VIEW_SESSION)
	@mkdir -p $$(dir $$@)
	FLOW_BUILD=$(abspath $(2)) VIEW_DB=$(3) CORNER=$$* VIEW_OUT=$$@ $(VIEW_RUN) scripts/view_spef.tcl > $$@.log 2>&1 || { tail -20 $$@.log; exit 1; }

$(VIEW_CORNERS:%=$(6)/colcal_%.lib): $(6)/colcal_%.lib: $(3) $(if $(filter 1,$(ROUTED)),$(6)/colcal_%.spef) scripts/view_lib.tcl $(VIEW_SESSION)
	@mkdir -p $$(dir $$@)
	FLOW_BUILD=$(abspath $(2)) VIEW_DB=$(3) CORNER=$$* VIEW_SPEF=$(6)/colcal_$$*.spef VIEW_OUT=$$@ $(VIEW_RUN) scripts/view_lib.tcl > $$@.log 2>&1 || \
	  { tail -20 $$@.log; exit 1; }

$(VIEW_MODES:%=$(6)/colcal_%.sdc): $(6)/colcal_%.sdc: $(3) $(if $(filter 1,$(ROUTED)),$(6)/colcal_$(SLOW_CORNER).spef) scripts/view_sdc.tcl $(VIEW_SESSION)
	@mkdir -p $$(dir $$@)
	FLOW_BUILD=$(abspath $(2)) VIEW_DB=$(3) VIEW_MODE=$$* VIEW_SPEF=$(6)/colcal_$(SLOW_CORNER).spef VIEW_OUT=$$@ $(VIEW_RUN) scripts/view_sdc.tcl > $$@.log 2>&1 || \
	  { tail -20 $$@.log; exit 1; }

# The floorplan writes the pin order file on the way to the database.
$(2)/pin_order.tcl: $(3)

$(6)/colcal_pin_order.tcl: $(3) $(2)/pin_order.tcl scripts/view_pins.tcl $(VIEW_SESSION)
	@mkdir -p $$(dir $$@)
	FLOW_BUILD=$(abspath $(2)) VIEW_DB=$(3) VIEW_OUT=$$@ $(VIEW_RUN) scripts/view_pins.tcl > $$@.log 2>&1 || { tail -20 $$@.log; exit 1; }
endef

$(eval $(call view_rules,,$(BUILD),$(DB),$(DEF),$(GDS),$(VIEWS_OUT)))
$(eval $(call view_rules,revb-,$(BUILD_REVB),$(BUILD_REVB)/final.odb,$(BUILD_REVB)/final.def,$(BUILD_REVB)/final.gds,$(REVB_VIEWS_OUT)))

view-lib-corner:
	@echo "view-lib and revb-view-lib need CORNER=, one of $(VIEW_CORNERS)"; exit 1

# REVISION B LEF
# Revision B's abstract must equal revision A's byte for byte. REVB_LEF is B's own view from its
# build folder. When REVB_DB names another database, B's abstract is written from that one here.
REVB_DB ?=
REVB_VIEWS ?= $(BUILD)/revb_views
REVB_LEF ?= $(if $(REVB_DB),$(REVB_VIEWS)/colcal.lef,$(REVB_VIEWS_OUT)/colcal.lef)
LEF_BAD ?= $(BUILD)/lef_bad

.PHONY: lef-compare lef-compare-bad

lef-compare: $(VIEWS_OUT)/colcal.lef $(REVB_LEF)
	@cmp $(VIEWS_OUT)/colcal.lef $(REVB_LEF) || { echo "the LEF of revision B differs from revision A's"; exit 1; }
	@echo "the LEF of revision B ($(REVB_LEF)) is identical to revision A's ($(VIEWS_OUT)/colcal.lef)"

# Written on every run, because REVB_DB may name a database older than the last file.
$(REVB_VIEWS)/colcal.lef: $(REVB_DB) scripts/view_lef.tcl $(VIEW_SESSION) FORCE
	@test -n "$(REVB_DB)" || { echo "$@: REVB_DB= must name the database to write it from"; exit 1; }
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
