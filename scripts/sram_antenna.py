import argparse
import collections
import math
import os
import re
import sys

import klayout.db as db

NAME = "sky130_sram_2kbyte_1rw1r_32x512_8"
KIT = os.path.join(os.environ["PDK_ROOT"], "sky130A/libs.ref/sky130_sram_macros")
LAYERS = {
    "diff": (65, 20), "poly": (66, 20), "licon": (66, 44), "li1": (67, 20), "mcon": (67, 44),
    "met1": (68, 20), "via": (68, 44), "met2": (69, 20), "via2": (69, 44), "met3": (70, 20),
    "via3": (70, 44), "met4": (71, 20),
}
METALS = ["li1", "met1", "met2", "met3", "met4"]
CUT_BELOW = {"met1": "mcon", "met2": "via", "met3": "via2", "met4": "via3"}
THICKNESS = {"met3": 0.8, "met4": 0.8}
LEAST_RATIO = 400.0

parser = argparse.ArgumentParser()
parser.add_argument("--table", help="write each input pin's figures and the gate area given to the router")
arguments = parser.parse_args()

# PINS FROM THE KIT'S LEF
pins = {}
lef = open(os.path.join(KIT, "lef", NAME + ".lef")).read()
for pin, body in re.findall(r"\n\s*PIN (\S+)(.*?)\n\s*END \1", lef, re.S):
    direction = re.search(r"DIRECTION (\w+)", body).group(1)
    shape = re.search(r"LAYER (\w+) ;\s*RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", body)
    if direction in ("INPUT", "OUTPUT"):
        box = [float(shape.group(i)) for i in range(2, 6)]
        pins[pin] = (direction, shape.group(1), db.DPoint((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
if len(pins) != 123:
    sys.exit(f"FAIL expected 123 signal pins in the SRAM LEF, found {len(pins)}")

layout = db.Layout()
layout.read(os.path.join(KIT, "gds", NAME + ".gds"))
top = layout.cell(NAME)

# EXTRACTION AT EACH PIN LAYER
# A pin on a layer meets the wafer's wiring when that layer is made, so the macro's own metal of that
# layer, and its gates and diffusion joined through that layer and below, are taken from the layout
# as it stands then.
rows = collections.defaultdict(list)
inputs = {}
for stage in ("met3", "met4"):
    extractor = db.LayoutToNetlist(db.RecursiveShapeIterator(layout, top, []))
    layer = {key: extractor.make_layer(layout.layer(*number), key) for key, number in LAYERS.items()}
    gate = layer["poly"] & layer["diff"]
    source_drain = layer["diff"] - layer["poly"]
    extractor.register(gate, "gate")
    extractor.register(source_drain, "source_drain")
    for one in (layer["poly"], gate, source_drain, layer["licon"], layer["li1"]):
        extractor.connect(one)
    extractor.connect(layer["poly"], gate)
    extractor.connect(layer["poly"], layer["licon"])
    extractor.connect(source_drain, layer["licon"])
    extractor.connect(layer["licon"], layer["li1"])
    for upper in METALS[1: METALS.index(stage) + 1]:
        lower = METALS[METALS.index(upper) - 1]
        cut = layer[CUT_BELOW[upper]]
        extractor.connect(layer[upper])
        extractor.connect(cut)
        extractor.connect(layer[lower], cut)
        extractor.connect(cut, layer[upper])
    extractor.extract_netlist()

    for pin, (direction, pin_layer, centre) in pins.items():
        if pin_layer != stage:
            continue
        net = extractor.probe_net(layer[pin_layer], centre)
        if net is None:
            sys.exit(f"FAIL no net under pin {pin} on {pin_layer}")
        metal = extractor.shapes_of_net(net, layer[stage], True).merged()
        side = metal.perimeter() * layout.dbu * THICKNESS[stage]
        gate_area = extractor.shapes_of_net(net, gate, True).merged().area() * layout.dbu ** 2
        diffusion = extractor.shapes_of_net(net, source_drain, True).merged().area() * layout.dbu ** 2
        rows[(re.sub(r"\[\d+\]", "", pin), direction, stage)].append((side, gate_area, diffusion))
        if direction == "INPUT":
            inputs[pin] = (stage, side, gate_area, diffusion)

# SUMMARY BY PIN GROUP
print(f"{'pins':8} {'direction':9} {'layer':5} {'count':>5} {'side area um2':>15} {'gate um2':>12} {'diffusion um2':>15}")
for (group, direction, stage), values in sorted(rows.items()):
    def span(index):
        low = min(value[index] for value in values)
        high = max(value[index] for value in values)
        return f"{low:.2f}" if abs(high - low) < 0.005 else f"{low:.2f}-{high:.2f}"
    print(f"{group:8} {direction:9} {stage:5} {len(values):5} {span(0):>15} {span(1):>12} {span(2):>15}")

# GATE AREA FOR THE ROUTER
# The router counts only the wiring outside the macro. Each input is given its gate area less the
# macro's own side area over the least ratio of the technology LEF (400), so that wherever the
# outside wiring meets the rule on that area, the whole net meets it on the real one.
if arguments.table:
    lines = ["pin\tlayer\tside_area\tgate_area\tdiffusion_area\trouter_gate_area"]
    for pin, (stage, side, gate_area, diffusion) in sorted(inputs.items()):
        router = math.floor((gate_area - side / LEAST_RATIO) * 1e4) / 1e4
        if router <= 0:
            sys.exit(f"FAIL pin {pin}: its own metal leaves no gate area for the router ({router})")
        lines.append(f"{pin}\t{stage}\t{side:.2f}\t{gate_area:.4f}\t{diffusion:.4f}\t{router:.4f}")
    if len(lines) != 60:
        sys.exit(f"FAIL expected 59 input pins, measured {len(lines) - 1}")
    os.makedirs(os.path.dirname(os.path.abspath(arguments.table)), exist_ok=True)
    with open(arguments.table, "w") as stream:
        stream.write("\n".join(lines) + "\n")
