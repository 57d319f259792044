#!/usr/bin/env python3

import argparse
import gzip
import os
import re
import sys
from collections import Counter, defaultdict

from lane_size import read_directions, read_netlist

FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
ORDER = ("SLVT", "LVT", "RVT")
LIBRARY_FLAVOURS = ("LVT", "SLVT", "RVT")
LIBRARY_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACRO = re.compile(r"^fakeram")
POWER_UNITS = {"1pW": 1e-9, "1nW": 1e-6, "1uW": 1e-3, "1mW": 1.0}

# GROUPS APART FROM THE UNITS
HOLD = re.compile(r"^(port_)?hold")
SPARE = re.compile(r"^spare_")
CLOCK = re.compile(r"^(clkbuf|clkload|clockgate)|_clock_buffer$")
TOP = "top level"
GROUP_ORDER = ("clock network", TOP, "hold buffers", "spare cells")


def fail(text):
    print(f"FAIL {text}")
    sys.exit(1)


def slow_libraries(platform):
    folder = os.path.join(platform, "lib", "NLDM")
    names = os.listdir(folder) if os.path.isdir(folder) else []
    libraries = []
    for flavour in LIBRARY_FLAVOURS:
        for group in LIBRARY_GROUPS:
            pattern = re.compile(rf"^asap7sc7p5t_{group}_{flavour}_SS_nldm_2.*\.lib(\.gz)?$")
            found = sorted(name for name in names if pattern.match(name))
            if not found:
                fail(f"no {group} {flavour} library at SS in {folder}")
            libraries.append(os.path.join(folder, found[0]))
    return libraries


def read_leakage(path):
    # A cell's leakage is the sum of its leakage_power groups without a when condition,
    # one a supply pin: the library's own average over the input states.
    opener = gzip.open if path.endswith(".gz") else open
    scale = None
    cells = {}
    depth = 0
    cell = None
    group = None
    with opener(path, "rt") as text:
        for number, line in enumerate(text, 1):
            stripped = line.split("/*")[0].strip()
            match = re.match(r'^leakage_power_unit\s*:\s*"?(\w+)"?\s*;', stripped)
            if match:
                if match.group(1) not in POWER_UNITS:
                    fail(f"{path}:{number}: unknown leakage unit {match.group(1)}")
                scale = POWER_UNITS[match.group(1)]
            match = re.match(r"^cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", stripped)
            if match and depth == 1:
                cell = match.group(1)
                if cell in cells:
                    fail(f"{path}:{number}: cell {cell} twice")
                cells[cell] = None
            elif cell and depth == 2 and re.match(r"^leakage_power\s*\(\s*\)\s*\{", stripped):
                group = {"value": None, "when": False, "depth": depth + 1}
            elif group is not None:
                value = re.match(r"^value\s*:\s*\"?(-?[\d.eE+-]+)\"?\s*;", stripped)
                if value:
                    group["value"] = float(value.group(1))
                elif re.match(r"^when\s*:", stripped):
                    group["when"] = True
            depth += stripped.count("{") - stripped.count("}")
            if group is not None and depth < group["depth"]:
                if group["value"] is None:
                    fail(f"{path}:{number}: leakage_power group of {cell} without a value")
                if not group["when"]:
                    cells[cell] = (cells[cell] or 0.0) + group["value"]
                group = None
            if cell and depth < 2:
                cell = None
            if depth < 0:
                fail(f"{path}:{number}: unbalanced braces")
    if depth != 0:
        fail(f"{path}: unbalanced braces at the end")
    if scale is None:
        fail(f"{path}: no leakage_power_unit")
    missing = sorted(name for name, value in cells.items() if value is None)
    if missing:
        fail(f"{path}: no leakage_power group without a condition in {', '.join(missing[:5])}")
    return {name: value * scale for name, value in cells.items()}


def read_components(path):
    components = {}
    declared = None
    inside = False
    with open(path) as text:
        for number, line in enumerate(text, 1):
            stripped = line.strip()
            if not inside:
                match = re.match(r"^COMPONENTS\s+(\d+)\s*;$", stripped)
                if match:
                    declared = int(match.group(1))
                    inside = True
                continue
            if stripped.startswith("END COMPONENTS"):
                break
            match = re.match(r"^-\s+(\S+)\s+(\S+)(\s+\+.*)?\s*;?$", stripped)
            if match:
                name = match.group(1).replace("\\", "")
                if name in components:
                    fail(f"{path}:{number}: component {name} twice")
                components[name] = match.group(2)
            elif not stripped.startswith("+") and stripped:
                fail(f"{path}:{number}: unparsed line in COMPONENTS: {stripped}")
    if declared is None:
        fail(f"{path}: no COMPONENTS section")
    if len(components) != declared:
        fail(f"{path}: {len(components)} components read, {declared} declared")
    return components


def named_unit(name, prefix):
    if prefix:
        if not name.startswith(prefix):
            return None
        name = name[len(prefix):]
    parts = name.split(".")
    # A generate block without an index (g_stream) only wraps the units below it, so
    # both levels list the same units.
    while len(parts) > 2 and re.fullmatch(r"g_\w+", parts[0]):
        parts = parts[1:]
    return parts[0] if len(parts) > 1 else None


def attribute(instances, owner):
    # A cell whose name gives no unit takes the unit of the cells that its outputs drive,
    # the nearest first and by majority, and else of the cells that drive it.
    loads = defaultdict(list)
    drivers = defaultdict(list)
    for name, (_, outputs, inputs) in instances.items():
        for net in inputs:
            loads[net].append(name)
        for net in outputs:
            drivers[net].append(name)
    pending = sorted(name for name in instances if name not in owner)
    for direction in ("fan-out", "fan-in", "fan-out"):
        while pending:
            found = {}
            for name in pending:
                _, outputs, inputs = instances[name]
                if direction == "fan-out":
                    neighbours = (load for net in outputs for load in loads[net])
                else:
                    neighbours = (driver for net in inputs for driver in drivers[net])
                votes = Counter(owner[other] for other in neighbours if other in owner)
                if votes:
                    found[name] = min(votes, key=lambda unit: (-votes[unit], unit))
            if not found:
                break
            owner.update(found)
            pending = [name for name in pending if name not in found]
    return owner


def main():
    parser = argparse.ArgumentParser(description="Cell counts by threshold flavour and leakage at SS by flavour and by "
                                                 "unit of a final layout.")
    parser.add_argument("build", help="build folder with 6_final.def and 6_final.v")
    parser.add_argument("--def", dest="def_file", help="layout; default BUILD/6_final.def")
    parser.add_argument("--netlist", help="default BUILD/6_final.v")
    parser.add_argument("--prefix", default="", help="instance prefix of the level's design (u_core. at the derivative)")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR",
                        os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")))
    args = parser.parse_args()

    def_file = args.def_file or os.path.join(args.build, "6_final.def")
    netlist = args.netlist or os.path.join(args.build, "6_final.v")
    for path in (def_file, netlist):
        if not os.path.isfile(path):
            fail(f"missing file: {path}")

    # LIBRARIES
    leakage = {}
    libraries = slow_libraries(args.platform)
    for path in libraries:
        for cell, value in read_leakage(path).items():
            if cell in leakage:
                fail(f"cell {cell} in two SS libraries")
            leakage[cell] = value

    # LAYOUT
    components = read_components(def_file)
    directions = read_directions(args.platform)
    instances = read_netlist(netlist, directions)
    for name, (cell, _, _) in instances.items():
        if components.get(name) != cell:
            fail(f"netlist instance {name} ({cell}) is {components.get(name, 'missing')} in {def_file}")
    extra = Counter(cell for name, cell in components.items() if name not in instances)
    unexpected = sorted(cell for cell in extra if not PHYSICAL.match(cell))
    if unexpected:
        fail(f"cells of {def_file} without a netlist instance: {', '.join(unexpected[:5])}")

    # FLAVOUR AND GROUP OF EACH CELL
    physical = Counter()
    macros = 0
    owner = {}
    group = {}
    for name, cell in components.items():
        if MACRO.match(cell):
            macros += 1
            continue
        match = FLAVOUR.search(cell)
        if not match:
            fail(f"no threshold flavour in master {cell} of {name}")
        if PHYSICAL.match(cell):
            physical[FLAVOURS[match.group(1)]] += 1
            continue
        if cell not in leakage:
            fail(f"master {cell} of {name} has no leakage at SS")
        local = name[len(args.prefix):] if args.prefix and name.startswith(args.prefix) else name
        if SPARE.match(local):
            group[name] = "spare cells"
        elif HOLD.match(local):
            group[name] = "hold buffers"
        elif CLOCK.search(local):
            group[name] = "clock network"
    for name in instances:
        unit = named_unit(name, args.prefix)
        if unit:
            owner[name] = unit
    by_name = {name for name in owner if not MACRO.match(components[name])}
    owner = attribute(instances, owner)

    # TABLES
    counts = defaultdict(Counter)
    power = defaultdict(Counter)
    named = Counter()
    for name, cell in components.items():
        if MACRO.match(cell) or PHYSICAL.match(cell):
            continue
        flavour = FLAVOURS[FLAVOUR.search(cell).group(1)]
        row = group.get(name) or owner.get(name, TOP)
        counts[row][flavour] += 1
        power[row][flavour] += leakage[cell]
        if name in by_name:
            named[row] += 1
    total_counts = Counter()
    total_power = Counter()
    for row in counts:
        total_counts.update(counts[row])
        total_power.update(power[row])
    cells = sum(total_counts.values())
    watts = sum(total_power.values())
    if cells == 0:
        fail("no standard cell with a leakage figure")

    print(f"layout {def_file}, netlist {netlist}" + (f", instance prefix {args.prefix}" if args.prefix else ""))
    print(f"leakage at SS from {len(libraries)} Liberty views, the average of each cell's input states")
    print()
    print(f"{'flavour':10} {'cells':>8} {'share':>8} {'leakage (mW)':>13} {'share':>8}")
    for flavour in ORDER:
        print(f"{flavour:10} {total_counts[flavour]:8d} {100.0 * total_counts[flavour] / cells:7.2f}% "
              f"{total_power[flavour]:13.4f} {100.0 * total_power[flavour] / watts:7.2f}%")
    print(f"{'total':10} {cells:8d} {'':8} {watts:13.4f}")
    print()

    units = sorted(row for row in counts if row not in GROUP_ORDER)
    rows = units + [row for row in GROUP_ORDER if row in counts or row in ("hold buffers", "spare cells")]
    width = max(len(row) for row in rows + ["unit"])
    print(f"{'unit':{width}} {'cells':>7} {'named':>7} {'SLVT':>6} {'LVT':>6} {'RVT':>6} {'SLVT %':>7} "
          f"{'SLVT mW':>8} {'LVT mW':>8} {'RVT mW':>8} {'total mW':>9}")
    for row in rows:
        if row == GROUP_ORDER[0]:
            print()
        number = sum(counts[row].values())
        share = f"{100.0 * counts[row]['SLVT'] / number:6.2f}%" if number else f"{'':7}"
        print(f"{row:{width}} {number:7d} {named[row]:7d} "
              + " ".join(f"{counts[row][flavour]:6d}" for flavour in ORDER) + f" {share} "
              + " ".join(f"{power[row][flavour]:8.4f}" for flavour in ORDER)
              + f" {sum(power[row].values()):9.4f}")
    print(f"{'total':{width}} {cells:7d} {sum(named.values()):7d} "
          + " ".join(f"{total_counts[flavour]:6d}" for flavour in ORDER)
          + f" {100.0 * total_counts['SLVT'] / cells:6.2f}% "
          + " ".join(f"{total_power[flavour]:8.4f}" for flavour in ORDER) + f" {watts:9.4f}")
    print()
    print("named: cells whose instance name gives the unit; the others take it from the cells they drive")
    print("tap and fill cells, no Liberty view: "
          + ", ".join(f"{physical[flavour]} {flavour}" for flavour in ORDER if physical[flavour]))
    print(f"SRAM macros: {macros}, without a slow-corner view, so not in the figures")


if __name__ == "__main__":
    main()
