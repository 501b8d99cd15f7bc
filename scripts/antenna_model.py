import argparse

import odb

DIODE = "sky130_fd_sc_hd__diode_2"
SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
LEAST_RATIO = 400.0

parser = argparse.ArgumentParser()
parser.add_argument("--table", required=True, help="SRAM input figures written by scripts/sram_antenna.py")
parser.add_argument("databases", nargs="+")
arguments = parser.parse_args()

failures = []
table = {}
with open(arguments.table) as stream:
    header = stream.readline().split()
    for line in stream:
        row = dict(zip(header, line.split()))
        table[row["pin"]] = row
if len(table) != 59:
    failures.append(f"{arguments.table}: {len(table)} input pins, expected 59")


def gate_areas(pin):
    model = pin.getDefaultAntennaModel() if pin.hasDefaultAntennaModel() else None
    return [area for area, layer in model.getGateArea()] if model else []


for path in arguments.databases:
    db = odb.dbDatabase.create()
    odb.read_db(db, path)

    # DIODE
    # A diode is a diffusion with no gate, so its pin may state a diffusion area and nothing else.
    master = db.findMaster(DIODE)
    pin = master.findMTerm("DIODE") if master else None
    if pin is None:
        failures.append(f"{path}: no {DIODE} pin DIODE")
    else:
        gate = gate_areas(pin)
        diffusion = [area for area, layer in pin.getDiffArea()]
        print(f"{path}: diode gate area {gate or 'none'}, diffusion area {diffusion or 'none'}")
        if gate:
            failures.append(f"{path}: the diode's pin has a gate area of {sum(gate):.4f} um2")
        if not diffusion or sum(diffusion) <= 0:
            failures.append(f"{path}: the diode's pin has no diffusion area")

    # SRAM INPUTS
    # Each input states one gate area, the table's, which leaves the macro's own metal within the
    # least ratio on the real gate.
    master = db.findMaster(SRAM)
    if master is None:
        failures.append(f"{path}: no {SRAM}")
        continue
    judged = 0
    for name, row in table.items():
        pin = master.findMTerm(name)
        if pin is None:
            failures.append(f"{path}: no SRAM pin {name}")
            continue
        gate = gate_areas(pin)
        router = float(row["router_gate_area"])
        allowed = float(row["gate_area"]) - float(row["side_area"]) / LEAST_RATIO
        if len(gate) != 1 or abs(gate[0] - router) > 1e-6:
            failures.append(f"{path}: SRAM pin {name} states {gate or 'no'} gate area, the table {router}")
        elif router > allowed + 1e-6:
            failures.append(f"{path}: SRAM pin {name} gate area {router} exceeds {allowed:.4f}")
        judged += 1
    print(f"{path}: {judged} SRAM inputs judged")

for failure in failures:
    print(f"FAIL {failure}")
print("ANTENNA MODEL", "FAIL" if failures else "PASS")
raise SystemExit(1 if failures else 0)
