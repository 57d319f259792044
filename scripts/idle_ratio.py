#!/usr/bin/env python3

import argparse
import gzip
import hashlib
import json
import pathlib
import re
import subprocess
import sys
import time

from scan_shift import model_modules, read_netlist

LIMIT_PCT = 15.0
RUNS = ("idle", "workload")
MIN_ANNOTATED_PCT = 95.0
CELL_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
THRESHOLDS = ("LVT", "SLVT", "RVT")
MACROS = ("fakeram_256x128", "fakeram7_256x32")
READ_DATA = "rd_out"
LEAKAGE_CORNER = ("SS", 0.63, 100.0)  # thermal budget

WRAPPER = """`timescale 1ns/1ps
module power_top;
  {bench_top} tb ();
  real   from_ns;
  real   to_ns;
  string file;
  initial begin
    if ($value$plusargs("dump=%s", file) && $value$plusargs("dump_from_ns=%f", from_ns) &&
        $value$plusargs("dump_to_ns=%f", to_ns)) begin
      #(from_ns);
      $dumpfile(file);
      $dumpvars(0, tb.dut);
      #(to_ns - from_ns);
      $dumpflush;
      $display("DUMP END %0.1f", $realtime);
      $finish;
    end
  end
endmodule
"""

POWER_TCL = """set platform {platform}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {{L SL R}} {{
  read_lef $platform/lef/asap7sc7p5t_28_${{vt}}_1x_220121a.lef
}}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_256x32.lef
foreach library {{{libraries}}} {{
  read_liberty $library
}}
read_def {def_file}
read_sdc {sdc}
source $platform/setRC.tcl
{parasitics}

# Nets of the clock tree above the gates take the clock's activity from the constraints.
# Nets without activity are listed by the cell that drives them.
proc count_nets {{}} {{
  array set origins {{simulated 0 clock 0 none 0 undriven 0}}
  array set cells {{}}
  foreach net [get_nets *] {{
    if {{[$net is_power] || [$net is_ground]}} continue
    set cell ""
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {{[llength $drivers] == 0}} {{
      set cell port
      set drivers [get_ports -quiet -of_objects $net -filter "direction == input"]
    }}
    if {{[llength $drivers] == 0}} {{
      incr origins(undriven)
      continue
    }}
    set driver [lindex $drivers 0]
    switch [lindex [get_property $driver activity] 2] {{
      saif {{ incr origins(simulated) }}
      clock {{ incr origins(clock) }}
      default {{
        incr origins(none)
        if {{$cell eq ""}} {{
          set cell [get_property [get_cells -of_objects $driver] ref_name]
        }}
        if {{![info exists cells($cell)]}} {{
          set cells($cell) 0
        }}
        incr cells($cell)
      }}
    }}
  }}
  puts "NETS simulated $origins(simulated) clock $origins(clock) none $origins(none) undriven $origins(undriven)"
  foreach cell [lsort [array names cells]] {{
    puts "NONE $cell $cells($cell)"
  }}
}}

# SRAM read data
proc read_data_pins {{}} {{
  set pins {{}}
  foreach macro {{{macros}}} {{
    foreach cell [get_cells -quiet * -filter "ref_name == $macro"] {{
      lappend pins {{*}}[get_pins -quiet -of_objects $cell -filter "direction == output"]
    }}
  }}
  return $pins
}}

proc count_read_data {{}} {{
  set annotated 0
  set pins [read_data_pins]
  foreach pin $pins {{
    if {{[lindex [get_property $pin activity] 2] eq "saif"}} {{
      incr annotated
    }}
  }}
  puts "READ DATA pins [llength $pins] saif $annotated"
}}

# The read-data power is the difference to a second report in which every pin on the
# read-data nets, the macro outputs and their loads, has no activity.
proc report_without_read_data {{}} {{
  set pins {{}}
  foreach pin [read_data_pins] {{
    lappend pins $pin
    set net [get_nets -quiet -of_objects $pin]
    if {{[llength $net]}} {{
      lappend pins {{*}}[get_pins -quiet -of_objects $net -filter "direction == input"]
    }}
  }}
  set_power_activity -pins $pins -density 0 -duty 0
  puts "WITHOUT READ DATA"
  report_power -digits 6
}}

{runs}
"""

RUN_TCL = """puts "POWER RUN {name}"
read_saif -scope power_top/tb/dut {saif}
report_activity_annotation
{nets}
report_power -digits 6
{apart}
puts "POWER END {name}"
"""

NUMBER = r"(-?\d+(?:\.\d+)?(?:e[-+]?\d+)?)"
GROUP_ROW = re.compile(rf"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}"
                       r"(\s+\d+(\.\d+)?%)?$")
REPORT_NOISE = (
    re.compile(r"^Group\s+Internal\s+Switching\s+Leakage\s+Total$"),
    re.compile(r"^Power\s+Power\s+Power\s+Power \(Watts\)$"),
    re.compile(r"^-+$"),
    re.compile(r"^(\d+(\.\d+)?%\s*){3}$"),
)
COLUMNS = ("internal", "switching", "leakage", "total")


def run_logged(command, log, timeout, cwd=None):
    try:
        with log.open("w") as out:
            return subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd).returncode
    except subprocess.TimeoutExpired:
        return None


def run_side_by_side(commands, timeout):
    started = []
    for command, log in commands:
        out = log.open("w")
        started.append((subprocess.Popen(command, stdout=out, stderr=subprocess.STDOUT), out))
    deadline = time.monotonic() + timeout
    statuses = []
    for process, out in started:
        try:
            statuses.append(process.wait(timeout=max(1.0, deadline - time.monotonic())))
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
            statuses.append(None)
        out.close()
    return statuses


def window_saif(source, target, start_ns, end_ns):
    # The simulator counts toggles from the dump's start but times from zero. The
    # duration is set to the window, and the time at 0 loses the part before it, so
    # that rates and duty cycles are those of the window.
    window = round((end_ns - start_ns) * 1000)
    state = re.compile(r"\(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\)")

    def fix(match):
        high, floating, unknown = int(match.group(2)), int(match.group(3)), int(match.group(4))
        low = max(0, window - high - floating - unknown)
        return f"(T0 {low}) (T1 {high}) (TZ {floating}) (TX {unknown})"

    with source.open() as reader, target.open("w") as writer:
        for line in reader:
            if line.startswith("(DURATION"):
                line = f"(DURATION {window})\n"
            elif "(T0 " in line:
                line = state.sub(fix, line)
            writer.write(line)


def read_data_view(source, target, macro):
    # The power analysis reaches a cell output only from a register or a function, and
    # the macro view has neither for its read data, so the activity that the SAIF gives
    # those pins is dropped. The copy makes the read data the output of a register bank
    # clocked by clk. Its next state is never evaluated, because the run checks that every
    # read-data pin is annotated, and the timing and power tables are left as they are.
    text = source.read_text()
    cell = list(re.finditer(rf"^\s*cell\s*\(\s*{macro}\s*\)\s*\{{", text, re.M))
    bus = list(re.finditer(rf"^\s*bus\s*\(\s*{READ_DATA}\s*\)\s*\{{", text, re.M))
    width = re.findall(r"^\s*word_width\s*:\s*(\d+)\s*;", text, re.M)
    directions = re.findall(r"^\s*direction\s*:\s*output\s*;", text, re.M)
    if len(cell) != 1 or len(bus) != 1 or len(width) != 1 or len(directions) != 1:
        return f"{source} has not one cell {macro} with one output bus {READ_DATA} and one word width"
    first_direction = re.search(r"direction\s*:\s*(\w+)\s*;", text[bus[0].end():])
    if not first_direction or first_direction.group(1) != "output":
        return f"{READ_DATA} of {source} is not the output bus"
    register = (f"\n    ff_bank (IQ, IQN, {width[0]}) {{\n        clocked_on : \"clk\";\n"
                f"        next_state : \"wd_in\";\n    }}")
    function = "\n        function : \"IQ\";"
    target.write_text(text[:cell[0].end()] + register + text[cell[0].end():bus[0].end()] + function
                      + text[bus[0].end():])
    return None


def corner_libraries(platform, corner):
    libraries = []
    for vt in THRESHOLDS:
        for group in CELL_GROUPS:
            found = sorted((platform / "lib" / "NLDM").glob(f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_2*.lib*"))
            if not found:
                return None, f"no {group} {vt} library at {corner}"
            libraries.append(found[0])
    return libraries, None


def library_conditions(path):
    opener = gzip.open if path.suffix == ".gz" else open
    found = {}
    with opener(path, "rt") as reader:
        for number, line in enumerate(reader):
            match = re.match(r"\s*nom_(voltage|temperature)\s*:\s*(-?[\d.]+)\s*;", line)
            if match:
                found[match.group(1)] = float(match.group(2))
            if len(found) == 2 or number > 500:
                break
    return found.get("voltage"), found.get("temperature")


def parse_power(text, name, with_nets):
    block = re.search(rf"^POWER RUN {name}$(.*?)^POWER END {name}$", text, re.M | re.S)
    if not block:
        return None, [f"no report of the {name} run"]
    groups = {}
    without_read_data = {}
    table = groups
    annotation = {}
    nets = None
    read_data = None
    without_activity = {}
    unparsed = []
    for raw in block.group(1).splitlines():
        line = raw.strip()
        if not line or any(pattern.match(line) for pattern in REPORT_NOISE):
            continue
        match = GROUP_ROW.match(line)
        if match:
            if match.group(1) in table:
                unparsed.append(line)
            table[match.group(1)] = dict(zip(COLUMNS, (float(value) * 1e3 for value in match.groups()[1:5])))
            continue
        if line == "WITHOUT READ DATA" and table is groups:
            table = without_read_data
            continue
        match = re.match(r"^READ DATA pins (\d+) saif (\d+)$", line)
        if match:
            read_data = dict(zip(("pins", "saif"), map(int, match.groups())))
            continue
        match = re.match(r"^Annotated (\d+) pin activities\.$", line)
        if match:
            annotation["read"] = int(match.group(1))
            continue
        match = re.match(r"^(saif|vcd|user|unannotated)\s+(\d+)$", line)
        if match:
            annotation[match.group(1)] = int(match.group(2))
            continue
        match = re.match(r"^NETS simulated (\d+) clock (\d+) none (\d+) undriven (\d+)$", line)
        if match:
            nets = dict(zip(("simulated", "clock", "none", "undriven"), map(int, match.groups())))
            continue
        match = re.match(r"^NONE (\S+) (\d+)$", line)
        if match:
            without_activity[match.group(1)] = int(match.group(2))
            continue
        unparsed.append(line)
    problems = [f"unparsed line in the {name} report: {line}" for line in unparsed[:5]]
    for group in ("Sequential", "Combinational", "Clock", "Macro", "Total"):
        if group not in groups:
            problems.append(f"no {group} row in the {name} report")
        if with_nets and group not in without_read_data:
            problems.append(f"no {group} row in the {name} report without read data")
    if not {"read", "saif", "unannotated"} <= annotation.keys():
        problems.append(f"no activity annotation in the {name} report")
    if with_nets and nets is None:
        problems.append(f"no net count in the {name} report")
    if with_nets and read_data is None:
        problems.append(f"no read-data pin count in the {name} report")
    return {"groups": groups, "without_read_data": without_read_data, "annotation": annotation, "nets": nets,
            "read_data": read_data, "none_by_cell": without_activity}, problems


def standard_cells(groups):
    pad = groups.get("Pad", dict.fromkeys(COLUMNS, 0.0))
    return {column: groups["Total"][column] - groups["Macro"][column] - pad[column] for column in COLUMNS}


def main():
    parser = argparse.ArgumentParser(description="Power of the idle and workload runs on the netlist, from their own activity, and the idle ratio.")
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("--def", dest="def_file", type=pathlib.Path, required=True)
    parser.add_argument("--models", type=pathlib.Path, nargs="+", required=True)
    parser.add_argument("--sdc", type=pathlib.Path, required=True)
    parser.add_argument("--platform", type=pathlib.Path, required=True)
    parser.add_argument("--spef", type=pathlib.Path, help="parasitics of the final layout; else estimated from placement")
    parser.add_argument("--corner", default="TT", help="corner of the power figures")
    parser.add_argument("--bench", type=pathlib.Path, default=pathlib.Path("tb/waterbuck_mcp_tb.sv"))
    parser.add_argument("--design", type=pathlib.Path, default=pathlib.Path("design.json"))
    parser.add_argument("--work", type=pathlib.Path, default=pathlib.Path("build/checks/idle_ratio"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--limit", type=float, default=LIMIT_PCT)
    parser.add_argument("--reuse-activity", action="store_true",
                        help="take the SAIF files of the last run in the work folder instead of simulating")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    passed = 0
    failed = 0

    def item(ok, text):
        nonlocal passed, failed
        print(f"{'PASS' if ok else 'FAIL'} {text}", flush=True)
        if ok:
            passed += 1
        else:
            failed += 1

    def stop(text):
        item(False, text)
        print(f"{passed} passed, {failed} failed")
        sys.exit(1)

    # INPUTS
    inputs = [args.netlist, args.def_file, args.sdc, args.bench, args.design, *args.models]
    if args.spef:
        inputs.append(args.spef)
    for path in inputs:
        if not path.is_file():
            stop(f"input {path} is missing")
    design = json.loads(args.design.read_text())
    period_ns = design["clocks"][0]["period_ns"]
    bench_top = design["bench"]["top"]
    bench_defines = design["bench"].get("defines") or []
    work = args.work.resolve()
    work.mkdir(parents=True, exist_ok=True)

    # LIBRARIES
    corners = {}
    for corner in (args.corner, LEAKAGE_CORNER[0]):
        libraries, problem = corner_libraries(args.platform, corner)
        if problem:
            stop(problem)
        conditions = {library_conditions(path) for path in libraries}
        if len(conditions) != 1 or None in next(iter(conditions)):
            stop(f"the {corner} libraries state no single voltage and temperature: {sorted(conditions, key=str)}")
        corners[corner] = {"libraries": libraries, "conditions": conditions.pop()}
    voltage, temperature = corners[LEAKAGE_CORNER[0]]["conditions"]
    item((voltage, temperature) == LEAKAGE_CORNER[1:],
         f"leakage corner {LEAKAGE_CORNER[0]} at {voltage:g} V and {temperature:g} C, "
         f"the thermal budget's is {LEAKAGE_CORNER[1]:g} V and {LEAKAGE_CORNER[2]:g} C")
    macro_libraries = [args.platform / "lib" / "NLDM" / f"{macro}.lib" for macro in MACROS]
    for path in macro_libraries:
        if not path.is_file():
            stop(f"macro library {path} is missing")
    macro_conditions = {library_conditions(path) for path in macro_libraries}
    macro_views = []
    for macro, path in zip(MACROS, macro_libraries):
        view = work / path.name
        problem = read_data_view(path, view, macro)
        if problem:
            stop(problem)
        macro_views.append(view)

    # NETLIST SIMULATION BUILD
    # The build takes minutes at this size, so it is kept while its inputs are unchanged.
    instances = read_netlist(args.netlist)
    defined = model_modules(args.models)
    missing = sorted({cell for cell, _ in instances.values() if cell not in defined})
    connected = sorted({cell for cell, ports in instances.values() if cell in missing and ports})
    if connected:
        stop(f"no model for cells with pins: {' '.join(connected[:10])}")
    stubs = work / "physical_cells.v"
    stubs.write_text("".join(f"module {cell} ();\nendmodule\n" for cell in missing))
    wrapper = work / "power_top.sv"
    wrapper.write_text(WRAPPER.replace("{bench_top}", bench_top))
    sources = [*args.models, stubs, args.netlist, args.bench, wrapper]
    build = work / "obj"
    binary = build / "power_sim"
    digest = hashlib.sha256(" ".join(bench_defines).encode())
    for path in sources:
        digest.update(path.read_bytes())
    digest = digest.hexdigest()
    stamp = build / "inputs.sha"
    record = work / "activity.json"
    if not args.reuse_activity and not (binary.is_file() and stamp.is_file() and stamp.read_text() == digest):
        command = ["verilator", "--binary", "--timing", "-j", str(args.threads), "--top-module", "power_top",
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "--trace-saif", "--trace-underscore",
                   *(f"+define+{name}" for name in bench_defines),
                   "-Mdir", str(build), "-o", "power_sim", *map(str, sources)]
        status = run_logged(command, work / "build.log", args.timeout)
        if status != 0:
            stop(f"netlist bench build failed (exit {status}), see {work / 'build.log'}")
        stamp.write_text(digest)

    # ACTIVITY
    # Each run goes once to find its window and once more to dump it as SAIF.
    saifs = {}
    windows = {}
    if args.reuse_activity:
        kept = json.loads(record.read_text()) if record.is_file() else {}
        if kept.get("inputs") != digest:
            stop(f"no activity of this netlist and bench in {work}")
        for name in RUNS:
            window = kept["windows"].get(name)
            saif = work / f"{name}.saif"
            present = saif.is_file() and saif.stat().st_size > 0
            item(window is not None and present,
                 f"{name} activity kept from the last run: {saif} {'present' if present else 'missing or empty'}, "
                 f"window {' to '.join(map(str, window or ['none']))} ns")
            if window and present:
                saifs[name] = saif
                windows[name] = tuple(window)
    else:
        record.unlink(missing_ok=True)
        for name in RUNS:
            plusargs = [f"+test={name}", f"+period_ns={period_ns}"]
            log = work / f"{name}.log"
            status = run_logged([str(binary), *plusargs], log, args.timeout)
            text = log.read_text()
            lines = text.strip().splitlines()
            bench_ok = status == 0 and "BENCH FAIL" not in text and any(line.strip() == "BENCH PASS" for line in lines)
            figures = dict(re.findall(r"^FIGURE (\S+) (\S+)$", text, re.M))
            start = figures.get(f"{name}_start_ns")
            end = figures.get(f"{name}_end_ns")
            item(bench_ok and start is not None and end is not None,
                 f"{name} run on the netlist: {'BENCH PASS' if bench_ok else 'no BENCH PASS'}, "
                 f"window {start} to {end} ns")
            if not (bench_ok and start and end):
                continue
            raw = work / f"{name}_raw.saif"
            log = work / f"{name}_dump.log"
            status = run_logged([str(binary), *plusargs, f"+dump={raw}", f"+dump_from_ns={start}",
                                 f"+dump_to_ns={end}"], log, args.timeout)
            if status != 0 or "DUMP END" not in log.read_text() or not raw.is_file():
                item(False, f"{name} activity dump failed (exit {status}), see {log}")
                continue
            saifs[name] = work / f"{name}.saif"
            windows[name] = (float(start), float(end))
            window_saif(raw, saifs[name], *windows[name])
            raw.unlink()
        if len(saifs) == len(RUNS):
            record.write_text(json.dumps({"inputs": digest, "windows": windows}, indent=1) + "\n")
    if len(saifs) != len(RUNS):
        stop("activity missing for " + ", ".join(name for name in RUNS if name not in saifs))

    # POWER ANALYSIS
    # The power corner reads the parasitics and counts the nets with activity. The
    # leakage corner runs beside it without parasitics, because leakage does not
    # depend on them.
    if args.spef:
        parasitics = f"read_spef {args.spef.resolve()}"
        print(f"note: parasitics from {args.spef}")
    else:
        parasitics = "estimate_parasitics -placement"
        print("note: parasitics estimated from placement, no SPEF given")
    commands = []
    for corner in corners:
        power_corner = corner == args.corner
        script = work / f"power_{corner}.tcl"
        script.write_text(POWER_TCL.format(
            platform=args.platform.resolve(), def_file=args.def_file.resolve(), sdc=args.sdc.resolve(),
            libraries=" ".join(str(path.resolve()) for path in corners[corner]["libraries"] + macro_views),
            parasitics=parasitics if power_corner else "", macros=" ".join(MACROS),
            runs="".join(RUN_TCL.format(name=name, saif=saifs[name],
                                        nets="count_nets\ncount_read_data" if power_corner else "",
                                        apart="report_without_read_data" if power_corner else "")
                         for name in RUNS)))
        threads = max(1, args.threads - 1) if power_corner else 1
        commands.append((["openroad", "-threads", str(threads), "-no_init", "-no_splash", "-exit", str(script)],
                         script.with_suffix(".log")))
    if args.threads > 1:
        statuses = run_side_by_side(commands, args.timeout)
    else:
        statuses = [run_logged(command, log, args.timeout) for command, log in commands]
    reports = {}
    for corner, status, (_, log) in zip(corners, statuses, commands):
        if status != 0:
            item(False, f"power analysis at {corner} failed (exit {status}), see {log}")
            continue
        text = log.read_text()
        for name in RUNS:
            result, problems = parse_power(text, name, corner == args.corner)
            for problem in problems:
                item(False, f"{corner}: {problem}, see {log}")
            if not problems:
                reports[corner, name] = result
    if len(reports) != len(corners) * len(RUNS):
        stop("power reports incomplete")

    # ANNOTATION
    # A pin that the SAIF of a run does not name keeps the activity of the run before,
    # so the share counts only the pins that each run's own file annotated.
    failed_before = failed
    for (corner, name), result in reports.items():
        pins = result["annotation"]["saif"] + result["annotation"]["unannotated"]
        pin_share = 100.0 * result["annotation"]["read"] / pins if pins else 0.0
        item(pin_share >= MIN_ANNOTATED_PCT,
             f"{name} at {corner}: its SAIF annotated {result['annotation']['read']} of {pins} pins "
             f"({pin_share:.1f}%, at least {MIN_ANNOTATED_PCT:g}%)")
    figures = {}
    for name in RUNS:
        result = reports[args.corner, name]
        nets = result["nets"]
        counted = sum(nets.values())
        with_activity = nets["simulated"] + nets["clock"]
        net_share = 100.0 * with_activity / counted if counted else 0.0
        without = ", ".join(f"{cell} {count}" for cell, count in sorted(result["none_by_cell"].items()))
        item(net_share >= MIN_ANNOTATED_PCT,
             f"{name}: activity on {with_activity} of {counted} nets ({net_share:.1f}%, at least {MIN_ANNOTATED_PCT:g}%), "
             f"{nets['clock']} of them from the clock definition; none on {nets['none']} nets driven by "
             f"{without or 'no cell'}, {nets['undriven']} undriven")
        figures[name] = {"window_ns": list(windows[name]), "nets_annotated_pct": round(net_share, 2)}
        read_data = result["read_data"]
        item(read_data["pins"] > 0 and read_data["saif"] == read_data["pins"],
             f"{name}: SRAM read data annotated from the SAIF on {read_data['saif']} of {read_data['pins']} pins")
    if failed > failed_before:
        stop("activity incomplete, so no power figures are given")

    # FIGURES
    # Macros and pads are taken off the totals, which leaves the standard cells.
    for name in RUNS:
        power = reports[args.corner, name]["groups"]
        leakage = reports[LEAKAGE_CORNER[0], name]["groups"]
        cells = standard_cells(power)
        figures[name].update({f"cell_{column}_mw": round(cells[column], 4) for column in COLUMNS})
        figures[name]["macro_mw"] = round(power["Macro"]["total"], 4)
        without = reports[args.corner, name]["without_read_data"]
        cells_without = standard_cells(without)
        for column in ("internal", "switching"):
            figures[name][f"read_data_macro_{column}_mw"] = round(power["Macro"][column] - without["Macro"][column], 4)
        figures[name]["read_data_cell_mw"] = round(cells["total"] - cells_without["total"], 4)
        figures[name]["cell_leakage_ss_mw"] = round(standard_cells(leakage)["leakage"], 4)
        figures[name]["macro_leakage_ss_mw"] = round(leakage["Macro"]["leakage"], 4)
        print(f"FIGURE {name}_cell_power_mw {cells['total']:.4f}")

    power_voltage, power_temperature = corners[args.corner]["conditions"]
    macro_text = " and ".join(f"{volts:g} V, {degrees:g} C" for volts, degrees in sorted(macro_conditions))
    print(f"\npower at {args.corner} ({power_voltage:g} V, {power_temperature:g} C), "
          f"leakage at {LEAKAGE_CORNER[0]} ({voltage:g} V, {temperature:g} C)")
    print(f"macros from their typical view ({macro_text}) at both corners, so their figures are estimates")
    print("the read-data rows give the part of the standard-cell and macro figures that the SRAM read data causes")
    print()
    rows = (
        ("window (ns)", lambda f: f"{f['window_ns'][0]:.1f} to {f['window_ns'][1]:.1f}"),
        ("nets with activity", lambda f: f"{f['nets_annotated_pct']:.1f}%"),
        ("standard cells, internal (mW)", lambda f: f"{f['cell_internal_mw']:.3f}"),
        ("standard cells, switching (mW)", lambda f: f"{f['cell_switching_mw']:.3f}"),
        ("standard cells, leakage (mW)", lambda f: f"{f['cell_leakage_mw']:.3f}"),
        ("standard cells, total (mW)", lambda f: f"{f['cell_total_mw']:.3f}"),
        ("macros, estimate (mW)", lambda f: f"{f['macro_mw']:.3f}"),
        ("read data, macro internal (mW)", lambda f: f"{f['read_data_macro_internal_mw']:.3f}"),
        ("read data, macro switching (mW)", lambda f: f"{f['read_data_macro_switching_mw']:.3f}"),
        ("read data, standard cells (mW)", lambda f: f"{f['read_data_cell_mw']:.3f}"),
        (f"standard-cell leakage at {LEAKAGE_CORNER[0]} (mW)", lambda f: f"{f['cell_leakage_ss_mw']:.3f}"),
        (f"macro leakage at {LEAKAGE_CORNER[0]}, estimate (mW)", lambda f: f"{f['macro_leakage_ss_mw']:.3f}"),
    )
    print(f"    {'':40s}" + "".join(f"{name:>18s}" for name in RUNS))
    for label, show in rows:
        print(f"    {label:40s}" + "".join(f"{show(figures[name]):>18s}" for name in RUNS))
    print()
    (work / "power.json").write_text(json.dumps({"corner": args.corner, "leakage_corner": LEAKAGE_CORNER[0],
                                                 "runs": figures}, indent=1) + "\n")

    # IDLE RATIO
    workload = figures["workload"]["cell_total_mw"]
    if workload > 0:
        ratio = 100.0 * figures["idle"]["cell_total_mw"] / workload
        print(f"FIGURE idle_ratio_pct {ratio:.2f}")
        item(ratio <= args.limit, f"idle standard-cell power {ratio:.2f}% of the workload's, limit {args.limit:g}%")
    else:
        item(False, "idle ratio: the workload's standard-cell power is zero")

    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
