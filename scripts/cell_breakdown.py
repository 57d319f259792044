#!/usr/bin/env python3

import argparse
import collections
import gzip
import os
import re
import sys

LEFS = [
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "lef/fakeram_256x128.lef",
    "lef/fakeram7_256x32.lef",
]
MACROS = ("fakeram_256x128", "fakeram7_256x32")
ENDPOINT_MASTERS = ("SDF", "DFF", "DLL", "ICG")
FOLLOW_DEPTH = 12  # logic levels followed from a hold buffer to its endpoint


def unescape(name):
    return name.replace("\\", "")


def read_lef(platform):
    sizes = {}
    outputs = collections.defaultdict(set)
    for relative in LEFS:
        path = os.path.join(platform, relative)
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            macro = pin = None
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "SIZE" and macro and pin is None:
                    sizes[macro] = float(words[1]) * float(words[3])
                elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
    return sizes, outputs


def read_def(path):
    components = {}
    nets = {}
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("COMPONENTS "):
                section = "components"
                continue
            if stripped.startswith("NETS "):
                section = "nets"
                continue
            if stripped.startswith("END COMPONENTS") or stripped.startswith("END NETS"):
                section = None
                continue
            if section == "components" and stripped.startswith("- "):
                words = stripped.split()
                components[unescape(words[1])] = words[2]
            elif section == "nets":
                if stripped.startswith("- "):
                    current = unescape(stripped.split()[1])
                    nets[current] = []
                    stripped = stripped[2 + len(stripped.split()[1]):]
                elif stripped.startswith("+") or stripped.startswith("NEW") or current is None:
                    if stripped.endswith(";"):
                        current = None
                    continue
                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", stripped):
                    nets[current].append((unescape(inst), unescape(pin)))
                if stripped.endswith(";"):
                    current = None
    if not components or not nets:
        raise ValueError(f"{path}: no COMPONENTS or NETS section")
    return components, nets


def read_netlist_instances(path):
    names = set()
    pattern = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\($")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                names.add(unescape(match.group(2)))
    if not names:
        raise ValueError(f"{path}: no cell instances found")
    return names


def read_hold_reports(paths):
    misses = collections.defaultdict(set)
    for path in paths:
        stage = os.path.basename(path).replace("hold_misses_", "").replace(".txt", "")
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if len(words) != 3:
                    raise ValueError(f"unparsed line in {path}: {line.rstrip()}")
                scene, pin, _slack = words
                misses[unescape(pin)].add(f"{stage}:{scene}")
    return misses


def kind_of(name, master, synthesized):
    if master.startswith("FILLER"):
        return None
    if master.startswith("TAPCELL"):
        return "end cell" if name.startswith("PHY_EDGE") else "tap cell"
    if master in MACROS:
        return "SRAM macro"
    if (name.startswith("clkbuf_") or name.endswith(("_clock_buffer", "_clock_tap"))
            or re.search(r"_clock_(delay|branch)\d+$", name)):
        return "clock tree buffer"
    if name.startswith("hold"):
        return "hold buffer"
    if name.startswith("port_hold"):
        return "hold delay of a port bit"
    if name.startswith("spare_"):
        return "spare cell"
    if name.startswith(("rebuffer", "split", "wire", "max_cap", "max_length", "buffer", "load_slew")):
        return "repair buffer"
    if name.startswith("remap"):
        return "repair, rebuilt logic"
    if master.startswith(("TIEHI", "TIELO")):
        return "tie cell"
    if name.startswith("scan_lockup"):
        return "lockup latch"
    if name.startswith("scan_out_"):
        return "scan_out gate and buffer"
    if name.startswith("input") or name.startswith("output"):
        return "input and output buffer"
    if name in synthesized:
        if master.startswith(("SDF", "DFF")):
            return "synthesized flop"
        if master.startswith("ICG"):
            return "synthesized clock gate"
        return "synthesized logic"
    prefix = re.sub(r"[0-9_\[\].$].*$", "", name) or name[:8]
    return f"other ({prefix}*)"


def pin_group(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def main():
    parser = argparse.ArgumentParser(description="Count the cells of a layout by kind and trace the hold buffers.")
    parser.add_argument("def_file", help="DEF of the layout (6_final.def)")
    parser.add_argument("--netlist", help="synthesized netlist; default synth.v beside the DEF")
    parser.add_argument("--hold-report", action="append", default=[],
                        help="hold misses before repair, lines of scene, pin and slack (repeatable)")
    parser.add_argument("--platform", default=os.environ.get(
        "PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")))
    args = parser.parse_args()
    netlist = args.netlist or os.path.join(os.path.dirname(os.path.abspath(args.def_file)), "synth.v")
    for path in [args.def_file, netlist] + args.hold_report:
        if not os.path.exists(path):
            print(f"FAIL missing input {path}")
            return 1

    sizes, outputs = read_lef(args.platform)
    components, nets = read_def(args.def_file)
    synthesized = read_netlist_instances(netlist)
    misses = read_hold_reports(args.hold_report)

    # CONNECTIVITY
    loads_of = collections.defaultdict(list)
    drives = {}
    port_nets = {}
    for net, terms in nets.items():
        for inst, pin in terms:
            master = components.get(inst)
            if inst == "PIN":
                port_nets[pin] = net
            elif master is not None and pin in outputs.get(master, ()):
                drives[inst] = net
            else:
                loads_of[net].append((inst, pin))

    # TIE-OFF TREES
    # Buffers that the placer or the repair put on scan_en and scan_mode belong to their trees.
    tie_tree = set()
    pending = [port_nets.get(port) for port in ("scan_en", "scan_mode")]
    while pending:
        net = pending.pop()
        for inst, _pin in loads_of.get(net, []):
            if inst not in tie_tree and re.match(r"(BUF|INV)", components.get(inst, "")):
                tie_tree.add(inst)
                pending.append(drives.get(inst))

    # CELLS BY KIND
    counts = collections.Counter()
    areas = collections.Counter()
    masters_of = collections.defaultdict(collections.Counter)
    unknown = set()
    for name, master in components.items():
        kind = "scan_en and scan_mode tree buffer" if name in tie_tree else kind_of(name, master, synthesized)
        if kind is None:
            continue
        counts[kind] += 1
        if master in sizes:
            areas[kind] += sizes[master]
        else:
            unknown.add(master)
        masters_of[kind][master] += 1
    if unknown:
        print(f"FAIL masters without a LEF size: {sorted(unknown)[:5]}")
        return 1
    cells = sum(count for kind, count in counts.items() if kind != "SRAM macro")
    cell_area = sum(area for kind, area in areas.items() if kind != "SRAM macro")
    print(f"{'kind':40s} {'cells':>7s} {'area um2':>9s}")
    for kind, count in sorted(counts.items(), key=lambda item: -item[1]):
        print(f"{kind:40s} {count:7d} {areas[kind]:9.1f}")
    print(f"{'standard cells (fill excluded)':40s} {cells:7d} {cell_area:9.1f}")
    taps = counts["tap cell"] + counts["end cell"]
    tap_area = areas["tap cell"] + areas["end cell"]
    print(f"{'the same without taps and end cells':40s} {cells - taps:7d} {cell_area - tap_area:9.1f}")
    in_netlist = sum(1 for name in synthesized if name in components)
    print(f"synthesized instances: {len(synthesized)} in the netlist, {in_netlist} of them in the layout")

    for kind in ("clock tree buffer", "hold buffer", "repair buffer", "input and output buffer"):
        if masters_of[kind]:
            listed = ", ".join(f"{master} {count}" for master, count in masters_of[kind].most_common(6))
            print(f"{kind} sizes: {listed}")

    # CLOCK ROOT BUFFERS
    # A root buffer starts the tree of each clock net, the gated nets included.
    roots = [name for name in components if re.match(r"clkbuf_0_", name)]
    by_fanout = collections.Counter()
    root_masters = collections.Counter()
    for name in roots:
        root_masters[components[name]] += 1
        net = drives.get(name)
        sinks = len(loads_of.get(net, []))
        leaves = 0
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen or current is None:
                continue
            seen.add(current)
            for inst, pin in loads_of.get(current, []):
                if inst.startswith("clkbuf_"):
                    pending.append(drives.get(inst))
                else:
                    leaves += 1
        bucket = "1-8" if leaves <= 8 else "9-32" if leaves <= 32 else "33-128" if leaves <= 128 else "over 128"
        by_fanout[bucket] += 1
    print(f"clock root buffers: {len(roots)} ({', '.join(f'{m} {c}' for m, c in root_masters.most_common())})")
    print("  by clock pins below them: " + ", ".join(f"{b} {by_fanout[b]}" for b in ("1-8", "9-32", "33-128", "over 128")))

    # HOLD BUFFERS
    # Each hold buffer is followed through other hold buffers and logic to the register,
    # SRAM or port pins that it delays.
    def endpoints(inst, depth=0, seen=None):
        seen = seen if seen is not None else set()
        if inst in seen or depth > FOLLOW_DEPTH:
            return set()
        seen.add(inst)
        found = set()
        for load, pin in loads_of.get(drives.get(inst), []):
            if load == "PIN":
                found.add(("output port", pin, load))
                continue
            master = components.get(load, "")
            if master in MACROS:
                found.add(("SRAM " + pin_group(pin), pin, load))
            elif master.startswith(ENDPOINT_MASTERS):
                label = {"SI": "scan-in SI", "D": "flop D", "ENA": "clock gate ENA", "SE": "scan enable SE"}.get(pin, f"flop {pin}")
                found.add((label, pin, load))
            else:
                found |= endpoints(load, depth + 1, seen)
        return found

    holds = [name for name, master in components.items() if name.startswith("hold") and not master.startswith("FILLER")]
    by_endpoint = collections.Counter()
    sram_groups = collections.Counter()
    sram_macros = collections.defaultdict(collections.Counter)
    scenes = collections.Counter()
    for name in holds:
        found = endpoints(name)
        kinds = sorted({item[0] for item in found}) or ["no endpoint found"]
        label = kinds[0] if len(kinds) == 1 else "several: " + ", ".join(k.split()[0] for k in kinds)
        by_endpoint[label] += 1
        if label.startswith("SRAM"):
            macro = next(iter(found))[2]
            sram_groups[label] += 1
            sram_macros[macro][label.split()[1]] += 1
        if misses:
            missed = set()
            for _kind, pin, load in found:
                missed |= misses.get(f"{load}/{pin}", set())
            for tag in sorted({tag.split(":")[1] for tag in missed}) or ["no miss listed"]:
                scenes[(label.split(":")[0], tag)] += 1
    print(f"hold buffers: {len(holds)}, by the endpoints that they delay:")
    for label, count in by_endpoint.most_common():
        print(f"  {label:38s} {count:6d}")
    if sram_macros:
        print("hold buffers on SRAM inputs, by macro and pin group:")
        for macro in sorted(sram_macros):
            print(f"  {macro}: " + ", ".join(f"{group} {count}" for group, count in sorted(sram_macros[macro].items())))
    if misses:
        print("hold buffers by endpoint kind and the scenes in which their endpoints missed hold before repair:")
        for (label, tag), count in sorted(scenes.items()):
            print(f"  {label:38s} {tag:16s} {count:6d}")

    flops = counts["synthesized flop"]
    print(f"hold buffers per flop: {len(holds) / max(flops, 1):.2f} ({flops} flops)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
