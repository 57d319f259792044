#!/usr/bin/env python3
import argparse
import glob
import re
import subprocess
import sys
from pathlib import Path

CORNERS = ("SS", "FF")
FLAVOURS = ("LVT", "SLVT", "RVT")
GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
MACRO_LIBS = ("fakeram_256x128.lib", "fakeram7_256x32.lib")
BOUNDARY_SLEW_PS = 20


def fail(failures, text):
    failures.append(text)
    print(f"FAIL {text}")


# PIN SHAPES
def read_lef(path, top):
    text = Path(path).read_text()
    macro = re.search(rf"^MACRO {top}\b(.*?)^END {top}\b", text, re.S | re.M)
    if not macro:
        raise ValueError(f"{path}: no MACRO {top}")
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro.group(1))
    pins = {}
    for name, body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", macro.group(1), re.S | re.M):
        shapes = set()
        layer = None
        for line in body.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.add((layer, *(round(float(v), 3) for v in words[1:5])))
        pins[name] = shapes
    return (float(size.group(1)), float(size.group(2))), pins


def read_def(path):
    text = Path(path).read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / scale for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    pins = {}
    for entry in section.split(";"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not name:
            continue
        place = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", entry)
        if place.group(3) != "N":
            raise ValueError(f"{path}: pin {name.group(1)} has orientation {place.group(3)}, only N is read")
        x, y = float(place.group(1)), float(place.group(2))
        shapes = set()
        for layer, *box in re.findall(r"LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", entry):
            x0, y0, x1, y1 = (float(v) for v in box)
            shapes.add((layer, *(round(v / scale, 3) for v in (x + x0, y + y0, x + x1, y + y1))))
        pins[name.group(1)] = shapes
    return (die[2] - die[0], die[3] - die[1]), pins


def edge(shapes, size):
    sides = set()
    for _, x0, y0, x1, y1 in shapes:
        sides |= {side for side, touch in (("west", x0 <= 0), ("east", x1 >= size[0]),
                                             ("south", y0 <= 0), ("north", y1 >= size[1])) if touch}
    return "/".join(sorted(sides)) or "core"


def check_lef(lef, top, layout, failures):
    lef_size, lef_pins = read_lef(lef, top)
    def_size, def_pins = read_def(layout)
    print(f"outline: LEF {lef_size[0]:.3f} x {lef_size[1]:.3f} um, DEF {def_size[0]:.3f} x {def_size[1]:.3f} um")
    if any(abs(a - b) > 0.0005 for a, b in zip(lef_size, def_size)):
        fail(failures, "LEF SIZE differs from the DEF die area")

    for name in sorted(set(def_pins) - set(lef_pins)):
        fail(failures, f"pin {name} is in the DEF but not in the LEF")
    for name in sorted(set(lef_pins) - set(def_pins)):
        fail(failures, f"pin {name} is in the LEF but not in the DEF")

    edges = {}
    for name in sorted(set(lef_pins) & set(def_pins)):
        lef_shapes, def_shapes = lef_pins[name], def_pins[name]
        lef_edge, def_edge = edge(lef_shapes, lef_size), edge(def_shapes, def_size)
        lef_layers, def_layers = sorted({s[0] for s in lef_shapes}), sorted({s[0] for s in def_shapes})
        if lef_edge != def_edge:
            fail(failures, f"pin {name} is on the {lef_edge} edge in the LEF and on the {def_edge} edge in the DEF")
        elif lef_layers != def_layers:
            fail(failures, f"pin {name} is on {lef_layers} in the LEF and on {def_layers} in the DEF")
        elif lef_shapes != def_shapes:
            fail(failures, f"pin {name} has other shapes in the LEF than in the DEF")
        count, layers = edges.get(def_edge, (0, set()))
        edges[def_edge] = (count + 1, layers | set(def_layers))
    print(f"pins: {len(lef_pins)} in the LEF, {len(def_pins)} in the DEF")
    for side, (count, layers) in sorted(edges.items()):
        print(f"  {side:12s} {count:4d} pins on {','.join(sorted(layers))}")


# PORT TIMING
def corner_libs(platform, corner):
    libs = []
    for flavour in FLAVOURS:
        for group in GROUPS:
            found = sorted(glob.glob(f"{platform}/lib/NLDM/asap7sc7p5t_{group}_{flavour}_{corner}_nldm_2*.lib*"))
            if not found:
                raise FileNotFoundError(f"no {group} {flavour} library at {corner}")
            libs.append(found[0])
    return libs + [f"{platform}/lib/NLDM/{name}" for name in MACRO_LIBS]


def port_sdc(func_sdc):
    # The functional constraints as the models were written from them, without drivers,
    # and with the port budgets taken from each clock at its port, which is where the
    # models' arcs start. Both sides see one boundary slew.
    lines = ["set ::clock_tree_built 1", "proc at_mean_arrival {clock} { list -clock $clock }"]
    for line in Path(func_sdc).read_text().splitlines():
        if re.match(r"\s*(set_driving_cell|source /opt/signoff/sdc.tcl)\b", line):
            continue
        # A model cannot leave its own clock insertion out of a setup arc, so inputs that
        # are bounded without clock latency are timed as inputs on that clock instead.
        bound = re.match(r"\s*set_max_delay \S+ -ignore_clock_latency -from (\[get_ports [^]]+\])\s*$", line)
        if bound:
            lines.append(f"set_input_delay 0 -clock clk {bound.group(1)}")
            print(f"note: {bound.group(1)} is timed against clk at its port, not with the bound that ignores latency")
            continue
        lines.append(line)
    lines += [
        f"set_input_transition {BOUNDARY_SLEW_PS} [all_inputs]",
        "proc worst {direction delay port} {",
        "  if {![llength [get_pins -quiet -of_objects [get_nets -quiet [get_name $port]]]]} { return none }",
        "  set slack [get_property $port slack_$delay]",
        "  if {[string is double -strict $slack] && $slack != 0 && abs($slack) < 1e29} { return $slack }",
        "  set side [expr {$direction eq \"input\" ? \"-from\" : \"-to\"}]",
        "  set ends [find_timing_paths $side $port -path_delay $delay]",
        "  expr {[llength $ends] ? [get_property [lindex $ends 0] slack] : \"none\"}",
        "}",
        "foreach port [get_ports *] {",
        "  if {[get_name $port] in [lmap clock [all_clocks] {get_name $clock}]} continue",
        "  set direction [get_property $port direction]",
        "  puts \"PORT [get_name $port] $direction [worst $direction max $port] [worst $direction min $port]\"",
        "}",
    ]
    return "\n".join(lines) + "\n"


def wrapper(netlist, top):
    text = Path(netlist).read_text()
    start = text.index(f"module {top}")
    body = text[start:text.index("endmodule", start)]
    ports = re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", body, re.M)
    lines = [f"module view_wrapper ({', '.join(name for _, _, name in ports)});"]
    lines += [f"  {direction} {bits or ''}{name};" for direction, bits, name in ports]
    lines += [f"  {top} block ({', '.join(f'.{name}({name})' for _, _, name in ports)});", "endmodule"]
    return "\n".join(lines) + "\n"


def run_sta(script, log, threads):
    result = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", str(threads), "-exit", str(script)],
                            capture_output=True, text=True, timeout=1800)
    Path(log).write_text(result.stdout + result.stderr)
    figures = {}
    for line in result.stdout.splitlines():
        words = line.split()
        if words[:1] == ["PORT"]:
            figures[words[1]] = (words[2], *(None if v == "none" else float(v) for v in words[3:5]))
    errors = [line for line in (result.stdout + result.stderr).splitlines() if line.startswith("Error")]
    if result.returncode != 0 or errors or not figures:
        raise RuntimeError(f"sta failed on {script} (exit {result.returncode}): {errors[:3]}; see {log}")
    return figures


def compare(corner, flat, model, args, failures):
    if set(flat) != set(model):
        fail(failures, f"{corner}: ports differ between the netlist and the model: "
                       f"{sorted(set(flat) ^ set(model))[:5]}")
    classes = {}
    for port in sorted(set(flat) & set(model)):
        direction = flat[port][0]
        for index, check in ((1, "setup" if direction == "input" else "late"),
                             (2, "hold" if direction == "input" else "early")):
            flat_slack, model_slack = flat[port][index], model[port][index]
            if flat_slack is None and model_slack is None:
                continue
            if flat_slack is None or model_slack is None:
                fail(failures, f"{corner} {check} {port}: timed only in the "
                               f"{'model' if flat_slack is None else 'netlist'}")
                continue
            difference = model_slack - flat_slack
            if difference > args.optimism or difference < -args.pessimism:
                fail(failures, f"{corner} {check} {port}: model slack {model_slack:.2f} ps, "
                               f"flat {flat_slack:.2f} ps ({difference:+.2f} ps)")
            classes.setdefault((direction, check), []).append((difference, port, flat_slack, model_slack))
    rows = []
    for direction, check in (("input", "setup"), ("input", "hold"), ("output", "late"), ("output", "early")):
        items = classes.get((direction, check))
        if not items:
            fail(failures, f"{corner}: no {direction} port has a {check} figure")
            continue
        low, high = min(items), max(items)
        tight = min(items, key=lambda item: item[2])
        rows.append(f"  {corner}  {direction:6s} {check:5s} {len(items):4d} ports  "
                    f"model - flat {low[0]:+6.2f} ({low[1]}) to {high[0]:+6.2f} ({high[1]})  "
                    f"tightest flat {tight[2]:8.2f} model {tight[3]:8.2f} ({tight[1]})")
    return rows


def check_liberty(views, args, failures):
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    netlist, spef, sdc = (Path(path).resolve() for path in (args.netlist, args.spef, args.sdc))
    (work / "wrapper.v").write_text(wrapper(netlist, args.top))
    constraints = port_sdc(sdc)
    rows = []
    for corner in CORNERS:
        name = corner.lower()
        flat = work / f"flat_{name}.tcl"
        flat.write_text("".join(f"read_liberty {lib}\n" for lib in corner_libs(args.platform, corner))
                        + f"read_verilog {netlist}\nlink_design {args.top}\nread_spef {spef}\n" + constraints)
        model = work / f"model_{name}.tcl"
        model.write_text(f"read_liberty {Path(views).resolve()}/{args.top}_{name}.lib\n"
                         f"read_verilog {work}/wrapper.v\nlink_design view_wrapper\n" + constraints)
        rows += compare(corner, run_sta(flat, work / f"flat_{name}.log", args.threads),
                        run_sta(model, work / f"model_{name}.log", args.threads), args, failures)
    print(f"port slack against each clock at its port, model against the flat netlist with SPEF "
          f"(the model may read {args.optimism} ps better and {args.pessimism} ps worse):")
    print("\n".join(rows))


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views against the layout they were cut from.")
    parser.add_argument("views", help="folder with the LEF and the Liberty models")
    parser.add_argument("--top", default="waterbuck_mcp", help="the level's top, which names the views")
    parser.add_argument("--def", dest="layout", required=True, help="final DEF")
    parser.add_argument("--netlist", required=True, help="final netlist")
    parser.add_argument("--spef", required=True, help="final parasitics")
    parser.add_argument("--sdc", required=True, help="functional constraints")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--optimism", type=float, default=1.0, help="ps the model may read better than flat")
    parser.add_argument("--pessimism", type=float, default=10.0, help="ps the model may read worse than flat")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    failures = []
    try:
        check_lef(f"{args.views}/{args.top}.lef", args.top, args.layout, failures)
        check_liberty(args.views, args, failures)
    except (OSError, ValueError, RuntimeError, AttributeError, subprocess.SubprocessError) as error:
        fail(failures, f"check did not run: {error}")
    print(f"views: {'FAIL, ' + str(len(failures)) + ' findings' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
