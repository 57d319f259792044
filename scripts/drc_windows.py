#!/usr/bin/env python3
"""Count the die windows that the sign-off command's DRC draws, over several draws.

The sign-off command's DRC runs its deck on a sample of the die's windows, and --seed
draws another sample. This report locates each window that a run cut (its windowN.gds in
the run's drc folder) and counts the distinct windows that the given runs drew together,
with a map of the die. It judges no rule and reads no marker: the verdicts are the
command's own.

A window's GDS holds the die's boundary and the shapes of the window and its halo, but
rails and straps that cross the window run on beyond it, and cells are kept whole. Each
window is therefore placed, in each direction, by the median of the centres of those of
its metal and via layers (ASAP7's M1 to M9 and V1 to V8) whose extent fits one window and a
third, most of which are the wires that the cut clipped.

    python3 scripts/drc_windows.py --def build/LEVEL/6_final.def --windows 294 \\
        build/signoff_full/drc build/drc_seed2/drc ...

With --nets, it also lists the windows that the wiring of the named nets crosses (an ECO's
patched nets, say) and fails unless the runs drew every one of them.

Run with KLayout's Python module ($PYTHON_EXE). It fails when a folder holds no window,
when the die's size can't be read, when no grid of square-like windows matches the count,
or when a window can't be placed.
"""

import argparse
import glob
import os
import re
import sys

import klayout.db as db

# GDS layer numbers of ASAP7's M1 to M9 and V1 to V8.
ROUTING_LAYERS = {19, 20, 21, 25, 30, 35, 40, 45, 50, 55, 60, 65, 70, 75, 80, 85, 90}


def die_size(def_path):
    with open(def_path) as file:
        text = file.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    area = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not area:
        raise SystemExit(f"FAIL no UNITS or DIEAREA in {def_path}")
    scale = float(units.group(1))
    x0, y0, x1, y1 = (int(v) for v in area.groups())
    return (x1 - x0) / scale, (y1 - y0) / scale


def wired_points(def_path, names):
    # Each routed segment of the named nets as its two end points, in microns; a via or a
    # patch at one point gives that point twice.
    with open(def_path) as file:
        text = file.read()
    scale = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise SystemExit(f"FAIL no NETS section in {def_path}")
    entries = {}
    for chunk in re.split(r"\n(?=    - )", section.group(1)):
        match = re.match(r"\s*- (\S+)", chunk)
        if match:
            entries[match.group(1).replace("\\", "")] = chunk
    segments = []
    for name in names:
        if name not in entries:
            raise SystemExit(f"FAIL net {name} is not in {def_path}")
        routing = entries[name].split("+ ROUTED", 1)
        if len(routing) < 2:
            raise SystemExit(f"FAIL net {name} has no wiring in {def_path}")
        for statement in re.split(r"\bNEW\b", routing[1]):
            points = []
            x = y = None
            for px, py in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", statement):
                if px == "*" and x is None or py == "*" and y is None:
                    raise SystemExit(f"FAIL unparsed point in net {name}: {statement.strip()[:60]}")
                x = x if px == "*" else int(px)
                y = y if py == "*" else int(py)
                points.append((x / scale, y / scale))
            if not points:
                raise SystemExit(f"FAIL unparsed wiring in net {name}: {statement.strip()[:60]}")
            if len(points) == 1:
                points.append(points[0])
            segments.extend(zip(points, points[1:]))
    return segments


def grid(count, width, height):
    # The grid whose windows come nearest to square.
    best = None
    for nx in range(1, count + 1):
        if count % nx:
            continue
        ny = count // nx
        ratio = (width / nx) / (height / ny)
        score = abs(ratio - 1.0)
        if best is None or score < best[0]:
            best = (score, nx, ny)
    if best is None or best[0] > 0.25:
        raise SystemExit(f"FAIL no grid of near-square windows gives {count} windows")
    return best[1], best[2]


def place(path, step_x, step_y):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    xs, ys = [], []
    for index in layout.layer_indexes():
        if layout.get_info(index).layer not in ROUTING_LAYERS:
            continue
        box = top.dbbox_per_layer(index)
        if box.empty():
            continue
        if box.width() <= 1.3 * step_x:
            xs.append((box.left + box.right) / 2)
        if box.height() <= 1.3 * step_y:
            ys.append((box.bottom + box.top) / 2)
    if not xs or not ys:
        raise SystemExit(f"FAIL can't place window {path}: no metal layer fits one window")
    return sorted(xs)[len(xs) // 2], sorted(ys)[len(ys) // 2]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--windows", type=int, required=True, help="the die's window count")
    parser.add_argument("--nets", help="file naming nets, one a line: the windows that their wiring crosses must all "
                                       "have been drawn")
    parser.add_argument("folders", nargs="+", help="drc folders of sign-off runs")
    args = parser.parse_args()

    width, height = die_size(args.def_path)
    nx, ny = grid(args.windows, width, height)
    step_x, step_y = width / nx, height / ny
    print(f"die {width:.2f} x {height:.2f} um: {nx} x {ny} windows of {step_x:.2f} x {step_y:.2f} um")

    drawn = set()
    for folder in args.folders:
        paths = sorted(glob.glob(os.path.join(folder, "window*.gds")))
        if not paths:
            raise SystemExit(f"FAIL no window in {folder}")
        cells = set()
        for path in paths:
            x, y = place(path, step_x, step_y)
            cell = (min(int(x / step_x), nx - 1), min(int(y / step_y), ny - 1))
            cells.add(cell)
        if len(cells) != len(paths):
            raise SystemExit(f"FAIL {folder}: {len(paths)} windows fall on {len(cells)} grid places")
        new = len(cells - drawn)
        drawn |= cells
        print(f"{folder}: {len(paths)} windows, {new} not drawn before, {len(drawn)} in all")

    print("map, north up ('#' drawn, '.' not drawn):")
    for y in range(ny - 1, -1, -1):
        print("  " + "".join("#" if (x, y) in drawn else "." for x in range(nx)))
    print(f"FIGURE drc_windows_drawn {len(drawn)} of {args.windows}")
    if not args.nets:
        return 0

    # WINDOWS OF THE NAMED NETS
    with open(args.nets) as file:
        names = [line.strip() for line in file if line.strip()]
    if not names:
        raise SystemExit(f"FAIL {args.nets} names no net")
    crossed = set()
    for (x0, y0), (x1, y1) in wired_points(args.def_path, names):
        for cx in range(int(min(x0, x1) / step_x), int(max(x0, x1) / step_x) + 1):
            for cy in range(int(min(y0, y1) / step_y), int(max(y0, y1) / step_y) + 1):
                crossed.add((min(cx, nx - 1), min(cy, ny - 1)))
    missing = sorted(crossed - drawn)
    for cell in sorted(crossed):
        print(f"window column {cell[0]} row {cell[1]} (x {cell[0] * step_x:.1f} um, y {cell[1] * step_y:.1f} um): "
              f"{'drawn' if cell in drawn else 'NOT DRAWN'}")
    print(f"FIGURE drc_windows_of_nets {len(crossed)}")
    print(f"FIGURE drc_windows_of_nets_drawn {len(crossed) - len(missing)}")
    if missing:
        print(f"FAIL {len(missing)} of the {len(crossed)} windows that the nets of {args.nets} cross were not drawn")
        return 1
    print(f"PASS every window that the nets of {args.nets} cross was drawn")
    return 0


if __name__ == "__main__":
    sys.exit(main())
