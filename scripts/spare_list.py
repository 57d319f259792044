#!/usr/bin/env python3

import argparse
import collections
import re
import sys


def read_spares(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not section:
        raise ValueError(f"{path} has no units or no COMPONENTS section")
    scale = int(units.group(1))
    clusters = collections.defaultdict(list)
    for entry in section.group(1).split(";"):
        words = entry.split()
        if len(words) < 3 or not words[1].startswith("spare_"):
            continue
        match = re.match(r"spare_(\d+)_(\d+)_\w+$", words[1])
        place = re.search(r"\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not match or not place:
            raise ValueError(f"unparsed spare cell in {path}: {' '.join(words[:3])}")
        key = (int(match.group(1)), int(match.group(2)))
        clusters[key].append((words[2], int(place.group(2)) / scale, int(place.group(3)) / scale, place.group(1)))
    return clusters


def main():
    parser = argparse.ArgumentParser(description="List the spare-cell clusters of a layout as a reStructuredText table.")
    parser.add_argument("def_file", help="final DEF")
    args = parser.parse_args()
    clusters = read_spares(args.def_file)
    if not clusters:
        print(f"no spare cells in {args.def_file}", file=sys.stderr)
        return 1
    loose = [key for key, cells in clusters.items() if any(cell[3] != "FIXED" for cell in cells)]
    if loose:
        print(f"spare cells not fixed in clusters {loose}", file=sys.stderr)
        return 1

    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - cluster")
    print("     - lower-left corner (um)")
    print("     - cells")
    total = 0
    for key in sorted(clusters):
        cells = clusters[key]
        total += len(cells)
        x = min(cell[1] for cell in cells)
        y = min(cell[2] for cell in cells)
        counts = collections.Counter(re.sub(r"_ASAP7_75t_\w+$", "", cell[0]) for cell in cells)
        print(f"   * - ``spare_{key[0]}_{key[1]}``")
        print(f"     - {x:.3f}, {y:.3f}")
        print(f"     - {', '.join(f'{name} x{count}' if count > 1 else name for name, count in sorted(counts.items()))}")
    print()
    print(f"{len(clusters)} clusters, {total} cells", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
