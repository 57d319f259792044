#!/usr/bin/env python3

import argparse
import os
import re
import subprocess
import sys
import tempfile

LEFS = [
    "lef/asap7_tech_1x_201209.lef",
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "lef/fakeram_256x128.lef",
    "lef/fakeram7_256x32.lef",
]
CORNERS = {"slow": "SS", "fast": "FF"}
MODES = {"func": "constraints/func.sdc", "shift": "constraints/shift.sdc"}

# One OpenROAD session for each mode and corner, as sign-off times them. Each clock pin of a
# register or SRAM gives its early and late arrival, and the port registers are the
# registers next to an input or output port. report_clock_skew then gives each clock's worst
# launch and capture pair.
SESSION = r"""
foreach lef {@LEFS@} { read_lef $lef }
foreach vt {LVT SLVT RVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob @LIB_DIR@/asap7sc7p5t_${group}_${vt}_@CORNER@_nldm_2*.lib*]] 0]
  }
}
read_liberty @LIB_DIR@/fakeram_256x128.lib
read_liberty @LIB_DIR@/fakeram7_256x32.lib
read_def @DEF@
set ::clock_tree_built 1
read_sdc @SDC@
source @PLATFORM@/setRC.tcl
@PARASITICS@

proc pin_arrivals {pins} {
  set rows {}
  foreach pin $pins {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} {
      puts "UNTIMED [get_full_name $pin]"
      continue
    }
    set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
    lappend rows [list [get_full_name $pin] [expr {[$master isBlock] ? "sram" : "reg"}] $early $late]
  }
  return $rows
}

set port_cells {}
foreach path_end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 100000 \
                    -endpoint_path_count 1] {
  set cell [get_cells -quiet -of_objects [get_property $path_end endpoint]]
  if {$cell ne ""} {
    lappend port_cells [get_full_name $cell]
  }
}
foreach path_end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  set cell [get_cells -quiet -of_objects [get_property $path_end startpoint]]
  if {$cell ne ""} {
    lappend port_cells [get_full_name $cell]
  }
}
set port_cells [lsort -unique $port_cells]

foreach clock [get_clocks *] {
  set name [get_name $clock]
  set pins [all_registers -clock $clock -clock_pins]
  foreach row [pin_arrivals $pins] {
    lassign $row pin cell early late
    set instance [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set kind [expr {[lsearch -exact -sorted $port_cells $instance] >= 0 ? "port" : "core"}]
    puts "ARRIVAL $name $kind $cell $early $late $pin"
  }
}

# Worst pair of each clock
foreach check {setup hold} {
  sta::redirect_string_begin
  set failed [catch {report_clock_skew -$check} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error "report_clock_skew -$check: $message"
  }
  puts "SKEW BEGIN $check"
  puts $text
  puts "SKEW END $check"
}
"""


def session_text(args, mode, corner):
    platform = os.path.abspath(args.platform)
    if args.spef:
        parasitics = f"read_spef {os.path.abspath(args.spef)}"
    else:
        parasitics = "estimate_parasitics -placement"
    return (SESSION.replace("@LEFS@", " ".join(os.path.join(platform, lef) for lef in LEFS))
            .replace("@LIB_DIR@", os.path.join(platform, "lib/NLDM"))
            .replace("@CORNER@", CORNERS[corner])
            .replace("@DEF@", os.path.abspath(args.def_file))
            .replace("@SDC@", os.path.abspath(args.sdc_func if mode == "func" else MODES[mode]))
            .replace("@PLATFORM@", platform)
            .replace("@PARASITICS@", parasitics))


def run_session(args, mode, corner):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(session_text(args, mode, corner))
    try:
        result = subprocess.run(["openroad", "-threads", str(args.threads), "-no_init", "-no_splash", "-exit", script.name],
                                capture_output=True, text=True, timeout=1800)
    finally:
        os.unlink(script.name)
    if result.returncode != 0 or "[ERROR" in result.stdout:
        sys.stderr.write(result.stdout[-3000:] + result.stderr[-3000:])
        sys.exit(f"the timing session of {mode} at {corner} failed")
    return parse_session(result.stdout, f"{mode} at {CORNERS[corner]}")


SKEW_TERM = re.compile(r"^\s*(-?\d+\.\d+) (source latency|target latency|clock uncertainty|CRPR|setup skew|hold skew)"
                       r"(?: (\S+) ([\^v]))?$")


def parse_skew(lines, check, where):
    def fail(message):
        sys.exit(f"report_clock_skew -{check} in {where}: {message}")

    pairs = {}
    clock = None
    for line in lines:
        if not line.strip() or re.fullmatch(r"-+", line.strip()):
            continue
        match = re.fullmatch(r"Clock (\S+)", line.strip())
        if match:
            if clock is not None:
                fail(f"clock {clock} has no {check} skew line")
            clock = match.group(1)
            if clock in pairs:
                fail(f"clock {clock} is reported twice")
            pairs[clock] = {"clock uncertainty": 0.0, "CRPR": 0.0}
            seen = set()
            continue
        match = SKEW_TERM.match(line)
        if not match or clock is None:
            fail(f"unparsed line: {line}")
        value, term, pin, _ = match.groups()
        wrong_check = term.endswith("skew") and term != f"{check} skew"
        if (pin is not None) != term.endswith("latency") or term in seen or wrong_check:
            fail(f"unparsed line: {line}")
        seen.add(term)
        row = pairs[clock]
        if pin is not None:
            row[term.split()[0] + " pin"] = pin
        if not term.endswith("skew"):
            row[term] = float(value)
            continue

        # The printed terms add up to the skew, to within their rounding.
        row["skew"] = float(value)
        for key in ("source latency", "target latency"):
            if key not in seen:
                fail(f"clock {clock} has no {key} line")
        total = row["source latency"] + row["target latency"] + row["clock uncertainty"] + row["CRPR"]
        if abs(total - row["skew"]) > 0.03:
            fail(f"the terms of clock {clock} add up to {total:.2f}, not {row['skew']:.2f}")
        clock = None
    if clock is not None:
        fail(f"clock {clock} has no {check} skew line")
    return pairs


def parse_session(output, where):
    arrivals = {}
    untimed = []
    sections = {}
    section = None
    for line in output.splitlines():
        if section is not None:
            if line == f"SKEW END {section}":
                section = None
            else:
                sections[section].append(line)
            continue
        if line.startswith("SKEW BEGIN "):
            section = line.split()[2]
            if section not in ("setup", "hold") or section in sections:
                sys.exit(f"unparsed line in {where}: {line}")
            sections[section] = []
        elif line.startswith("ARRIVAL "):
            fields = line.split(maxsplit=6)
            if len(fields) != 7 or fields[2] not in ("port", "core") or fields[3] not in ("reg", "sram"):
                sys.exit(f"unparsed line in {where}: {line}")
            _, clock, kind, cell, early, late, pin = fields
            try:
                arrivals.setdefault(clock, []).append((kind, cell, float(early), float(late), pin))
            except ValueError:
                sys.exit(f"unparsed line in {where}: {line}")
        elif line.startswith("UNTIMED "):
            untimed.append(line.split()[1])
    if section is not None:
        sys.exit(f"the report_clock_skew -{section} section of {where} has no end")
    if not arrivals:
        sys.exit(f"no clock arrival read in {where}")
    if untimed:
        sys.exit(f"{len(untimed)} clock pins have no arrival in {where}, such as {untimed[0]}")
    skews = {}
    for check in ("setup", "hold"):
        if check not in sections:
            sys.exit(f"no report_clock_skew -{check} section in {where}")
        pairs = parse_skew(sections[check], check, where)
        if set(pairs) != set(arrivals):
            sys.exit(f"report_clock_skew -{check} in {where} gives clocks {sorted(pairs)}, "
                     f"the arrivals give {sorted(arrivals)}")
        skews[check] = pairs
    return arrivals, skews


def arrival_row(mode, corner, clock, label, rows):
    early = [row[2] for row in rows]
    late = [row[3] for row in rows]
    mean = sum((row[2] + row[3]) / 2 for row in rows) / len(rows)
    ports = [row for row in rows if row[0] == "port"]
    low = min((row[2] - mean for row in ports), default=0.0)
    high = max((row[3] - mean for row in ports), default=0.0)
    return (f"{mode:6} {corner:6} {clock:5} {label:9} {len(rows):6d} {min(early):7.1f} {mean:7.1f} {max(late):7.1f} "
            f"{max(late) - min(early):6.1f} {max(late) - min(late):6.1f} {max(early) - min(early):6.1f} "
            f"{len(ports):6d} {low:8.1f} {high:8.1f}")


def main():
    parser = argparse.ArgumentParser(description="Insertion delay and skew of every clock, at each mode and corner, "
                                                 "and the spread of the port registers about the mean arrival.")
    parser.add_argument("def_file")
    parser.add_argument("--spef", help="extracted parasitics; without them the wires are estimated from the placement")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR",
                        os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--sdc-func", default=MODES["func"], help="functional constraints of the level")
    args = parser.parse_args()

    print("Clock arrivals at the clock pins (ps). A clock with SRAM clock pins gets a second row, registers,\n"
          "which leaves those pins out. Spare flops have no clock and are not counted.\n"
          "  skew     latest late arrival less earliest early arrival, so it counts each pin's own derate and\n"
          "           the common path's pessimism\n"
          "  late     spread of the late arrivals, every pin timed with the late delays\n"
          "  early    spread of the early arrivals, every pin timed with the early delays\n"
          "  port lo  earliest early and latest late arrival of the port registers against the mean\n"
          "  port hi\n")
    print(f"{'mode':6} {'corner':6} {'clock':5} {'pins':9} {'count':>6} {'min':>7} {'mean':>7} {'max':>7} {'skew':>6} "
          f"{'late':>6} {'early':>6} {'ports':>6} {'port lo':>8} {'port hi':>8}")
    # A report only: the sign-off command's clock check judges the port registers' spread.
    worst = []
    for mode in MODES:
        for corner in CORNERS:
            arrivals, skews = run_session(args, mode, corner)
            for clock, rows in sorted(arrivals.items()):
                print(arrival_row(mode, CORNERS[corner], clock, "all", rows))
                registers = [row for row in rows if row[1] == "reg"]
                if registers and len(registers) < len(rows):
                    print(arrival_row(mode, CORNERS[corner], clock, "registers", registers))
                for check in ("setup", "hold"):
                    worst.append((mode, CORNERS[corner], clock, check, skews[check][clock]))

    # WORST PAIRS
    print("\nWorst launch and capture pair of each clock (report_clock_skew, ps). The command removes the\n"
          "common path's pessimism (CRPR) and includes the clock uncertainty. It takes every pair with a\n"
          "path between them, so a pair can end at a clock gate's enable check or an SRAM pin. Note that\n"
          "the hold rows subtract the CRPR term as the setup rows do, while the hold check of the same pair\n"
          "adds it back, so that pair as timed lies 2 x CRPR above the hold figure.\n")
    print(f"{'mode':6} {'corner':6} {'clock':5} {'check':5} {'skew':>7} {'launch':>7} {'capture':>7} "
          f"{'uncert':>7} {'CRPR':>7}  launch pin -> capture pin")
    for mode, corner, clock, check, pair in worst:
        print(f"{mode:6} {corner:6} {clock:5} {check:5} {pair['skew']:7.2f} {pair['source latency']:7.2f} "
              f"{-pair['target latency']:7.2f} {pair['clock uncertainty']:7.2f} {pair['CRPR']:7.2f}  "
              f"{pair['source pin']} -> {pair['target pin']}")


if __name__ == "__main__":
    main()
