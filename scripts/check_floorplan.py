#!/usr/bin/env python3

import argparse
import fnmatch
import gzip
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LEFS = [
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "lef/fakeram_256x128.lef",
    "lef/fakeram7_256x32.lef",
]
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
SOUTH_PORTS = ["clk", "rst_n", "hclk", "hresetn", "hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata",
               "hready", "hreadyout", "hresp", "hrdata", "scan_en", "scan_mode", "scan_in", "scan_out"]
EDGE_SLACK = 0.2  # um between a pin's centre and its edge


class Results:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def read_settings(paths):
    # A later file wins over an earlier one, and the environment over both, as in the flow.
    settings = {}
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"^\s*([A-Z_0-9]+)\s*\??=\s*(.*?)\s*$", line)
                if match:
                    settings[match.group(1)] = os.environ.get(match.group(1), match.group(2))
    return settings


def read_sizes(platform):
    sizes = {}
    for lef in LEFS:
        macro = None
        with open(os.path.join(platform, lef)) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    design = {"rows": [], "components": {}, "status": {}, "pins": {}, "special_layers": set(), "signal_layers": set()}
    design["units"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    scale = design["units"]
    design["die"] = tuple(int(value) / scale for value in die.groups())

    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, step = int(match.group(2)), int(match.group(3)), int(match.group(5)), int(match.group(7))
        design["rows"].append((x / scale, y / scale, (x + count * step) / scale))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if match:
            name = match.group(1).replace("\\", "")
            design["components"][name] = (match.group(2), int(match.group(4)) / scale,
                                          int(match.group(5)) / scale, match.group(6))
            design["status"][name] = "+ " + match.group(3)
        elif entry.strip().startswith("-"):
            words = entry.split()
            design["components"][words[1].replace("\\", "")] = (words[2], None, None, None)

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        head = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not head:
            continue
        layers = set(re.findall(r"\+ LAYER (\S+)", entry))
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        use = re.search(r"\+ USE (\S+)", entry)
        location = (int(place.group(2)) / scale, int(place.group(3)) / scale) if place else None
        design["pins"][head.group(1)] = (layers, location, use.group(1) if use else "SIGNAL")

    blockages = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    design["blockages"] = []
    if blockages:
        for match in re.finditer(r"- PLACEMENT[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                 blockages.group(1)):
            design["blockages"].append(tuple(int(value) / scale for value in match.groups()))

    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if special:
        design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d)\b", special.group(1)))
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if nets:
        design["signal_layers"] = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d)\b", nets.group(1)))
    return design


def box(component, sizes):
    master, x, y, orient = component
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def near(a, b, tolerance=0.5):
    return abs(a - b) <= tolerance


def find_one(components, pattern, master):
    names = [name for name, item in components.items() if item[0] == master and fnmatch.fnmatchcase(name, pattern)]
    return names[0] if len(names) == 1 else None


def read_chains(path):
    chains = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if words[0] == "chain":
                chains.append({"index": int(words[1]), "scan_in": words[2], "scan_out": words[3],
                               "flops": int(words[4]), "elements": []})
            elif chains and len(words) == 3:
                chains[-1]["elements"].append(tuple(words))
            else:
                raise ValueError(f"unparsed line in {path}: {line.rstrip()}")
    return chains


def main():
    parser = argparse.ArgumentParser(description="Hold a placed DEF and the flow settings to the floorplan and scan targets.")
    parser.add_argument("def_file", help="placed DEF (the global or the detailed placement)")
    parser.add_argument("--settings", action="append",
                        help="flow settings, repeated for a level's own file after flow/config.mk")
    parser.add_argument("--floorplan-def", help="DEF after the scan swap; default 2_scan.def beside the placed DEF")
    parser.add_argument("--chains", help="chain definition; default scan_chains.txt beside the placed DEF")
    parser.add_argument("--platform", default=os.environ.get(
        "PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")))
    args = parser.parse_args()
    folder = os.path.dirname(os.path.abspath(args.def_file))
    floorplan_def = args.floorplan_def or os.path.join(folder, "2_scan.def")
    chains_file = args.chains or os.path.join(folder, "scan_chains.txt")

    results = Results()
    settings = read_settings(args.settings or [os.path.join(ROOT, "flow", "config.mk")])
    sizes = read_sizes(args.platform)
    placed = read_def(args.def_file)
    components = placed["components"]
    die_x0, die_y0, die_x1, die_y1 = placed["die"]
    core = (min(row[0] for row in placed["rows"]), min(row[1] for row in placed["rows"]),
            max(row[2] for row in placed["rows"]), max(row[1] for row in placed["rows"]) + 0.27)
    print(f"die {die_x1 - die_x0:.2f} x {die_y1 - die_y0:.2f} um, core {core[2] - core[0]:.2f} x "
          f"{core[3] - core[1]:.2f} um")

    # UTILIZATION
    unknown = sorted({item[0] for item in components.values() if item[0] not in sizes})
    results.check("cell sizes", not unknown, f"{len(unknown)} masters without a LEF size {unknown[:5]}")
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    target = float(settings["CORE_UTILIZATION"])
    tolerance = float(settings["CORE_UTILIZATION_TOLERANCE"])
    if os.path.exists(floorplan_def):
        floorplan = read_def(floorplan_def)
        area = sum(sizes[item[0]][0] * sizes[item[0]][1]
                   for item in floorplan["components"].values() if item[0] in sizes)
        utilization = 100.0 * area / core_area
        results.check("floorplan utilization", abs(utilization - target) <= tolerance,
                      f"{utilization:.1f}% of the core after the scan swap, target {target:g} +- {tolerance:g}")
    else:
        results.check("floorplan utilization", False, f"{floorplan_def} is missing")
    area = sum(sizes[item[0]][0] * sizes[item[0]][1] for item in components.values() if item[0] in sizes)
    print(f"note: placed utilization {100.0 * area / core_area:.1f}% (cells, taps and macros over the core)")
    aspect = (die_y1 - die_y0) / (die_x1 - die_x0)
    planned = float(settings["CORE_ASPECT_RATIO"])
    results.check("outline", abs(aspect - planned) <= 0.15,
                  f"height over width {aspect:.2f}, planned {planned:g} +- 0.15, long edges west and east")
    if settings.get("CORE_WIDTH") and settings.get("CORE_HEIGHT"):
        width, height = float(settings["CORE_WIDTH"]), float(settings["CORE_HEIGHT"])
        core_width, core_height = core[2] - core[0], core[3] - core[1]
        results.check("frozen outline", 0 <= core_width - width < 0.054 and 0 <= core_height - height < 0.27,
                      f"core {core_width:.3f} x {core_height:.3f} um, frozen at {width:g} x {height:g} um "
                      "rounded up to sites and rows")
    else:
        print("note: no outline is frozen in the settings, so the core follows the netlist")

    # MACROS
    macros = {name: item for name, item in components.items() if item[0] in ("fakeram_256x128", "fakeram7_256x32")}
    results.check("macro count", len(macros) == 6 and all(item[1] is not None for item in macros.values()),
                  f"{len(macros)} SRAM macros placed, 6 expected")
    halo = float(settings["MACRO_HALO"])
    channel = float(settings["REF_CHANNEL"])
    ref = {}
    for key in ("REF0_LO", "REF0_HI", "REF1_LO", "REF1_HI"):
        ref[key] = find_one(components, settings[key], "fakeram_256x128")
        results.check(f"reference buffer {key.lower()}", ref[key] is not None,
                      f"pattern {settings[key]} names {ref[key]}")
    if all(ref.values()):
        boxes = {key: box(components[name], sizes) for key, name in ref.items()}
        orients = {key: components[name][3] for key, name in ref.items()}
        for key in ("REF0_LO", "REF1_LO"):
            results.check(f"{key.lower()} west column", orients[key] == "FN" and near(boxes[key][0], core[0]),
                          f"{orients[key]} at x {boxes[key][0]:.2f} (MY, pins east, at the core's west edge)")
        for key in ("REF0_HI", "REF1_HI"):
            lo = key.replace("HI", "LO")
            gap = boxes[key][0] - boxes[lo][2]
            results.check(f"{key.lower()} east column", orients[key] == "N" and near(gap, channel),
                          f"{orients[key]} with a channel of {gap:.2f} um to the west column (R0, pins west)")
        results.check("reference 0 south", near(boxes["REF0_LO"][1], core[1]) and near(boxes["REF0_HI"][1], core[1]),
                      f"bottom edges at {boxes['REF0_LO'][1]:.2f} and {boxes['REF0_HI'][1]:.2f}")
        results.check("reference 1 north", near(boxes["REF1_LO"][3], core[3]) and near(boxes["REF1_HI"][3], core[3]),
                      f"top edges at {boxes['REF1_LO'][3]:.2f} and {boxes['REF1_HI'][3]:.2f}")
    for key in ("MASK0", "MASK1"):
        name = find_one(components, settings[key], "fakeram7_256x32")
        if name is None:
            results.check(f"mask buffer {key.lower()}", False, f"pattern {settings[key]} names none or several")
            continue
        left, bottom, right, top = box(components[name], sizes)
        orient = components[name][3]
        results.check(f"mask buffer {key.lower()}", orient == "N" and near(right, core[2]) and
                      bottom > (core[1] + core[3]) / 2,
                      f"{orient} at ({left:.2f}, {bottom:.2f}), east edge {right:.2f} (R0, pins west, north-east)")
    macro_boxes = [box(item, sizes) for item in macros.values() if item[1] is not None]
    clashes = sum(1 for i, a in enumerate(macro_boxes) for b in macro_boxes[i + 1:] if overlaps(a, b))
    inside = all(core[0] - 0.01 <= b[0] and b[2] <= core[2] + 0.01 and core[1] - 0.01 <= b[1] and
                 b[3] <= core[3] + 0.01 for b in macro_boxes)
    results.check("macros legal", clashes == 0 and inside, f"{clashes} overlaps, all inside the core: {inside}")

    # KEEP-OUTS
    keep_outs = [(b[0] - halo + 0.01, b[1] - halo + 0.01, b[2] + halo - 0.01, b[3] + halo - 0.01)
                 for b in macro_boxes]
    row_hits = sum(1 for row in placed["rows"] for k in keep_outs
                   if overlaps((row[0], row[1], row[2], row[1] + 0.27), k))
    results.check("rows outside halos", row_hits == 0, f"{row_hits} rows reach into a {halo:g} um macro halo")
    least = float(settings["ROW_MIN_WIDTH"])
    short = [row for row in placed["rows"] if row[2] - row[0] < least]
    results.check("row width", not short, f"{len(short)} rows narrower than {least:g} um")
    row_starts = {round(row[1], 3) for row in placed["rows"]}
    cells = [(name, item) for name, item in components.items()
             if item[0] in sizes and item[1] is not None and name not in macros]
    legal = all(round(item[2], 3) in row_starts and abs((item[1] - core[0]) / 0.054 - round((item[1] - core[0]) / 0.054))
                < 0.01 for _, item in cells)
    if legal:
        cell_hits = sum(1 for _, item in cells for k in keep_outs if overlaps(box(item, sizes), k))
        results.check("cells outside halos", cell_hits == 0, f"{cell_hits} legal cells inside a macro halo")
    else:
        covered = sum(1 for b in macro_boxes if any(k[0] <= b[0] - halo + 0.01 and k[1] <= b[1] - halo + 0.01 and
                                                    k[2] >= b[2] + halo - 0.01 and k[3] >= b[3] + halo - 0.01
                                                    for k in placed["blockages"]))
        print("note: the cells are not legalized yet, so the halos are held by their blockages, not by cell places")
        results.check("halo blockages", covered == len(macro_boxes),
                      f"{covered} of {len(macro_boxes)} macros have a placement blockage over their halo")

    # ROOT CLOCK GATES
    side = float(settings["ROOT_GATE_REGION"])
    centre_x, centre_y = (core[0] + core[2]) / 2, (core[1] + core[3]) / 2
    roots = {name: item for name, item in components.items()
             if item[0].startswith("ICG") and fnmatch.fnmatchcase(name, settings["ROOT_GATES"])}
    away = []
    for name, item in roots.items():
        if item[1] is None or item[0] not in sizes:
            away.append(name)
            continue
        left, bottom, right, top = box(item, sizes)
        if abs((left + right) / 2 - centre_x) > side / 2 or abs((bottom + top) / 2 - centre_y) > side / 2:
            away.append(name)
    results.check("root clock gates", bool(roots) and not away,
                  f"{len(roots) - len(away)} of {len(roots)} gates matching {settings['ROOT_GATES']} within "
                  f"{side:g} um square at the core's centre {away[:4]}")

    # PINS
    signal_pins = {name: pin for name, pin in placed["pins"].items() if pin[2] == "SIGNAL"}
    unplaced = [name for name, pin in signal_pins.items() if pin[1] is None]
    results.check("pins placed", not unplaced and len(signal_pins) > 0,
                  f"{len(signal_pins) - len(unplaced)} of {len(signal_pins)} signal pins placed")
    hor = settings["PIN_HOR_LAYERS"].split()
    ver = settings["PIN_VER_LAYERS"].split()
    def side_check(label, prefixes, edge, layers):
        wrong = []
        for name, (pin_layers, location, _) in signal_pins.items():
            base = name.split("[")[0]
            if not any(base == p or fnmatch.fnmatchcase(base, p) for p in prefixes) or location is None:
                continue
            x, y = location
            on_edge = {"west": x - die_x0, "east": die_x1 - x, "north": die_y1 - y, "south": y - die_y0}[edge]
            if on_edge > EDGE_SLACK or not pin_layers <= set(layers):
                wrong.append(name)
        count = sum(1 for name in signal_pins if any(fnmatch.fnmatchcase(name.split("[")[0], p) for p in prefixes))
        results.check(f"pins {label}", count > 0 and not wrong,
                      f"{count - len(wrong)} of {count} on the {edge} edge on {'/'.join(layers)} {wrong[:4]}")

    side_check("ref_*", ["ref_*"], "west", hor)
    side_check("cmd_* mask_*", ["cmd_*", "mask_*"], "north", ver)
    side_check("pred_*", ["pred_*"], "east", hor)
    side_check("south", SOUTH_PORTS, "south", ver)

    # PIN SPANS
    # Every pin of a port lies within its planned stretch of the edge. Where the plan spreads
    # a port over its stretch, the pins must also cover at least PIN_SPAN_FILL of it.
    def span_check(label, prefix, axis, low, high, fill):
        places = [pin[1][axis] for name, pin in signal_pins.items() if name.startswith(prefix) and pin[1]]
        if not places:
            results.check(f"{label} span", False, f"no placed {prefix}* pins")
            return
        outside = sum(1 for value in places if value < low - EDGE_SLACK or value > high + EDGE_SLACK)
        cover = (max(places) - min(places)) / (high - low)
        results.check(f"{label} span", outside == 0 and cover >= fill,
                      f"{len(places)} pins from {min(places):.2f} to {max(places):.2f} um, planned "
                      f"{low:.2f} to {high:.2f} um, {outside} outside, {100 * cover:.0f}% covered"
                      + (f" (at least {100 * fill:.0f}%)" if fill else ""))

    fill = float(settings["PIN_SPAN_FILL"])
    middle = (die_y0 + die_y1) / 2
    half_span = float(settings["PRED_PIN_SPAN"]) / 2
    span_check("ref_*", "ref_", 1, die_y0, die_y1, fill)
    span_check("pred_*", "pred_", 1, middle - half_span, middle + half_span, fill)
    mask_name = find_one(components, settings["MASK0"], "fakeram7_256x32")
    if mask_name is None:
        results.check("cmd_* and mask_* spans", False, f"pattern {settings['MASK0']} names no mask buffer")
    else:
        mask_start = box(components[mask_name], sizes)[0] - float(settings["MASK_PIN_LEAD"])
        cmd_start = core[0] + float(settings["CMD_PIN_START"]) * (core[2] - core[0])
        span_check("cmd_*", "cmd_", 0, cmd_start, mask_start, 0.0)
        span_check("mask_*", "mask_", 0, mask_start, core[2], 0.0)

    # PIN PITCH
    # A port spread over its stretch has its pins at a regular pitch: no gap between
    # neighbours is under half or over one and a half times the mean.
    def pitch_check(label, prefix, axis):
        places = sorted(pin[1][axis] for name, pin in signal_pins.items() if name.startswith(prefix) and pin[1])
        gaps = [b - a for a, b in zip(places, places[1:])]
        if len(gaps) < 2:
            results.check(f"{label} pitch", False, f"{len(places)} placed {prefix}* pins")
            return
        mean = (places[-1] - places[0]) / len(gaps)
        results.check(f"{label} pitch", 0.5 * mean <= min(gaps) and max(gaps) <= 1.5 * mean,
                      f"gaps {min(gaps):.3f} to {max(gaps):.3f} um, mean {mean:.3f} um")

    pitch_check("ref_*", "ref_", 1)
    pitch_check("pred_*", "pred_", 1)
    if settings.get("NORTH_PIN_SPREAD") and mask_name is not None:
        span_check("cmd_* spread", "cmd_", 0, cmd_start, mask_start, fill)
        span_check("mask_* spread", "mask_", 0, mask_start, core[2], fill)
        pitch_check("cmd_*", "cmd_", 0)
        pitch_check("mask_*", "mask_", 0)
    elif settings.get("NORTH_PIN_SPREAD"):
        results.check("cmd_* and mask_* spread", False, "no mask buffer to start the stretches from")
    clk = signal_pins.get("clk")
    if clk and clk[1]:
        results.check("clk at the middle", abs(clk[1][0] - (die_x0 + die_x1) / 2) <= 2.0,
                      f"clk at x {clk[1][0]:.2f} of {die_x1 - die_x0:.2f}")
    else:
        results.check("clk at the middle", False, "no placed clk pin")

    # SPARE CELLS
    # Clusters named spare_ROW_COLUMN_*, each with its tie cell and two scan flops, fixed in
    # place, and about 1% of the placed cells together.
    if settings.get("SPARE_GRID"):
        spares = {name: item for name, item in components.items() if name.startswith("spare_")}
        cells = sum(1 for item in components.values()
                    if item[0] in sizes and not item[0].startswith(("TAPCELL", "FILLER", "fakeram")))
        clusters = {}
        for name, item in spares.items():
            match = re.match(r"spare_(\d+)_(\d+)_", name)
            key = (int(match.group(1)), int(match.group(2))) if match else None
            clusters.setdefault(key, []).append(item)
        share = 100.0 * len(spares) / max(cells, 1)
        complete = [key for key, items in clusters.items() if key is not None and
                    sum(1 for item in items if item[0].startswith("SDF")) == 2 and
                    sum(1 for item in items if item[0].startswith("TIELO")) == 1]
        loose = [name for name, item in spares.items() if item[3] is None or
                 not re.search(r"\+ FIXED", placed["status"].get(name, ""))]
        results.check("spare cells", 0.7 <= share <= 1.5 and len(complete) == len(clusters) and not loose,
                      f"{len(spares)} spare cells ({share:.2f}% of {cells} cells) in {len(clusters)} clusters, "
                      f"{len(clusters) - len(complete)} without two scan flops and a tie cell, "
                      f"{len(loose)} not fixed")

    # ROUTING LAYERS
    low, high = settings["MIN_ROUTING_LAYER"], settings["MAX_ROUTING_LAYER"]
    within = LAYER_ORDER.index(low) >= 0 and LAYER_ORDER.index(high) <= LAYER_ORDER.index("M7")
    results.check("signal layers", within and low != high, f"signals routed on {low} to {high}, the limit M1 to M7")
    above = sorted(layer for layer in placed["signal_layers"] | {l for p in signal_pins.values() for l in p[0]}
                   if LAYER_ORDER.index(layer) > LAYER_ORDER.index("M7"))
    results.check("signal shapes", not above, f"signal wires or pins above M7: {above}")
    power = settings["POWER_LAYERS"].split()
    supply_pins = {name: pin for name, pin in placed["pins"].items() if pin[2] in ("POWER", "GROUND")}
    top = all(pin[0] == {"M9"} for pin in supply_pins.values()) and len(supply_pins) >= 2
    results.check("supply pins", top, f"{sorted(supply_pins)} on {sorted({l for p in supply_pins.values() for l in p[0]})}")
    results.check("supply mesh", set(power) <= placed["special_layers"] and power == ["M8", "M9"],
                  f"supply wires on {sorted(placed['special_layers'])}, power layers {power}")

    # SCAN CHAINS
    if not os.path.exists(chains_file):
        results.check("scan chains", False, f"{chains_file} is missing")
    else:
        try:
            chains = read_chains(chains_file)
        except ValueError as error:
            chains = []
            results.check("chain file", False, str(error))
        expected = int(settings["SCAN_CHAINS"])
        lengths = [chain["flops"] for chain in chains]
        results.check("chain count", len(chains) == expected, f"{len(chains)} chains, {expected} expected")
        results.check("chain balance", bool(lengths) and max(lengths) - min(lengths) <= 1,
                      f"lengths {min(lengths, default=0)} to {max(lengths, default=0)}")
        # Spare flops join a chain only when a fix takes them.
        flops = {name for name, item in components.items()
                 if item[0].startswith("SDF") and not name.startswith("spare_")}
        plain = sorted(name for name, item in components.items() if item[0].startswith("DFF"))
        listed = [element[0] for chain in chains for element in chain["elements"] if element[2] == "flop"]
        missing = flops - set(listed)
        strange = [name for name in listed if name not in flops]
        results.check("chain cover", not missing and not strange and len(listed) == len(set(listed)) and not plain,
                      f"{len(listed)} chain flops, {len(flops)} scan flops placed, {len(missing)} left out, "
                      f"{len(strange)} unknown, {len(plain)} plain flops")
        counted = all(chain["flops"] == sum(1 for e in chain["elements"] if e[2] == "flop") for chain in chains)
        results.check("chain lengths", counted, "each header's length equals its flops")
        bad_ends = [chain["index"] for chain in chains if chain["elements"] and
                    fnmatch.fnmatchcase(chain["elements"][-1][0], settings["SYNC_FIRST_STAGE"])]
        results.check("chain ends", not bad_ends, f"chains ending on a synchronizer's first stage: {bad_ends}")
        unlocked = 0
        for chain in chains:
            elements = chain["elements"]
            for before, after in zip(elements, elements[1:]):
                if before[2] == "flop" and after[2] == "flop" and before[1] != after[1]:
                    unlocked += 1
        results.check("lockup latches", unlocked == 0, f"{unlocked} clock changes without a lockup latch")

    print(f"{results.passed} passed, {results.failed} failed")
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())
