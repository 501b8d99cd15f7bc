#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
BENCH = ROOT / "tb/xcheck/colcal_xcheck_tb.sv"
MODELS = [
    ROOT / "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv",
    ROOT / "tb/scan/sky130_fd_sc_hd__sdlclkp.sv",
]


class CheckError(Exception):
    pass


def run(command, log, timeout, check=True):
    started = time.monotonic()
    # The tool runs in its own process group, so a time-out also ends the compilers it started.
    with open(log, "w") as output:
        try:
            process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT, start_new_session=True)
        except OSError as error:
            raise CheckError(f"{command[0]} cannot run: {error}")
        try:
            process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CheckError(f"{command[0]} timed out after {timeout} s, see {log}")
    result = process
    if check and result.returncode != 0:
        tail = "".join(Path(log).read_text().splitlines(keepends=True)[-15:])
        raise CheckError(f"{command[0]} exited with {result.returncode}, see {log}\n{tail}")
    return time.monotonic() - started, result.returncode


# RESET REMOVED FROM ONE REGISTER
# The copy loses the one line that clears the register in its reset branch.
def drop_reset(files, build, target):
    path, register = target.split(":")
    copy = build / "rtl"
    copy.mkdir(parents=True, exist_ok=True)
    source = ROOT / path
    lines = source.read_text().splitlines(keepends=True)
    pattern = re.compile(rf"^\s*{re.escape(register)}\s*<=\s*[^;]*;\s*$")
    inside = False
    removed = []
    for number, line in enumerate(lines):
        if re.search(r"if\s*\(\s*!\s*rst_n\s*\)", line):
            inside = True
        elif re.search(r"\bend\s+else\b", line):
            inside = False
        if inside and pattern.match(line):
            removed.append(number)
    if len(removed) != 1:
        raise CheckError(f"{path}: {len(removed)} reset assignments of {register}, expected one")
    print(f"{path}:{removed[0] + 1}: reset of {register} removed: {lines[removed[0]].strip()}")
    del lines[removed[0]]
    edited = copy / Path(path).name
    edited.write_text("".join(lines))
    return [str(edited) if name == path else str(ROOT / name) for name in files]


def main():
    parser = argparse.ArgumentParser(description="Four-state simulation of colcal after reset")
    parser.add_argument("--build", default=str(ROOT / "build/xcheck/rtl"))
    parser.add_argument("--drop-reset", metavar="FILE:REGISTER")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for the simulation")
    args = parser.parse_args()

    build = Path(args.build).resolve()
    if build.exists():
        shutil.rmtree(build)
    build.mkdir(parents=True)
    design = json.loads((ROOT / "design.json").read_text())
    files = [str(ROOT / name) for name in design["files"]]
    for path in [BENCH, *MODELS, *files]:
        if not Path(path).is_file():
            raise CheckError(f"missing file {path}")
    if args.drop_reset:
        files = drop_reset(design["files"], build, args.drop_reset)
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise CheckError("PDK_ROOT is not set")
    cell_lib = Path(pdk) / "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib"
    sram_lib = Path(pdk) / "sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib"
    for path in (cell_lib, sram_lib):
        if not path.is_file():
            raise CheckError(f"missing file {path}")

    # NETLIST OF THE RTL
    # Icarus cannot read the multiplier's RTL, so Yosys elaborates the design and writes it back
    # as word-level Verilog. The clock gate and SRAM stay black boxes and get the bench models.
    # Parallel multiplexers become trees of two-input ones, because write_verilog prints them as
    # casez functions that turn an unknown select into the default value.
    netlist = build / "colcal_rtl.v"
    script = "; ".join([
        f"read_liberty -lib {cell_lib}",
        f"read_liberty -lib {sram_lib}",
        f"read_slang --top {design['top']} --keep-hierarchy {' '.join(files)}",
        f"hierarchy -check -top {design['top']}",
        "proc",
        "opt_clean",
        "pmuxtree",
        f"write_verilog -noattr {netlist}",
    ])
    seconds, _ = run(["yosys", "-q", "-p", script], build / "yosys.log", 600)
    if re.search(r"^\s*initial\b", netlist.read_text(), re.M):
        raise CheckError(f"{netlist} sets initial values, which would hide unknown registers")
    print(f"yosys netlist: {seconds:.0f} s")

    # SIMULATION
    image = build / "colcal_xcheck.vvp"
    seconds, _ = run(["iverilog", "-g2012", "-s", "colcal_xcheck_tb", "-o", str(image),
                      str(netlist), *map(str, MODELS), str(BENCH)], build / "iverilog.log", 600)
    print(f"iverilog: {seconds:.0f} s")
    log = build / "simulation.log"
    seconds, status = run(["vvp", "-n", str(image)], log, args.timeout, check=False)
    output = log.read_text()
    for line in output.splitlines():
        if re.match(r"(UNKNOWN|ERROR|FATAL|PHASE|checked|write-backs|\d+ cycles)", line) or "fatal" in line.lower():
            print(line)
    print(f"simulation: {seconds:.0f} s, exit status {status}")
    if status != 0 or not re.search(r"^XCHECK PASS$", output, re.M):
        print("XCHECK FAIL")
        return 1
    print("XCHECK PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"ERROR {error}")
        print("XCHECK FAIL")
        sys.exit(1)
    except Exception as error:
        print(f"ERROR {type(error).__name__}: {error}")
        print("XCHECK FAIL")
        sys.exit(1)
