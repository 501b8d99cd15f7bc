"""Fits resistance and capacitance per micron of each routing layer to an extracted SPEF.

Reads the wire lengths that scripts/wire_lengths.tcl wrote for a sample of nets and the SPEF of
the same database, and solves total wire capacitance and total resistance of each net as sums
over its layers (and its vias) by least squares. Prints set_layer_rc lines.
"""
import csv
import sys

import numpy as np

lengths_path, spef_path = sys.argv[1:3]
layers = ["li1", "met1", "met2", "met3", "met4"]

rows = {}
with open(lengths_path) as handle:
    for row in csv.DictReader(handle):
        rows[row["net"]] = [float(row[layer]) for layer in layers] + [float(row["vias"])]
if not rows:
    sys.exit("no nets in " + lengths_path)

names = {}
capacitance = {}
resistance = {}
section = None
net = None
c_scale = r_scale = None
with open(spef_path) as handle:
    for line in handle:
        fields = line.split()
        if not fields:
            continue
        key = fields[0]
        if key == "*C_UNIT":
            c_scale = float(fields[1]) * {"PF": 1e3, "FF": 1.0}[fields[2].upper()]
        elif key == "*R_UNIT":
            r_scale = float(fields[1]) * {"OHM": 1.0, "KOHM": 1e3}[fields[2].upper()]
        elif key == "*NAME_MAP":
            section = "map"
        elif section == "map" and key.startswith("*") and key[1:].isdigit():
            names[key] = fields[1].replace("\\", "")
        elif key == "*D_NET":
            section = "net"
            net = names.get(fields[1], fields[1]).replace("\\", "")
            capacitance[net] = float(fields[2])
            resistance[net] = 0.0
        elif key == "*RES":
            section = "res"
        elif key in ("*CAP", "*CONN", "*END"):
            section = "net" if key != "*END" else None
        elif section == "res" and len(fields) == 4:
            resistance[net] += float(fields[3])
if c_scale is None or r_scale is None:
    sys.exit("no *C_UNIT or *R_UNIT in " + spef_path)

matched = [name.replace("\\", "") for name in rows if name.replace("\\", "") in capacitance]
if len(matched) < 100:
    sys.exit(f"only {len(matched)} of {len(rows)} nets found in the SPEF")
lookup = {name.replace("\\", ""): values for name, values in rows.items()}
lengths = np.array([lookup[name][:5] for name in matched])
vias = np.array([lookup[name][5] for name in matched])
cap = np.array([capacitance[name] for name in matched]) * c_scale        # fF
res = np.array([resistance[name] for name in matched]) * r_scale          # ohm

used = lengths.sum(axis=0) > 1000.0
c_fit, *_ = np.linalg.lstsq(lengths[:, used], cap, rcond=None)
r_matrix = np.column_stack([lengths[:, used], vias])
r_fit, *_ = np.linalg.lstsq(r_matrix, res, rcond=None)
c_error = np.abs(lengths[:, used] @ c_fit - cap).sum() / cap.sum()
r_error = np.abs(r_matrix @ r_fit - res).sum() / res.sum()
print(f"nets fitted: {len(matched)} of {len(rows)}; mean error capacitance {c_error:.1%}, resistance {r_error:.1%}")
for layer, c_value, r_value in zip([l for l, u in zip(layers, used) if u], c_fit, r_fit):
    print(f"set_layer_rc -layer {layer} -resistance {r_value / 1e3:.4e} -capacitance {c_value / 1e3:.4e}"
          f"   ;# {r_value:.4f} ohm/um, {c_value:.4f} fF/um")
print(f"via resistance about {r_fit[-1]:.2f} ohm each")
