#!/usr/bin/env python3

import argparse
import pathlib
import re
import subprocess
import sys

CHAINS = 16
TB_TOP = "scan_shift_tb"
BENCH_DUT = "waterbuck_mcp"


def read_chains(path):
    chains = {}
    current = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if fields[0] == "chain":
            if len(fields) != 6:
                raise ValueError(f"{path}:{number}: chain line has {len(fields)} fields")
            index = int(fields[1])
            if index in chains:
                raise ValueError(f"{path}:{number}: chain {index} given twice")
            current = {"flops": int(fields[4]), "lockups": int(fields[5]), "elements": []}
            chains[index] = current
        elif len(fields) == 3 and fields[2] in ("flop", "lockup") and current is not None:
            current["elements"].append(fields)
        else:
            raise ValueError(f"{path}:{number}: unparsed line: {line.strip()}")
    return chains


def read_netlist(path):
    instances = {}
    cell_line = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)$")
    for line in path.read_text().splitlines():
        match = cell_line.match(line)
        if not match or match.group(1) in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        name = match.group(2).lstrip("\\")
        instances[name] = (match.group(1), match.group(3).strip() not in (");", ""))
    return instances


def model_modules(paths):
    defined = set()
    for path in paths:
        text = path.read_text()
        defined.update(re.findall(r"^\s*module\s+([A-Za-z_]\w*)", text, re.M))
        for flavour in re.findall(r"^`CLOCK_GATE_SIZES\((\w+)\)", text, re.M):
            for size in re.findall(r"CLOCK_GATE_MODEL\((ICG\w+?)_ASAP7_75t_``FLAVOUR\)", text):
                defined.add(f"{size}_ASAP7_75t_{flavour}")
    return defined


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of a scan-inserted netlist through every chain.")
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("--chains", type=pathlib.Path, required=True)
    parser.add_argument("--models", type=pathlib.Path, nargs="+", required=True)
    parser.add_argument("--bench", type=pathlib.Path, default=pathlib.Path("tb/scan_shift_tb.sv"))
    parser.add_argument("--top", default="waterbuck_mcp", help="the level's top, which the netlist defines")
    parser.add_argument("--work", type=pathlib.Path, default=pathlib.Path("build/checks/scan_shift"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    passed = 0
    failed = 0

    def item(ok, text):
        nonlocal passed, failed
        print(f"{'PASS' if ok else 'FAIL'} {text}")
        if ok:
            passed += 1
        else:
            failed += 1

    def stop(text):
        item(False, text)
        print(f"{passed} passed, {failed} failed")
        sys.exit(1)

    # INPUTS
    for path in [args.netlist, args.chains, args.bench, *args.models]:
        if not path.is_file():
            stop(f"input {path} is missing")
    try:
        chains = read_chains(args.chains)
    except ValueError as error:
        stop(f"chain file: {error}")
    instances = read_netlist(args.netlist)

    # CHAIN FILE AGAINST THE NETLIST
    if sorted(chains) != list(range(CHAINS)):
        stop(f"chain file: chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    problems = []
    for index, chain in sorted(chains.items()):
        kinds = [element[2] for element in chain["elements"]]
        if kinds.count("flop") != chain["flops"] or kinds.count("lockup") != chain["lockups"]:
            problems.append(f"chain {index} lists {kinds.count('flop')} flops and "
                            f"{kinds.count('lockup')} lockups, its header {chain['flops']} and {chain['lockups']}")
        for name, _, _ in chain["elements"]:
            if name not in instances:
                problems.append(f"chain {index} element {name} is not in the netlist")
    # Spare flops stay out of the chains until a fix takes them.
    spares = sum(1 for name, (cell, _) in instances.items() if cell.startswith("SDF") and name.startswith("spare_"))
    scan_flops = sum(1 for cell, _ in instances.values() if cell.startswith("SDF")) - spares
    listed = sum(chain["flops"] for chain in chains.values())
    if listed != scan_flops:
        problems.append(f"chains hold {listed} flops, the netlist has {scan_flops} scan flops besides spares")
    item(not problems, f"chain file matches the netlist ({listed} flops, "
         f"{sum(c['lockups'] for c in chains.values())} lockup latches, {spares} spare flops outside the chains)"
         + "".join(f"\n    {text}" for text in problems[:10]))

    # CELL MODELS
    # Fill, tap and decap cells have no pins and get empty modules.
    defined = model_modules(args.models)
    args.work.mkdir(parents=True, exist_ok=True)
    missing = sorted({cell for cell, _ in instances.values() if cell not in defined})
    connected = sorted({cell for cell, ports in instances.values() if cell in missing and ports})
    if connected:
        stop(f"no model for cells with pins: {' '.join(connected[:10])}")
    stubs = args.work / "physical_cells.v"
    stubs.write_text("".join(f"module {cell} ();\nendmodule\n" for cell in missing))

    # LEVEL
    # The bench holds release 1.0's top as dut. Another level runs it from a copy that
    # names its own top, which has the same ports.
    bench = args.bench
    if args.top != BENCH_DUT:
        text, count = re.subn(rf"^(\s*){BENCH_DUT}(\s+dut\b)", rf"\g<1>{args.top}\g<2>", bench.read_text(), flags=re.M)
        if count != 1:
            stop(f"{bench} holds {count} instances of {BENCH_DUT} as dut, expected one")
        bench = args.work / bench.name
        bench.write_text(text)

    # SIMULATION
    plan = args.work / "plan.hex"
    plan.write_text("".join(f"{chains[index]['flops']:x}\n" for index in range(CHAINS)))
    build = args.work / "obj"
    command = ["verilator", "--binary", "--timing", "-j", str(args.threads),
               "--top-module", TB_TOP, "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--x-assign", "unique", "--x-initial", "unique",
               "-Mdir", str(build), "-o", TB_TOP,
               *map(str, args.models), str(stubs), str(args.netlist), str(bench)]
    log = args.work / "build.log"
    try:
        with log.open("w") as out:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        stop(f"bench build ran past {args.timeout} s, see {log}")
    if result.returncode != 0:
        stop(f"bench build failed (exit {result.returncode}), see {log}")

    log = args.work / "run.log"
    try:
        with log.open("w") as out:
            result = subprocess.run([str(build / TB_TOP), f"+plan={plan}", "+verilator+rand+reset+2",
                                     "+verilator+seed+7"],
                                    stdout=out, stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        stop(f"shift simulation ran past {args.timeout} s, see {log}")
    text = log.read_text()
    if result.returncode != 0 or "SCAN DONE" not in text or "SCAN ERROR" in text:
        stop(f"shift simulation did not finish (exit {result.returncode}), see {log}")

    # RESULTS
    # A chain passes when every bit after the first `length` edges came out as sent,
    # inverted once per flop.
    seen = {}
    pattern = re.compile(r"^SCAN chain (\d+) length (\d+) checked (\d+) ones (\d+) wrong (\d+) first_wrong (\d+)$", re.M)
    for match in pattern.finditer(text):
        seen[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
    for index in range(CHAINS):
        if index not in seen:
            item(False, f"chain {index}: no result in {log}")
            continue
        length, checked, ones, wrong, first_wrong = seen[index]
        lockups = chains[index]["lockups"]
        ok = wrong == 0 and checked >= 100 and 0 < ones < checked and length == chains[index]["flops"]
        detail = f"{wrong} wrong from shift {first_wrong}" if wrong else "all as sent"
        item(ok, f"chain {index}: {length} flops, {lockups} lockup latches, "
             f"{checked} bits checked at scan_out[{index}], {detail}")

    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
