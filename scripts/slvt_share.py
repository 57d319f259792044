#!/usr/bin/env python3

import argparse
import collections
import pathlib
import re
import sys

LIMIT_PCT = 28.0
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")
FLAVOUR_NAME = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}


def netlist_masters(path):
    masters = []
    cell_line = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    for line in path.read_text().splitlines():
        match = cell_line.match(line)
        if match and match.group(1) not in ("module", "input", "output", "wire", "inout", "assign"):
            masters.append(match.group(1))
    return masters


def def_masters(path):
    masters = []
    inside = False
    for line in path.read_text().splitlines():
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = re.match(r"^\s*-\s+\S+\s+(\S+)", line)
            if match:
                masters.append(match.group(1))
    return masters


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells of a netlist or DEF, against the specification's limit.")
    parser.add_argument("design", type=pathlib.Path, help="final netlist (.v) or DEF")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT)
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

    if not args.design.is_file():
        item(False, f"{args.design} is missing")
        print(f"{passed} passed, {failed} failed")
        sys.exit(1)
    masters = def_masters(args.design) if args.design.suffix == ".def" else netlist_masters(args.design)

    # COUNT BY FLAVOUR
    # Tap, fill and decap cells and the macros are not counted.
    counts = collections.Counter()
    unknown = collections.Counter()
    for master in masters:
        if PHYSICAL.match(master) or master.startswith("fakeram"):
            continue
        match = FLAVOUR.search(master)
        if match:
            counts[FLAVOUR_NAME[match.group(1)]] += 1
        else:
            unknown[master] += 1
    total = sum(counts.values())
    item(not unknown and total > 0,
         f"every standard cell has a threshold flavour ({total} cells"
         + (f", unknown masters: {', '.join(sorted(unknown)[:5])}" if unknown else "") + ")")
    for name in ("LVT", "RVT", "SLVT", "SRAM"):
        if counts[name]:
            print(f"    {name}: {counts[name]} cells, {100.0 * counts[name] / total:.2f}%")

    share = 100.0 * counts["SLVT"] / total if total else 100.0
    print(f"FIGURE slvt_share_pct {share:.2f}")
    item(total > 0 and share <= args.limit,
         f"SLVT share {share:.2f}% of {total} cells, limit {args.limit:g}%")

    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
