#!/usr/bin/env python3
import argparse
import re
import sys


def sections(path):
    with open(path) as handle:
        text = handle.read()
    found = {}
    for name in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}\n", text, re.M | re.S)
        if not match:
            raise SystemExit(f"{path}: no {name} section")
        found[name] = match
    return text, found


def entries(body, path):
    items = {}
    order = []
    for chunk in re.split(r"\n(?=    - )", "\n" + body):
        if not chunk.strip():
            continue
        match = re.match(r"\s*- (\S+)", chunk)
        if not match or not chunk.rstrip().endswith(";"):
            raise SystemExit(f"{path}: unparsed NETS entry: {chunk.strip()[:80]}")
        name = match.group(1).replace("\\", "")
        items[name] = chunk.strip("\n")
        order.append(name)
    return items, order


def pins(entry):
    head = entry.split("+")[0]
    return sorted(re.findall(r"\( (\S+) (\S+) \)", head))


def via_layers(tech_lef, vias_body):
    layers = {}
    with open(tech_lef) as handle:
        for name, body in re.findall(r"^VIA (\S+).*?\n(.*?)^END \1", handle.read(), re.M | re.S):
            layers[name] = set(re.findall(r"LAYER (\S+) ;", body))
    for entry in re.split(r"\n(?=    - )", "\n" + vias_body):
        match = re.match(r"\s*- (\S+)", entry)
        if match:
            found = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", entry)
            layers[match.group(1)] = set(found.groups()) if found else set(re.findall(r"RECT (\S+) \(", entry))
    return layers


def wiring_layers(entry, vias):
    routing = entry.split("+ ROUTED", 1)
    if len(routing) < 2:
        return set()
    used = set(re.findall(r"(?:^|\bNEW) (\S+)", " " + routing[1]))
    for via in re.findall(r"\) (\S+)(?= |\n|;)", routing[1]):
        if via.startswith(("(", "RECT", "NEW")) or via == ";":
            continue
        if via not in vias:
            raise SystemExit(f"unknown via {via}")
        used |= vias[via]
    return used


def main():
    parser = argparse.ArgumentParser(description="Splice the wiring of the patched nets from the ECO's routing session "
                                                 "into the patched DEF, which must keep every other net as frozen.")
    parser.add_argument("frozen", help="final DEF of the frozen layout")
    parser.add_argument("patched", help="DEF written after the edits, patched nets unrouted")
    parser.add_argument("routed", help="DEF of the routing session")
    parser.add_argument("nets", help="list of the patched nets")
    parser.add_argument("output")
    parser.add_argument("--tech-lef", required=True, help="technology LEF, for the layers of its vias")
    parser.add_argument("--layers", required=True, help="file for the layers of the patched nets' wiring")
    args = parser.parse_args()

    with open(args.nets) as handle:
        patched_names = [line.strip() for line in handle if line.strip()]
    if not patched_names:
        raise SystemExit(f"{args.nets} names no net")

    frozen_text, frozen = sections(args.frozen)
    patched_text, patched = sections(args.patched)
    routed_text, routed = sections(args.routed)

    # FROZEN PARTS
    for name in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS"):
        if frozen[name].group(1) != patched[name].group(1):
            raise SystemExit(f"{args.patched}: {name} differs from the frozen layout's")
    if routed["VIAS"].group(1) != patched["VIAS"].group(1):
        raise SystemExit(f"{args.routed}: the routing session added vias")

    frozen_nets, _ = entries(frozen["NETS"].group(1), args.frozen)
    patched_nets, order = entries(patched["NETS"].group(1), args.patched)
    routed_nets, _ = entries(routed["NETS"].group(1), args.routed)

    held = 0
    for name in order:
        if name in patched_names:
            continue
        if frozen_nets.get(name) != patched_nets[name]:
            raise SystemExit(f"{args.patched}: net {name} is not in the patch but differs from the frozen layout")
        held += 1
    removed = sorted(set(frozen_nets) - set(patched_nets))

    # PATCHED NETS
    for name in patched_names:
        if name not in patched_nets or name not in routed_nets:
            raise SystemExit(f"patched net {name} is missing from {args.patched} or {args.routed}")
        if "+ ROUTED" in patched_nets[name]:
            raise SystemExit(f"{args.patched}: patched net {name} still has wiring")
        if "+ ROUTED" not in routed_nets[name]:
            raise SystemExit(f"{args.routed}: patched net {name} is not routed")
        if pins(routed_nets[name]) != pins(patched_nets[name]):
            raise SystemExit(f"{args.routed}: patched net {name} has other pins than in {args.patched}")
        patched_nets[name] = routed_nets[name]

    # LAYERS
    vias = via_layers(args.tech_lef, patched["VIAS"].group(1))
    before = set()
    after = set()
    for name in patched_names + removed:
        if name in frozen_nets:
            before |= wiring_layers(frozen_nets[name], vias)
        if name in patched_nets:
            after |= wiring_layers(patched_nets[name], vias)
    with open(args.layers, "w") as handle:
        handle.write(f"frozen wiring of the patched and removed nets: {' '.join(sorted(before))}\n")
        handle.write(f"patched wiring: {' '.join(sorted(after))}\n")
        handle.write(f"layers changed: {' '.join(sorted(before | after))} ({len(before | after)})\n")
    print(f"layers changed by the patch: {' '.join(sorted(before | after))} ({len(before | after)})")

    body = "\n".join(patched_nets[name] for name in order) + "\n"
    start, end = patched["NETS"].span(1)
    with open(args.output, "w") as handle:
        handle.write(patched_text[:start] + body + patched_text[end:])
    print(f"held nets unchanged: {held}; nets removed with no load: {len(removed)} ({', '.join(removed)}); "
          f"patched nets spliced: {len(patched_names)}")


if __name__ == "__main__":
    sys.exit(main())
