#!/usr/bin/env python3
import argparse
import collections
import os
import re
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHAINS = 16
CHAIN_CLOCKS = ["core_clk"] * 14 + ["axi_clk"] * 2
SCAN_CELL = re.compile(r"sky130_fd_sc_hd__sdfxtp_\d+$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
OWN_MODELS = [
    ROOT / "tb/scan/sky130_fd_sc_hd__sdlclkp.sv",
    ROOT / "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv",
]
BENCH = ROOT / "tb/scan/colcal_scan_tb.sv"


class ScanError(Exception):
    pass


def plain_name(name):
    return name.replace("\\", "").strip()


# CHAIN TABLE
def read_chains(path):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != ["chain", "position", "instance", "clock"]:
        raise ScanError(f"{path}: header is not chain, position, instance, clock")
    chains = collections.defaultdict(list)
    clocks = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit() or not fields[2]:
            raise ScanError(f"{path}:{number}: cannot parse '{line}'")
        chain, position, instance, clock = int(fields[0]), int(fields[1]), fields[2], fields[3]
        if chain >= CHAINS:
            raise ScanError(f"{path}:{number}: chain {chain} has no scan port")
        if position != len(chains[chain]):
            raise ScanError(f"{path}:{number}: chain {chain} position {position} out of order")
        clocks.setdefault(chain, clock)
        if clock != clocks[chain]:
            raise ScanError(f"{path}:{number}: chain {chain} crosses from {clocks[chain]} to {clock}")
        chains[chain].append(plain_name(instance))
    for chain in range(CHAINS):
        if not chains[chain]:
            raise ScanError(f"{path}: chain {chain} is empty")
        if clocks[chain] != CHAIN_CLOCKS[chain]:
            raise ScanError(f"{path}: chain {chain} is on {clocks[chain]}, the specification puts it on {CHAIN_CLOCKS[chain]}")
    return chains


# NETLIST
def read_netlist(path):
    text = Path(path).read_text()
    if not re.search(r"^\s*module\s+colcal\b", text, re.M):
        raise ScanError(f"{path}: no module colcal")
    cell_types = collections.Counter()
    connected_types = set()
    scan_flops = set()
    for match in INSTANCE.finditer(text):
        cell, name, pins = match.groups()
        if cell in ("module", "assign", "input", "output", "wire", "inout"):
            continue
        cell_types[cell] += 1
        if pins.strip():
            connected_types.add(cell)
        if SCAN_CELL.match(cell):
            scan_flops.add(plain_name(name))
    if not scan_flops:
        raise ScanError(f"{path}: no sky130_fd_sc_hd__sdfxtp cell")
    return cell_types, set(cell_types) - connected_types, scan_flops


def run(command, log, timeout, cwd, check=True):
    started = time.monotonic()
    # The tool runs in its own process group, so a time-out also ends the compilers it started.
    with open(log, "w") as output:
        try:
            process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT, cwd=cwd, start_new_session=True)
        except OSError as error:
            raise ScanError(f"{command[0]} cannot run: {error}")
        try:
            process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise ScanError(f"{command[0]} timed out after {timeout} s, see {log}")
    result = process
    if check and result.returncode != 0:
        tail = "".join(Path(log).read_text().splitlines(keepends=True)[-15:])
        raise ScanError(f"{command[0]} exited with {result.returncode}, see {log}\n{tail}")
    return time.monotonic() - started, result.returncode


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of the stitched colcal netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--build", default=str(ROOT / "build/scan-sim/run"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1500, help="seconds for the Verilator build")
    args = parser.parse_args()

    build = Path(args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    for path in [args.netlist, args.chains, BENCH, *OWN_MODELS]:
        if not Path(path).is_file():
            raise ScanError(f"missing file {path}")
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise ScanError("PDK_ROOT is not set")
    liberty = Path(pdk) / "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib"
    if not liberty.is_file():
        raise ScanError(f"missing file {liberty}")

    # TABLE AGAINST NETLIST
    chains = read_chains(args.chains)
    cell_types, empty_types, scan_flops = read_netlist(args.netlist)
    listed = [name for chain in range(CHAINS) for name in chains[chain]]
    repeated = [name for name, count in collections.Counter(listed).items() if count > 1]
    if repeated:
        raise ScanError(f"{len(repeated)} instances sit in the table twice, first {repeated[0]}")
    unknown = sorted(set(listed) - scan_flops)
    if unknown:
        raise ScanError(f"{len(unknown)} table instances are no scan flop of the netlist, first {unknown[0]}")
    unchained = sorted(scan_flops - set(listed))
    if unchained:
        raise ScanError(f"{len(unchained)} scan flops of the netlist are in no chain, first {unchained[0]}")
    print(f"netlist {args.netlist}: {len(scan_flops)} scan flops, {sum(cell_types.values())} instances")

    # CELL MODELS
    # Functions come from the kit's Liberty, read in place. Physical cells without pins get an
    # empty module, and the clock gates take the model in tb/scan.
    started = time.monotonic()
    cells = build / "cells.v"
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {cells}"],
        build / "cells.log", 300, build)
    defined = set(re.findall(r"^module\s+(\w+)", cells.read_text(), re.M))
    for model in OWN_MODELS:
        defined |= set(re.findall(r"^module\s+(\w+)", model.read_text(), re.M))
    missing = sorted(set(cell_types) - defined)
    stubs = [cell for cell in missing if cell in empty_types]
    missing = [cell for cell in missing if cell not in empty_types]
    if missing:
        raise ScanError(f"no model for {', '.join(missing)}")
    (build / "stubs.v").write_text("".join(f"module {cell}();\nendmodule\n" for cell in stubs))
    print(f"cell models: {time.monotonic() - started:.0f} s, {len(stubs)} empty physical cells")

    # BUILD
    lengths = build / "lengths.hex"
    lengths.write_text("".join(f"{len(chains[chain]):x}\n" for chain in range(CHAINS)))
    command = [
        "verilator", "--binary", "--timing", "--top-module", "colcal_scan_tb",
        "-j", str(args.threads), "--build-jobs", str(args.threads),
        "--x-assign", "unique", "--x-initial", "unique",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
        "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
        "-Mdir", str(build / "obj"), "-o", "colcal_scan",
        str(cells), str(build / "stubs.v"), *map(str, OWN_MODELS), str(Path(args.netlist).resolve()), str(BENCH),
    ]
    seconds, _ = run(command, build / "verilator.log", args.timeout, build)
    print(f"verilator build: {seconds:.0f} s")

    # SHIFT
    # Every flop starts from a random value, so only the shifted pattern can bring a chain clean.
    # The runs with one clock stopped show that each chain shifts on its own clock alone.
    core_mask = sum(1 << chain for chain in range(CHAINS) if CHAIN_CLOCKS[chain] == "core_clk")
    runs = [
        ("both", "both clocks", (1 << CHAINS) - 1),
        ("core", "core_clk alone", core_mask),
        ("axi", "axi_clk alone", ((1 << CHAINS) - 1) ^ core_mask),
    ]
    results = collections.defaultdict(dict)
    problems = []
    for clocks, title, mask in runs:
        simulation = build / f"simulation_{clocks}.log"
        seconds, status = run([str(build / "obj/colcal_scan"), f"+lengths={lengths}", f"+seed={args.seed}",
                               f"+clocks={clocks}", f"+check={mask:x}",
                               "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"],
                              simulation, 600, build, check=False)
        print(f"simulation with {title}: {seconds:.0f} s, exit status {status}")
        output = simulation.read_text()
        for line in output.splitlines():
            found = re.match(r"CHAIN (\d+) length (\d+) compared (\d+) mismatches (\d+) (PASS|FAIL)(.*)", line)
            if found:
                results[int(found.group(1))][title] = found.groups()[1:]
        if (status == 0) != ("SCAN PASS" in output):
            problems.append(f"simulation with {title} exited with {status}, see {simulation}")

    # REPORT
    passed = 0
    for chain in range(CHAINS):
        clock = CHAIN_CLOCKS[chain]
        wanted = ["both clocks", f"{clock} alone"]
        verdict, notes, fields = "PASS", [], []
        for title in wanted:
            if title not in results[chain]:
                verdict = "FAIL"
                fields.append(f"{title} no result")
                continue
            length, compared, wrong, outcome, note = results[chain][title]
            fields.append(f"{title} {int(wrong)}/{int(compared)} wrong")
            if outcome != "PASS":
                verdict = "FAIL"
                notes.append(f"{title} {note.strip()}")
            if int(length) != len(chains[chain]):
                verdict = "FAIL"
                notes.append(f"{title}: the bench read length {length}")
        passed += verdict == "PASS"
        print(f"chain {chain:2d}  {clock}  length {len(chains[chain]):5d}  {'  '.join(fields)}  {verdict}"
              + (f"  {'; '.join(notes)}" if notes else ""))
    for problem in problems:
        print(f"ERROR {problem}")
    print(f"scan: {passed} passed, {CHAINS - passed} failed")
    if passed != CHAINS or problems:
        print("SCAN FAIL")
        return 1
    print("SCAN PASS")
    return 0

if __name__ == "__main__":
    try:
        sys.exit(main())
    except ScanError as error:
        print(f"ERROR {error}")
        print("SCAN FAIL")
        sys.exit(1)
    except Exception as error:
        print(f"ERROR {type(error).__name__}: {error}")
        print("SCAN FAIL")
        sys.exit(1)
