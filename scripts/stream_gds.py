import argparse
import collections
import os
import re
import sys
import tempfile

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("def_path")
parser.add_argument("gds_path")
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
parser.add_argument("--map", required=True, help="LEF/DEF layer map")
parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
parser.add_argument("--gds", action="append", required=True, help="cell and macro layouts")
arguments = parser.parse_args()

failures = []


def fail(message):
    print(f"FAIL {message}")
    failures.append(message)


def read_logged(layout, path, options):
    # KLayout's reader reports missing LEF data as warnings on the console alone, so both
    # descriptors are caught around the read.
    sys.stdout.flush()
    sys.stderr.flush()
    saved = [os.dup(1), os.dup(2)]
    with tempfile.TemporaryFile(mode="w+") as log:
        os.dup2(log.fileno(), 1)
        os.dup2(log.fileno(), 2)
        try:
            layout.read(path, options)
        finally:
            for descriptor, copy in zip((1, 2), saved):
                os.dup2(copy, descriptor)
                os.close(copy)
        log.seek(0)
        return log.read()


# INPUTS
inputs = [arguments.def_path, arguments.tech, arguments.map] + arguments.lef + arguments.gds
for path in inputs:
    if not os.path.isfile(path):
        fail(f"missing input {path}")
if failures:
    sys.exit(1)
if os.path.exists(arguments.gds_path):
    os.remove(arguments.gds_path)

# DEF CONTENTS
with open(arguments.def_path) as stream:
    def_text = stream.read()


def section(name):
    found = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}\b", def_text, re.M | re.S)
    return found[1] if found else ""


blockages = re.search(r"^BLOCKAGES\s.*?^END BLOCKAGES", def_text, re.M | re.S)
blockage_lines = range(0)
if blockages:
    first_line = def_text.count("\n", 0, blockages.start()) + 1
    blockage_lines = range(first_line, first_line + blockages[0].count("\n") + 1)

if section("FILLS").strip():
    fail("the DEF has metal fill, which the kit's layer map does not carry")

components = collections.Counter(re.findall(r"^\s*-\s+\S+\s+(\S+)", section("COMPONENTS"), re.M))
if not components:
    fail("the DEF places no component")

# A word after a point in a route is a via, with DO and BY for an array.
routing_words = {"NEW", "RECT", "VIRTUAL", "MASK"}


def count_vias(text):
    counts = collections.Counter()
    for name, columns, rows in re.findall(r"\)\s+(?:MASK\s+\d+\s+)?([A-Za-z_][^\s()]*)(?:\s+DO\s+(\d+)\s+BY\s+(\d+))?", text):
        if name not in routing_words:
            counts[name] += int(columns or 1) * int(rows or 1)
    return counts


signal_vias = count_vias(section("NETS"))
special_vias = count_vias(section("SPECIALNETS"))
del def_text

# DEF TO LAYOUT
# LEF paths are given whole: the technology file's own LEF list is read from the DEF's
# folder, and without the technology LEF every routed via is dropped with a warning only.
technology = db.Technology()
technology.load(os.path.abspath(arguments.tech))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.abspath(lef) for lef in arguments.lef]
config.read_lef_with_def = False
config.map_file = os.path.abspath(arguments.map)
config.create_other_layers = False

layout = db.Layout()
messages = read_logged(layout, os.path.abspath(arguments.def_path), options)
# Placement and routing blockages steer the placer and router and have no layer in the map. The
# reader warns about each of them whatever its options say, so those warnings alone are passed,
# by line number.
warnings = []
passed = 0
for line in messages.splitlines():
    blockage = re.search(r"No mapping for (?:purpose 'BLOCKAGE'|layer '\w+', purpose 'BLK') - layer is ignored \(line=(\d+),", line)
    if blockage and int(blockage[1]) in blockage_lines:
        passed += 1
    elif re.search(r"warning|error", line, re.I):
        warnings.append(line)
    elif line.strip():
        print(line)
for line in warnings[:20]:
    fail(f"DEF reader: {line.strip()}")
if len(warnings) > 20:
    fail(f"DEF reader: {len(warnings) - 20} more warnings")
if passed:
    print("note: blockages are not streamed")

top = layout.cell(arguments.top)
if top is None:
    fail(f"the DEF has no design {arguments.top}")
    sys.exit(1)

# CELL LAYOUTS
# Each master keeps only its name from the LEF, and the kit's layout fills it. Layouts
# whose cell names meet would be merged into one cell without notice, so that is refused.
via_prefix = config.via_cellname_prefix
masters = {}
for instance in top.each_inst():
    cell = instance.cell
    if not cell.name.startswith(via_prefix):
        masters[cell.name] = cell
for cell in masters.values():
    cell.clear()

layout_of = {}
for path in arguments.gds:
    library = db.Layout()
    library.read(path)
    for cell in library.each_cell():
        if cell.name in layout_of:
            fail(f"cell {cell.name} is in both {layout_of[cell.name]} and {path}")
        elif layout.has_cell(cell.name) and cell.name not in masters:
            fail(f"cell {cell.name} of {path} meets a cell of the DEF")
        layout_of[cell.name] = path
    del library
    layout.read(path)

for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

# OUTPUT
# Timestamps are left out so that the same DEF gives the same file.
save_options = technology.save_layout_options
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
partial_path = arguments.gds_path + ".partial"
layout.write(partial_path, save_options)
del layout

# CHECKS ON THE WRITTEN FILE
streamed = db.Layout()
streamed.read(partial_path)
top = streamed.cell(arguments.top)
names = [cell.name for cell in streamed.top_cells()]
if names != [arguments.top]:
    fail(f"top cells {names}, expected {arguments.top} alone")
if top is None:
    os.remove(partial_path)
    sys.exit(1)

placed = collections.Counter()
vias = collections.Counter()
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith(via_prefix):
        vias[name[len(via_prefix):]] += instance.cell_inst.size()
    else:
        placed[name] += 1

empty = sorted(name for name in components if not streamed.has_cell(name) or streamed.cell(name).is_empty())
unlaid = sorted(name for name in components if name not in layout_of)
for name in sorted(set(empty) | set(unlaid)):
    fail(f"master {name} ({components[name]} instances) has no layout in {', '.join(arguments.gds)}")
for name in sorted(set(components) | set(placed)):
    if components[name] != placed[name]:
        fail(f"master {name}: {components[name]} in the DEF, {placed[name]} in the GDS")

for name in sorted(set(signal_vias) | set(special_vias) | set(vias)):
    expected = signal_vias[name] + special_vias[name]
    if vias[name] != expected:
        fail(f"via {name}: {signal_vias[name]} signal and {special_vias[name]} supply in the DEF, {vias[name]} in the GDS")
    elif vias[name] and streamed.cell(via_prefix + name).is_empty():
        fail(f"via {name} has no shapes")

print(f"components: {sum(components.values())} of {len(components)} masters in the DEF, {sum(placed.values())} in the GDS")
print(f"vias: {sum(signal_vias.values())} signal and {sum(special_vias.values())} supply in the DEF, {sum(vias.values())} in the GDS")

if failures:
    os.remove(partial_path)
    print(f"stream_gds: {len(failures)} failures, no GDS written")
    sys.exit(1)
os.replace(partial_path, arguments.gds_path)
print(f"stream_gds: {arguments.gds_path} ({os.path.getsize(arguments.gds_path) / 1e6:.1f} MB)")
