import collections
import pathlib
import re
import sys

report_path = sys.argv[1]
column_width = 330.0
macro_height = 416.54

# ROWS FROM THE FLOW SETTINGS
settings = (pathlib.Path(__file__).resolve().parent.parent / "flow" / "settings.tcl").read_text()
row_tops = {}
for name in ("upper_row_top", "lower_row_top"):
    found = re.search(rf"^set {name} ([\d.]+)", settings, re.MULTILINE)
    if not found:
        raise SystemExit(f"flow/settings.tcl: no {name}")
    row_tops[name] = float(found.group(1))
upper_row = (row_tops["upper_row_top"] - macro_height, row_tops["upper_row_top"])
lower_row = (row_tops["lower_row_top"] - macro_height, row_tops["lower_row_top"])

pattern = re.compile(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)")
by_type = collections.Counter()
by_place = collections.Counter()
count = 0
kind = None
with open(report_path) as report:
    for line in report:
        if line.startswith("violation type:"):
            kind = line.split(":", 1)[1].strip()
            continue
        found = pattern.search(line)
        if not found:
            if "bbox" in line:
                raise SystemExit(f"{report_path}: unread marker line: {line.strip()}")
            continue
        if kind is None:
            raise SystemExit(f"{report_path}: marker without a type: {line.strip()}")
        x0, y0, x1, y1 = (float(value) for value in found.groups()[:4])
        y = (y0 + y1) / 2
        if y > upper_row[1]:
            band = "A"
        elif y >= upper_row[0]:
            band = "upper row"
        elif y > lower_row[1]:
            band = "B"
        elif y >= lower_row[0]:
            band = "lower row"
        else:
            band = "C"
        by_type[(kind, found.group(5))] += 1
        by_place[(band, int(((x0 + x1) / 2) // column_width))] += 1
        count += 1
        kind = None

if kind is not None:
    raise SystemExit(f"{report_path}: marker '{kind}' without a box")

print(f"markers: {count}")
for (kind, layer), number in by_type.most_common():
    print(f"{number:8d}  {kind} on {layer}")
print(f"by band and {column_width:.0f} um column, west to east:")
for band in ("A", "upper row", "B", "lower row", "C"):
    print(f"{band:10s} " + " ".join(f"{by_place[(band, column)]:5d}" for column in range(11)))
