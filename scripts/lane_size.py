#!/usr/bin/env python3

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

LEFS = [
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "lef/fakeram_256x128.lef",
    "lef/fakeram7_256x32.lef",
]

# REGISTER UNITS
# Names are matched below the level's instance prefix. A register scales with LANES when it
# sits in a lane's module or in a per-lane part of vwindow, position or blend, or in the
# reference 0 hold ahead of the blend. At 3 lanes the column stream has its own lanes in the
# g_stream blocks, each with its vertical filter, reference 0 hold and blend.
SCALED = [
    r"g_hlane\[\d+\]\.",
    r"g_vlane\[\d+\]\.",
    r"u_vwindow\.taps",
    r"u_position\.g_lane\[\d+\]\.",
    r"u_blend\.g_lane\[\d+\]\.",
    r"u_blend\.out",
    r"u_pair_align\.pred0",
    r"g_stream\.g_hlane\[\d+\]\.",
    r"g_stream\.g_lane\[\d+\]\.",
    r"g_stream\.u_vwindow\.g_lane\[\d+\]\.",
]
UNIT_NAMES = [
    ("hfilter lanes", r"g_hlane"), ("vfilter lanes", r"g_vlane"), ("window taps", r"u_vwindow\.taps"),
    ("window rows", r"u_vwindow\."), ("position lanes", r"u_position\.g_lane"), ("position", r"u_position\."),
    ("blend lanes", r"u_blend\.(g_lane|out)"), ("blend", r"u_blend\."), ("reference 0 hold", r"u_pair_align\."),
    ("hfilter lanes", r"g_stream\.g_hlane"), ("vfilter lanes", r"g_stream\.g_lane\[\d+\]\.u_vfilter"),
    ("reference 0 hold", r"g_stream\.g_lane\[\d+\]\.u_pair_align"),
    ("blend lanes", r"g_stream\.g_lane\[\d+\]\.u_blend"),
    ("window taps", r"g_stream\.u_vwindow\.g_lane"), ("window rows", r"g_stream\.u_vwindow\."),
    ("second segments", r"u_ref_buffer\.g_previous\."), ("mask stream", r"g_stream\.u_mask_stream\."),
    ("chroma mask", r"g_stream\.u_chroma_mask\."), ("beat packing", r"u_pred_out\.g_stream\."),
    ("lane tokens", r"u_pipe_ctrl\.g_stream\."),
]
STREAM = r"(g_stream|u_\w+\.g_stream)\."

# Register groups whose own cones size the changes of a 3-lane design. The third field says
# where a group is listed by default: at both lane settings, or at 3 lanes only.
GROUPS = [
    ("segment registers", r"u_ref_buffer\.g_ref\[\d+\]\.segment_q", "both"),
    ("second segments", r"u_ref_buffer\.g_previous\.previous_q", "stream"),
    ("hfilter tap select", r"(g_stream\.)?g_hlane\[\d+\]\.u_hfilter\.(u_lane\.)?g_tap\[\d+\]\.sample_q", "both"),
    ("window taps", r"u_vwindow\.taps|g_stream\.u_vwindow\.g_lane\[\d+\]\.taps_q", "both"),
    ("window rows", r"u_vwindow\.window|g_stream\.u_vwindow\.g_column\[\d+\]\.rows", "stream"),
    ("vfilter coefficients", r"(g_vlane|g_stream\.g_lane)\[\d+\]\.u_vfilter\.g_tap\[\d+\]\.coefficient_q", "both"),
    ("chroma mask read", r"(g_stream\.)?u_chroma_mask\.(g_lane\[\d+\]\.)?rd_m", "stream"),
    ("chroma mask write", r"(g_stream\.)?u_chroma_mask\.", "stream"),
    ("mask stream", r"g_stream\.u_mask_stream\.", "stream"),
    ("beat packing", r"u_pred_out\.(beat|low)_q|u_pred_out\.g_stream\.u_beat_pack\.", "both"),
    ("stage tokens", r"u_pipe_ctrl\.token_q", "both"),
    ("lane tokens", r"u_pipe_ctrl\.g_stream\.lanes_q", "stream"),
]

# CELL KINDS
# Layout cells are told apart by the names that the flow's steps give them.
KINDS = [
    ("hold buffers", r"hold\d+$"),
    ("clock tree", r"clkbuf"),
    ("repair buffers", r"(rebuffer|split|wire|max_length|load_slew)\d*"),
    ("port buffers", r"(input|output)\d+$"),
    ("resized logic", r"remap\d+$"),
    ("scan cells", r"scan_"),
]


def read_directions(platform):
    directions = {}
    for lef in LEFS:
        path = os.path.join(platform, lef)
        if not os.path.isfile(path):
            sys.exit(f"missing LEF: {path}")
        macro = pin = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][re.sub(r"\[\d+\]$", "", pin)] = words[1].lower()
    if not directions:
        sys.exit("no cell read from the LEF files")
    return directions


def strip(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)


def read_netlist(path, directions):
    with open(path) as text:
        body = text.read()
    if "endmodule" not in body:
        sys.exit(f"no module end in {path}")
    body = body[body.index(";") + 1:body.rindex("endmodule")]
    instances = {}
    unread = 0
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in ("input", "output", "wire", "assign", "inout"):
            continue
        match = INSTANCE.match(statement)
        if not match or match.group(1) not in directions:
            unread += 1
            continue
        cell, name, pins = match.group(1), strip(match.group(2)), match.group(3)
        outputs, inputs = [], []
        for pin, net in PIN.findall(pins):
            nets = [strip(part) for part in net.strip("{}").split(",")] if net.startswith("{") else [strip(net)]
            nets = [net for net in nets if net]
            direction = directions[cell].get(pin)
            if direction is None:
                sys.exit(f"pin {pin} of {cell} is not in the LEF")
            (outputs if direction == "output" else inputs).extend(nets)
        instances[name] = (cell, outputs, inputs)
    if unread:
        sys.exit(f"{unread} statements of {path} could not be read")
    return instances


def is_endpoint(cell):
    return cell.startswith(("SDF", "DFF", "DLL", "DHL", "fakeram"))


def below(name, prefix):
    return name[len(prefix):] if name.startswith(prefix) else name


def find_prefix(instances):
    # The stage token register of the control sits directly below the level's prefix.
    matches = (re.match(r"(.*)u_pipe_ctrl\.token_q", name) for name in instances)
    found = {match.group(1) for match in matches if match}
    if len(found) != 1:
        sys.exit(f"FAIL no single instance prefix found from the stage token registers ({sorted(found)}), "
                 "give --prefix")
    return found.pop()


def find_lanes(instances, prefix):
    lanes = set()
    for name, (cell, _, _) in instances.items():
        match = re.match(r"(g_stream\.)?g_hlane\[(\d+)\]\.", below(name, prefix))
        if match and is_endpoint(cell):
            lanes.add(int(match.group(2)))
    return len(lanes)


def register_unit(name):
    for pattern in SCALED:
        if re.match(pattern, name):
            return "scaled"
    return "fixed"


# CONE ATTRIBUTION
# A cell belongs to what its output cone reaches: the registers, macros and ports that it
# computes or clocks. Clock gates and clock buffers pass through to the registers below.
def attribute(instances, prefix):
    loads = defaultdict(list)
    for name, (cell, _, inputs) in instances.items():
        for net in inputs:
            loads[net].append(name)
    reached = {}
    for name, (cell, _, _) in instances.items():
        if is_endpoint(cell):
            unit = "fixed" if cell.startswith("fakeram") else register_unit(below(name, prefix))
            reached[name] = frozenset([unit])

    def following(name):
        return [load for net in instances[name][1] for load in loads.get(net, [])]

    for root in instances:
        if root in reached:
            continue
        visiting = {root}
        stack = [(root, iter(following(root)))]
        while stack:
            current, pending = stack[-1]
            for load in pending:
                if load not in reached and load not in visiting:
                    visiting.add(load)
                    stack.append((load, iter(following(load))))
                    break
            else:
                stack.pop()
                visiting.discard(current)
                # A net without a load inside ends at a port or nowhere.
                units = {"outside" for net in instances[current][1] if not loads.get(net)}
                for load in following(current):
                    units |= reached.get(load, frozenset())
                reached[current] = frozenset(units)
    return reached


def group_cones(instances, prefix):
    loads = defaultdict(list)
    for name, (cell, _, inputs) in instances.items():
        for net in inputs:
            loads[net].append(name)
    labels = {}
    for name, (cell, _, _) in instances.items():
        if is_endpoint(cell):
            local = below(name, prefix)
            labels[name] = next((label for label, pattern, _ in GROUPS if re.match(pattern, local)), "other")
    sizes = Counter(label for label in labels.values())
    cones = Counter()
    memo = {}

    def reach(name):
        if name in labels:
            return {labels[name]}
        if name in memo:
            return memo[name]
        memo[name] = set()
        found = set()
        for net in instances[name][1]:
            if not loads.get(net):
                found.add("other")
            for load in loads.get(net, []):
                found |= reach(load)
        memo[name] = found
        return found

    for name, (cell, _, _) in instances.items():
        if name not in labels:
            found = reach(name)
            if len(found) == 1 and "other" not in found:
                cones[next(iter(found))] += 1
    return sizes, cones


def kind_of(name, cell):
    if is_endpoint(cell) and not cell.startswith("fakeram"):
        return "registers"
    if cell.startswith("ICG"):
        return "clock gates"
    for kind, pattern in KINDS:
        if re.match(pattern, name):
            return kind
    if cell.startswith("TIE"):
        return "tie cells"
    return "synthesis logic"


def share(units):
    units = units - {"outside"} or units
    if units <= {"scaled"}:
        return "scaled"
    if "scaled" in units:
        return "shared"
    return "fixed"


def main():
    # The cone walk of the register groups recurses once for every level of logic.
    sys.setrecursionlimit(200000)
    parser = argparse.ArgumentParser(description="Cells of the final netlist that scale with LANES, and the "
                                                 "placed count at another lane count.")
    parser.add_argument("build", help="build folder with 6_final.v")
    parser.add_argument("--netlist", help="default BUILD/6_final.v")
    parser.add_argument("--lanes", type=int, help="lane count of the netlist, default its count of horizontal lanes")
    parser.add_argument("--target", type=int, default=3, help="lane count to estimate")
    parser.add_argument("--prefix", help="instance prefix of the level (u_core. at the derivative), default found "
                                         "from the stage token registers")
    parser.add_argument("--all-groups", action="store_true", help="list every register group at either lane setting")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR",
                        os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")))
    args = parser.parse_args()

    netlist = args.netlist or os.path.join(args.build, "6_final.v")
    if not os.path.isfile(netlist):
        sys.exit(f"missing netlist: {netlist}")
    directions = read_directions(args.platform)
    instances = read_netlist(netlist, directions)
    prefix = find_prefix(instances) if args.prefix is None else args.prefix
    lanes = find_lanes(instances, prefix)
    if lanes == 0:
        sys.exit(f"FAIL no horizontal lane register below the prefix '{prefix}'")
    if args.lanes is not None and args.lanes != lanes:
        sys.exit(f"FAIL the netlist has {lanes} horizontal lanes, not {args.lanes}")
    args.lanes = lanes
    registers = [below(name, prefix) for name, (cell, _, _) in instances.items() if is_endpoint(cell)]
    stream = any(re.match(STREAM, name) for name in registers)
    reached = attribute(instances, prefix)

    # COUNT
    counts = defaultdict(Counter)
    units = Counter()
    for name, (cell, _, _) in instances.items():
        if cell.startswith("fakeram"):
            continue
        part = share(reached[name])
        counts[kind_of(name, cell)][part] += 1
        if is_endpoint(cell):
            for label, pattern in UNIT_NAMES:
                if re.match(pattern, below(name, prefix)):
                    units[label] += 1
                    break
    total = Counter()
    for row in counts.values():
        total.update(row)
    cells = sum(total.values())

    print(f"netlist {netlist}: {cells} cells without macros, LANES = {args.lanes}"
          + (f", instance prefix {prefix}" if prefix else ""))
    print(f"{'kind':18} {'scaled':>8} {'shared':>8} {'fixed':>8} {'total':>8}")
    for kind in ["registers", "clock gates", "synthesis logic", "resized logic", "tie cells", "hold buffers",
                 "repair buffers", "port buffers", "clock tree", "scan cells"]:
        row = counts.get(kind, Counter())
        print(f"{kind:18} {row['scaled']:8d} {row['shared']:8d} {row['fixed']:8d} {sum(row.values()):8d}")
    print(f"{'all':18} {total['scaled']:8d} {total['shared']:8d} {total['fixed']:8d} {cells:8d}")
    print()
    print("registers by unit: " + ", ".join(f"{label} {count}" for label, count in units.items()))

    sizes, cones = group_cones(instances, prefix)
    listed = [label for label, _, scope in GROUPS if scope == "both" or stream or args.all_groups]
    print("register groups, with the cells that feed only them:")
    for label in listed:
        print(f"  {label:22} {sizes[label]:6d} registers {cones[label]:6d} cells")

    # ESTIMATE
    # N(L) = F + S + L * P, with the fixed cells F, the shared cells S and the scaled cells
    # per lane P, each split into logic with registers and the buffers the layout adds.
    layout_kinds = {"hold buffers", "repair buffers", "port buffers", "clock tree", "scan cells"}
    split = {side: Counter() for side in ("logic", "layout")}
    for kind, row in counts.items():
        split["layout" if kind in layout_kinds else "logic"].update(row)
    per_lane = total["scaled"] / args.lanes
    print()
    print(f"{'part':18} {'logic':>8} {'layout':>8} {'all':>8}")
    for part, label in (("fixed", "F fixed"), ("shared", "S shared")):
        print(f"{label:18} {split['logic'][part]:8d} {split['layout'][part]:8d} {total[part]:8d}")
    print(f"{'P per lane':18} {split['logic']['scaled'] / args.lanes:8.0f} {split['layout']['scaled'] / args.lanes:8.0f} "
          f"{per_lane:8.0f}")
    for lanes in sorted({args.lanes, args.target}):
        estimate = total["fixed"] + total["shared"] + lanes * per_lane
        print(f"N({lanes}) = F + S + {lanes} P = {total['fixed']} + {total['shared']} + {lanes} x {per_lane:.0f} "
              f"= {estimate:.0f}")
    if total["scaled"] == 0 or total["fixed"] == 0:
        sys.exit("FAIL no cell was attributed to the lanes or to the fixed part")
    empty = [label for label, _, scope in GROUPS
             if label in listed and sizes[label] == 0 and (scope == "both" or stream)]
    if empty:
        sys.exit(f"FAIL no register matched the groups {', '.join(empty)}")


if __name__ == "__main__":
    main()
