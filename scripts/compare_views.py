#!/usr/bin/env python3
"""Compare the port arcs of two Liberty timing models of the block.

For every pin and timing group (related pin, timing type, rise or fall table) present in
both models, the report takes the mean of each table and gives the new model's figure
against the old one's. It prints the clock tree paths (the insertion delay) in full, and
for the other arcs the count and the mean, least and largest change by timing type and
port group (the port name without its bit index). An arc in one model only is listed. A
report only: the view check judges the models against flat timing.
"""

import argparse
import collections
import re
import sys


def blocks(text, start):
    """Yield (header, body) of each brace block at the top level of text[start:]."""
    depth = 0
    i = start
    header_start = start
    while i < len(text):
        c = text[i]
        if c == "{":
            if depth == 0:
                header = text[header_start:i].strip()
                body_start = i + 1
            depth += 1
        elif c == "}":
            depth -= 1
            if depth == 0:
                yield header, text[body_start:i]
                header_start = i + 1
            elif depth < 0:
                return
        elif c == ";" and depth == 0:
            header_start = i + 1
        i += 1


def table_mean(body):
    found = re.search(r'values\s*\(([^;]*)\)\s*;', body, re.S)
    if not found:
        return None
    numbers = [float(x) for x in re.findall(r'-?\d+(?:\.\d+)?(?:[eE]-?\d+)?', found.group(1))]
    return sum(numbers) / len(numbers) if numbers else None


def arcs(path):
    with open(path) as source:
        text = re.sub(r'/\*.*?\*/', '', source.read(), flags=re.S)
    library = text.index("{") + 1
    result = {}
    for header, body in blocks(text, library):
        if not header.startswith("cell"):
            continue
        for pin_header, pin_body in blocks(body, 0):
            kind = re.match(r'(pin|bus)\s*\(\s*"?([^")]+)"?\s*\)', pin_header)
            if not kind:
                continue
            pins = [(kind.group(2), pin_body)]
            if kind.group(1) == "bus":
                pins = [(m.group(1), b) for h, b in blocks(pin_body, 0)
                        for m in [re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)', h)] if m] or pins
            for pin, text_of_pin in pins:
                for group_header, group_body in blocks(text_of_pin, 0):
                    if not group_header.startswith("timing"):
                        continue
                    related = re.search(r'related_pin\s*:\s*"?([^";]+)"?\s*;', group_body)
                    timing_type = re.search(r'timing_type\s*:\s*"?([^";]+)"?\s*;', group_body)
                    cond = re.search(r'sdf_cond\s*:\s*"?([^";]+)"?\s*;', group_body)
                    for table_header, table_body in blocks(group_body, 0):
                        table = table_header.split("(")[0].strip()
                        mean = table_mean(table_body)
                        if mean is None:
                            continue
                        key = (pin, related.group(1) if related else "-",
                               timing_type.group(1) if timing_type else "combinational",
                               "early" if cond else "late", table)
                        result[key] = mean
    if not result:
        sys.exit(f"no timing arc read from {path}")
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("old")
    parser.add_argument("new")
    args = parser.parse_args()
    old = arcs(args.old)
    new = arcs(args.new)
    print(f"{args.old}: {len(old)} tables; {args.new}: {len(new)} tables")
    for key in sorted(set(old) ^ set(new)):
        print(f"only in {'old' if key in old else 'new'}: {' '.join(key)}")
    print("clock tree paths (ps):")
    for key in sorted(k for k in set(old) & set(new) if "clock_tree_path" in k[2]):
        print(f"  {key[0]:6} {key[2]:20} {key[4]:18} {old[key]:8.1f} -> {new[key]:8.1f} ({new[key] - old[key]:+.1f})")
    groups = collections.defaultdict(list)
    for key in set(old) & set(new):
        if "clock_tree_path" in key[2] or not key[4].startswith(("cell_", "rise_constraint", "fall_constraint")):
            continue
        port = re.sub(r'\[\d+\]$', '', key[0])
        groups[(key[2], key[3], port)].append(new[key] - old[key])
    print("other arcs by timing type, early or late, and port group (ps, new - old):")
    print(f"  {'timing type':24} {'':5} {'ports':18} {'tables':>6} {'mean':>7} {'least':>7} {'largest':>7}")
    for (timing_type, side, port), changes in sorted(groups.items()):
        print(f"  {timing_type:24} {side:5} {port:18} {len(changes):6d} {sum(changes) / len(changes):+7.1f} "
              f"{min(changes):+7.1f} {max(changes):+7.1f}")


if __name__ == "__main__":
    main()
