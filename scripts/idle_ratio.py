#!/usr/bin/env python3

import argparse
import hashlib
import json
import pathlib
import re
import subprocess
import sys

from scan_shift import model_modules, read_netlist

LIMIT_PCT = 15.0
RUNS = ("idle", "workload")
MIN_ANNOTATED_PCT = 95.0

WRAPPER = """`timescale 1ns/1ps
module power_top;
  waterbuck_mcp_tb tb ();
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
foreach vt {{LVT SLVT RVT}} {{
  foreach group {{AO INVBUF OA SIMPLE SEQ}} {{
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${{group}}_${{vt}}_TT_nldm_2*.lib*]] 0]
  }}
}}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_def {def_file}
read_sdc {sdc}
source $platform/setRC.tcl
{parasitics}
{runs}
"""

RUN_TCL = """puts "POWER RUN {name}"
read_saif -scope power_top/tb/dut {saif}
report_activity_annotation
report_power -digits 6
puts "POWER END {name}"
"""


def run_logged(command, log, timeout, cwd=None):
    try:
        with log.open("w") as out:
            return subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd).returncode
    except subprocess.TimeoutExpired:
        return None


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


def parse_power(text, name):
    block = re.search(rf"^POWER RUN {name}$(.*?)^POWER END {name}$", text, re.M | re.S)
    if not block:
        return None
    body = block.group(1)
    groups = {}
    for match in re.finditer(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)",
                             body, re.M):
        groups[match.group(1)] = [float(value) for value in match.groups()[1:]]
    annotated = re.search(r"^saif\s+(\d+)", body, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)", body, re.M)
    if "Total" not in groups or not annotated or not unannotated:
        return None
    return {"groups": groups, "annotated": int(annotated.group(1)), "unannotated": int(unannotated.group(1))}


def main():
    parser = argparse.ArgumentParser(description="Standard-cell power of the idle run against the sustained workload, from the netlist's own activity.")
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("--def", dest="def_file", type=pathlib.Path, required=True)
    parser.add_argument("--models", type=pathlib.Path, nargs="+", required=True)
    parser.add_argument("--sdc", type=pathlib.Path, required=True)
    parser.add_argument("--platform", type=pathlib.Path, required=True)
    parser.add_argument("--spef", type=pathlib.Path, help="typical-corner parasitics; else estimated from placement")
    parser.add_argument("--bench", type=pathlib.Path, default=pathlib.Path("tb/waterbuck_mcp_tb.sv"))
    parser.add_argument("--design", type=pathlib.Path, default=pathlib.Path("design.json"))
    parser.add_argument("--work", type=pathlib.Path, default=pathlib.Path("build/checks/idle_ratio"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--limit", type=float, default=LIMIT_PCT)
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
    period_ns = json.loads(args.design.read_text())["clocks"][0]["period_ns"]
    work = args.work.resolve()
    work.mkdir(parents=True, exist_ok=True)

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
    wrapper.write_text(WRAPPER)
    sources = [*args.models, stubs, args.netlist, args.bench, wrapper]
    build = work / "obj"
    binary = build / "power_sim"
    digest = hashlib.sha256()
    for path in sources:
        digest.update(path.read_bytes())
    stamp = build / "inputs.sha"
    if not (binary.is_file() and stamp.is_file() and stamp.read_text() == digest.hexdigest()):
        command = ["verilator", "--binary", "--timing", "-j", str(args.threads), "--top-module", "power_top",
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "--trace-saif", "--trace-underscore",
                   "-Mdir", str(build), "-o", "power_sim", *map(str, sources)]
        status = run_logged(command, work / "build.log", args.timeout)
        if status != 0:
            stop(f"netlist bench build failed (exit {status}), see {work / 'build.log'}")
        stamp.write_text(digest.hexdigest())

    # ACTIVITY
    # Each run goes once to find its window and once more to dump it as SAIF.
    saifs = {}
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
        window_saif(raw, saifs[name], float(start), float(end))
        raw.unlink()
    if len(saifs) != len(RUNS):
        stop("activity missing for " + ", ".join(name for name in RUNS if name not in saifs))

    # POWER AT THE TYPICAL CORNER
    if args.spef:
        parasitics = f"read_spef {args.spef.resolve()}"
        print(f"note: parasitics from {args.spef}")
    else:
        parasitics = "estimate_parasitics -placement"
        print("note: parasitics estimated from placement, no SPEF given")
    script = work / "power.tcl"
    script.write_text(POWER_TCL.format(
        platform=args.platform.resolve(), def_file=args.def_file.resolve(), sdc=args.sdc.resolve(),
        parasitics=parasitics,
        runs="".join(RUN_TCL.format(name=name, saif=saifs[name]) for name in RUNS)))
    log = work / "power.log"
    status = run_logged(["openroad", "-threads", str(args.threads), "-no_init", "-no_splash", "-exit", str(script)],
                        log, args.timeout)
    text = log.read_text()
    if status != 0:
        stop(f"power analysis failed (exit {status}), see {log}")

    # RESULTS
    # Macros and pads are taken off the total, which leaves the standard cells.
    cell_mw = {}
    for name in RUNS:
        result = parse_power(text, name)
        if result is None:
            item(False, f"{name}: no power report in {log}")
            continue
        groups = result["groups"]
        pins = result["annotated"] + result["unannotated"]
        share = 100.0 * result["annotated"] / pins if pins else 0.0
        item(share >= MIN_ANNOTATED_PCT,
             f"{name}: activity on {result['annotated']} of {pins} pins ({share:.1f}%, at least {MIN_ANNOTATED_PCT:g}%)")
        total = groups["Total"][3] * 1e3
        macro = groups.get("Macro", [0, 0, 0, 0])[3] * 1e3
        pad = groups.get("Pad", [0, 0, 0, 0])[3] * 1e3
        cell_mw[name] = total - macro - pad
        print(f"FIGURE {name}_cell_power_mw {cell_mw[name]:.4f}")
        print(f"    {name}: total {total:.4f} mW, macros {macro:.4f} mW, standard cells {cell_mw[name]:.4f} mW "
              f"(sequential {groups['Sequential'][3] * 1e3:.4f}, combinational {groups['Combinational'][3] * 1e3:.4f}, "
              f"clock {groups['Clock'][3] * 1e3:.4f})")
    if len(cell_mw) == len(RUNS) and cell_mw["workload"] > 0:
        ratio = 100.0 * cell_mw["idle"] / cell_mw["workload"]
        print(f"FIGURE idle_ratio_pct {ratio:.2f}")
        item(ratio <= args.limit, f"idle standard-cell power {ratio:.2f}% of the workload's, limit {args.limit:g}%")
    else:
        item(False, "idle ratio: a run's power is missing or the workload's is zero")

    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
