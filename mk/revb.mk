# Revision A's grid database, which revision B's floorplan takes over
REVA_PDN ?= $(BUILD)/pdn.odb

# Revision B runs revision A's stage scripts in a build folder of its own, on the patched sources.
REVB_ENV = FLOW_BUILD=$(abspath $(BUILD_REVB)) DESIGN_JSON=$(abspath $(BUILD_REVB))/design.json
REVB_RUN = $(REVB_ENV) $(OPENROAD) -no_init -exit

.PHONY: revb-design revb-synth revb-floorplan revb-global_place revb-place revb-scan revb-cts revb-global_route revb-global_route_repair \
  revb-route revb-eco revb-final

revb-design: $(BUILD_REVB)/design.json
revb-synth: $(BUILD_REVB)/synth.v
revb-floorplan: $(BUILD_REVB)/pdn.odb
revb-global_place: $(BUILD_REVB)/place_global.odb
revb-place: $(BUILD_REVB)/placed.odb
revb-scan: $(BUILD_REVB)/scan.odb
revb-cts: $(BUILD_REVB)/cts.odb
revb-global_route: $(BUILD_REVB)/global_route.odb
revb-global_route_repair: $(BUILD_REVB)/global_route_repair.odb
revb-route: $(BUILD_REVB)/route.odb
revb-eco: $(BUILD_REVB)/final.odb
revb-final: $(BUILD_REVB)/final.odb $(BUILD_REVB)/final.gds

# CONTENT STAMPS
# The source stamp stands for every file of the patched copy, which doesn't exist yet when make
# reads this file. Floorplan also hashes revision A's grid database, whose outline, pins, macros,
# taps and grid it takes over.
$(BUILD_REVB)/stamps/views: FORCE
	$(call stamp,scripts/sram_views.tcl $(SRAM_KIT_VIEWS),echo views)
# Synthesis hashes the patched RTL itself, read when the recipe runs, so that a change to the bench or
# the documents of the copy rebuilds nothing.
$(BUILD_REVB)/stamps/synth: $(BUILD_REVB)/design.json FORCE
	$(call stamp,$(REVB_SRC)/rtl/*.sv $(BUILD_REVB)/design.json flow/synth.tcl flow/abc_delay.script $(SETTINGS),$(YOSYS) -V)
$(BUILD_REVB)/stamps/floorplan: $(BUILD_REVB)/synth.v $(REVA_PDN) FORCE
	$(call stamp,$(BUILD_REVB)/synth.v $(REVA_PDN) flow/revb_floorplan.tcl $(SESSION),$(OPENROAD) -version)
$(BUILD_REVB)/stamps/global_place: $(BUILD_REVB)/pdn.odb FORCE
	$(call stamp,$(BUILD_REVB)/pdn.odb flow/global_place.tcl $(SESSION),$(OPENROAD) -version; echo $(PLACE_TIMING_DRIVEN))
$(BUILD_REVB)/stamps/place: $(BUILD_REVB)/place_global.odb FORCE
	$(call stamp,$(BUILD_REVB)/place_global.odb flow/place.tcl $(SESSION),$(OPENROAD) -version)
$(BUILD_REVB)/stamps/scan: $(BUILD_REVB)/placed.odb FORCE
	$(call stamp,$(BUILD_REVB)/placed.odb flow/scan.tcl $(SESSION),$(OPENROAD) -version)
$(BUILD_REVB)/stamps/cts: $(BUILD_REVB)/scan.odb FORCE
	$(call stamp,$(BUILD_REVB)/scan.odb flow/cts.tcl $(SESSION),$(OPENROAD) -version)
$(BUILD_REVB)/stamps/global_route: $(BUILD_REVB)/cts.odb FORCE
	$(call stamp,$(BUILD_REVB)/cts.odb flow/global_route.tcl $(SESSION),$(OPENROAD) -version)
$(BUILD_REVB)/stamps/global_route_repair: $(BUILD_REVB)/global_route.odb $(BUILD_REVB)/views/sram_antenna.tsv FORCE
	$(call stamp,$(BUILD_REVB)/global_route.odb $(BUILD_REVB)/views/sram_antenna.tsv flow/global_route_repair.tcl $(SESSION),$(OPENROAD) -version)
$(BUILD_REVB)/stamps/route: $(BUILD_REVB)/global_route_repair.odb FORCE
	$(call stamp,$(BUILD_REVB)/global_route_repair.odb flow/route.tcl $(SESSION),$(OPENROAD) -version)
$(BUILD_REVB)/stamps/eco: $(BUILD_REVB)/route.odb FORCE
	$(call stamp,$(BUILD_REVB)/route.odb flow/eco.tcl scripts/clock_arrival.tcl $(SESSION),$(OPENROAD) -version)

# STAGES
$(BUILD_REVB)/views/.done: $(BUILD_REVB)/stamps/views
	$(REVB_ENV) $(TCLSH) scripts/sram_views.tcl
	@touch $@

# The macro is the same, so revision B takes revision A's table.
$(BUILD_REVB)/views/sram_antenna.tsv: $(BUILD)/views/sram_antenna.tsv
	@mkdir -p $(dir $@)
	cp $< $@

# DESIGN FILE
# Synthesis and sign-off both read the paths of design.json from the project's root, so the
# patched copy's file would send them to revision A's RTL and bench. Revision B's design file
# takes every path that the copy holds from the copy.
# Those paths climb 32 levels, which reaches the file system's root from any checkout, and then
# name the copy by its real location. A sign-off may run in another checkout than the one whose
# make wrote the copy, and an absolute path would not do, because synthesis prefixes the root.
define REVB_DESIGN_SCRIPT
import json, os, sys
source = sys.argv[1]
design = json.load(open(os.path.join(source, "design.json")))
prefix = os.path.join(*[os.pardir] * 32, os.path.realpath(source).lstrip(os.sep))
def rebase(path):
    if isinstance(path, list):
        return [rebase(item) for item in path]
    if isinstance(path, str) and os.path.exists(os.path.join(source, path)):
        return os.path.join(prefix, path)
    return path
for section, keys in ((design, ("files", "inc", "spec", "model")), (design["bench"], ("files", "inc", "data")), (design["flow"], ("config", "sdc"))):
    for key in keys:
        section[key] = rebase(section[key])
json.dump(design, sys.stdout, indent=2)
print()
endef
export REVB_DESIGN_SCRIPT

$(BUILD_REVB)/design.json: $(REVB_SRC)/.applied mk/revb.mk
	$(PYTHON) -c "$$REVB_DESIGN_SCRIPT" $(REVB_SRC) > $@.tmp
	@mv $@.tmp $@

$(BUILD_REVB)/synth.v: $(BUILD_REVB)/stamps/synth $(BUILD_REVB)/views/.done
	$(REVB_ENV) $(YOSYS) -c flow/synth.tcl > $(BUILD_REVB)/synth.log 2>&1 || { tail -20 $(BUILD_REVB)/synth.log; exit 1; }
	@cat $(BUILD_REVB)/synth_units.txt

$(BUILD_REVB)/pdn.odb: $(BUILD_REVB)/stamps/floorplan
	REVA_PDN=$(abspath $(REVA_PDN)) $(REVB_RUN) flow/revb_floorplan.tcl > $(BUILD_REVB)/floorplan.log 2>&1 || { tail -20 $(BUILD_REVB)/floorplan.log; exit 1; }
	@grep -E '^revision A' $(BUILD_REVB)/floorplan.log

$(BUILD_REVB)/place_global.odb: $(BUILD_REVB)/stamps/global_place
	$(REVB_RUN) flow/global_place.tcl > $(BUILD_REVB)/global_place.log 2>&1 || { tail -20 $(BUILD_REVB)/global_place.log; exit 1; }

$(BUILD_REVB)/placed.odb: $(BUILD_REVB)/stamps/place
	$(REVB_RUN) flow/place.tcl > $(BUILD_REVB)/place.log 2>&1 || { tail -20 $(BUILD_REVB)/place.log; exit 1; }
	@sed -n '/^worst setup slack by class/,/^tns/p' $(BUILD_REVB)/place.log
	IMAGE_LEFS="$(KIT_LEFS) $(abspath $(BUILD_REVB))/views/$(SRAM_NAME).lef" \
	  $(KLAYOUT_PYTHON) scripts/layout_image.py $(BUILD_REVB)/placed.def $(BUILD_REVB)/placed.png

$(BUILD_REVB)/scan.odb: $(BUILD_REVB)/stamps/scan
	$(REVB_RUN) flow/scan.tcl > $(BUILD_REVB)/scan.log 2>&1 || { tail -20 $(BUILD_REVB)/scan.log; exit 1; }
	@grep -E '^chain ' $(BUILD_REVB)/scan.log

$(BUILD_REVB)/cts.odb: $(BUILD_REVB)/stamps/cts
	$(REVB_RUN) flow/cts.tcl > $(BUILD_REVB)/cts.log 2>&1 || { tail -20 $(BUILD_REVB)/cts.log; exit 1; }
	@grep -E '^(worst slack|tns|Design area)' $(BUILD_REVB)/cts.log | tail -4

$(BUILD_REVB)/global_route.odb: $(BUILD_REVB)/stamps/global_route
	$(REVB_RUN) flow/global_route.tcl > $(BUILD_REVB)/global_route.log 2>&1 || { tail -20 $(BUILD_REVB)/global_route.log; exit 1; }
	@grep -A8 'Final congestion report' $(BUILD_REVB)/global_route.log

$(BUILD_REVB)/global_route_repair.odb: $(BUILD_REVB)/stamps/global_route_repair
	$(REVB_RUN) flow/global_route_repair.tcl > $(BUILD_REVB)/global_route_repair.log 2>&1 || { tail -20 $(BUILD_REVB)/global_route_repair.log; exit 1; }
	@grep -A8 'Final congestion report' $(BUILD_REVB)/global_route_repair.log | tail -9

$(BUILD_REVB)/route.odb: $(BUILD_REVB)/stamps/route
	$(REVB_RUN) flow/route.tcl > $(BUILD_REVB)/route.log 2>&1 || { tail -20 $(BUILD_REVB)/route.log; exit 1; }
	@grep -E 'Number of violations|elapsed time' $(BUILD_REVB)/route.log | tail -4

$(BUILD_REVB)/final.def $(BUILD_REVB)/final.v: $(BUILD_REVB)/final.odb

$(BUILD_REVB)/final.odb: $(BUILD_REVB)/stamps/eco
	$(REVB_RUN) flow/eco.tcl > $(BUILD_REVB)/eco.log 2>&1 || { tail -20 $(BUILD_REVB)/eco.log; exit 1; }
	IMAGE_LEFS="$(KIT_LEFS) $(abspath $(BUILD_REVB))/views/$(SRAM_NAME).lef" \
	  $(KLAYOUT_PYTHON) scripts/layout_image.py $(BUILD_REVB)/final.def $(BUILD_REVB)/final.png
