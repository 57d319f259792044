#!/usr/bin/env python3

import argparse
import os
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
MACRO_LIBS = ["fakeram_256x128.lib", "fakeram7_256x32.lib"]
GROUPS = {
    "reg2reg": "register to register",
    "in2reg": "input to register",
    "reg2out": "register to output",
    "gate": "clock-gate enable",
}
PATH_COUNT = 5
# The registers that close the two tap selects the plan names as at risk: H1 over the
# reference segment (two segments at three lanes) and V1's window select. The patterns
# hold at both levels, and the unread two-lane units of the derivative are not in its netlist.
STAGES = {
    "H1": "*g_hlane*.u_hfilter.*g_tap*.sample_q* *g_hlane*.u_hfilter.*g_tap*.coefficient_q*",
    "V1": "*u_vwindow.*taps*",
}

# TIMING SESSION
# The session times the layout as sign-off does: parasitics read before the constraints,
# whose port budgets ask for clock arrivals, and again after them, on-chip variation,
# propagated clocks, and gating and recovery checks enabled.
SESSION = r"""
foreach lef {@LEFS@} { read_lef $lef }
foreach vt {LVT SLVT RVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set found [lsort [glob -nocomplain @LIB_DIR@/asap7sc7p5t_${group}_${vt}_@CORNER@_nldm_2*.lib*]]
    if {![llength $found]} { error "no Liberty view of $group $vt at @CORNER@" }
    read_liberty [lindex $found 0]
  }
}
foreach lib {@MACRO_LIBS@} { read_liberty @LIB_DIR@/$lib }
read_def @DEF@
read_spef @SPEF@
set ::clock_tree_built 1
cd @ROOT@
read_sdc @SDC@
set_operating_conditions -analysis_type on_chip_variation
sta::set_gated_clk_checks_enabled 1
sta::set_recovery_removal_checks_enabled 1
read_spef @SPEF@

# Outputs that drive no load (unused adder and SRAM bits) have no parasitics, and only
# a driver with loads counts as missing.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} { error "cannot read the parasitic annotation" }
set missing 0
foreach line [lrange [split $annotation \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    if {![llength [get_ports -quiet $name]]} { error "cannot find the unannotated driver $name" }
    puts "UNANNOTATED $name"
    incr missing
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    puts "UNANNOTATED $name"
    incr missing
  }
}
puts "ANNOTATION $listed $missing"

proc ps {seconds} { format %.1f [expr {$seconds * 1e12}] }
proc ui {value} { format %.1f $value }
proc cell_of {pin} {
  if {[$pin is_top_level_port]} { return port }
  return [get_property [get_cells -of_objects $pin] ref_name]
}
proc location {pin} {
  if {[$pin is_top_level_port]} {
    set box [[[ord::get_db_block] findBTerm [get_full_name $pin]] getBBox]
    return [list [$box xCenter] [$box yCenter]]
  }
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
  return [list $x $y]
}
# Arrival at the clock pin of the launching register, late for setup and early for hold.
proc launch_of {start side} {
  if {[$start is_top_level_port]} { return 0.0 }
  foreach pin [get_pins -of_objects [get_cells -of_objects $start]] {
    if {[sta::is_clock $pin]} { return [ui [get_property $pin arrival_${side}_rise]] }
  }
  error "no clock pin on the cell of [get_full_name $start]"
}
proc clock_name {clock} { expr {$clock eq "NULL" || $clock eq "" ? "-" : [get_name $clock]} }

# One line for the path end, then one for every point of its data path. The launch is
# read only after every path end of a search is described, because reading an arrival
# frees the path ends of that search.
proc describe_path {section group path_end} {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  # A setup check captures one period after the edge.
  set edge [$path_end target_clk_edge]
  set edge_time [expr {$edge eq "NULL" ? "-" : [$edge time]}]
  if {$edge ne "NULL" && $section ne "hold"} {
    set edge_time [expr {$edge_time + [[$path_end target_clk] period]}]
  }
  set lines [list [join [list PATH $section $group [ui [get_property $path_end slack]] @LAUNCH@ \
    [ps [$path_end target_clk_delay]] [ps [$path_end margin]] [ps [$path_end data_arrival_time]] \
    [ps [$path_end data_required_time]] [$path_end check_role] \
    [clock_name [get_property $path_end startpoint_clock]] [clock_name [get_property $path_end endpoint_clock]] \
    [cell_of $start] [cell_of $end] $edge_time [get_full_name $start] [get_full_name $end]] \t]]
  foreach point [get_property $path_end points] {
    if {$point eq "NULL"} continue
    set pin [get_property $point pin]
    set net [get_nets -quiet -of_objects $pin]
    set net_name [expr {[llength $net] && $net ne "NULL" ? [get_full_name $net] : "-"}]
    lappend lines [join [list POINT [ui [get_property $point arrival]] [sta::pin_direction $pin] [cell_of $pin] \
      {*}[location $pin] $net_name [get_full_name $pin]] \t]
  }
  return [list $start [expr {$section eq "hold" ? "min" : "max"}] $lines]
}
proc emit_paths {described} {
  foreach path $described {
    lassign $path start side lines
    set launch [launch_of $start $side]
    puts [string map [list @LAUNCH@ $launch] [join $lines \n]]
  }
}

proc gate_cell {pin} { expr {![$pin is_top_level_port] && [string match ICG* [cell_of $pin]]} }
proc classify {start end} {
  if {[gate_cell $end]} { return gate }
  set from_port [$start is_top_level_port]
  set to_port [$end is_top_level_port]
  if {$from_port && $to_port} { return in2out }
  if {$from_port} { return in2reg }
  if {$to_port} { return reg2out }
  return reg2reg
}

# Every query asks for more than five ends, because one of another group can come first.
# The worst paths into one pipeline stage's registers, one for each end: into any of their
# pins (the group STAGE) and into their functional D pins alone (STAGE.D).
proc worst_into {section stage patterns} {
  set cells [get_cells $patterns]
  if {![llength $cells]} { error "no register of stage $stage matches $patterns" }
  set d_pins [get_pins -of_objects $cells -filter "lib_pin_name == D"]
  if {![llength $d_pins]} { error "no D pin on the registers of stage $stage" }
  set side [expr {$section eq "hold" ? "min" : "max"}]
  foreach {group ends} [list $stage $cells $stage.D $d_pins] {
    set kept {}
    foreach path_end [find_timing_paths -path_delay $side -to $ends -group_path_count @COUNT@ -endpoint_path_count 1 -sort_by_slack] {
      lappend kept [list [get_property $path_end slack] $path_end]
    }
    set described {}
    foreach row [lrange [lsort -real -index 0 $kept] 0 @COUNT@-1] { lappend described [describe_path $section $group [lindex $row 1]] }
    emit_paths $described
    puts "FOUND $section $group [llength $described]"
  }
  puts "CELLS $stage [llength $cells]"
}

proc worst_of {section wanted query} {
  set kept {}
  foreach path_end [find_timing_paths {*}$query -group_path_count 400 -endpoint_path_count 1 -sort_by_slack] {
    set group [classify [get_property $path_end startpoint] [get_property $path_end endpoint]]
    if {$group eq $wanted} { lappend kept [list [get_property $path_end slack] $path_end] }
  }
  set described {}
  foreach row [lrange [lsort -real -index 0 $kept] 0 @COUNT@-1] { lappend described [describe_path $section $wanted [lindex $row 1]] }
  emit_paths $described
  puts "FOUND $section $wanted [llength $kept]"
}

set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
set enables {}
foreach gate $gates {
  foreach pin [get_pins -of_objects $gate] {
    if {[get_property $pin lib_pin_name] eq "ENA"} { lappend enables $pin }
  }
}
puts "GATES [llength $gates] [llength $enables]"

if {"@ROLE@" eq "slow"} {
  # SETUP GROUPS
  worst_of setup reg2reg [list -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins]]
  worst_of setup in2reg [list -path_delay max -from [all_inputs -no_clocks]]
  worst_of setup reg2out [list -path_delay max -to [all_outputs]]
  worst_of setup gate [list -path_delay max -to $enables]
  foreach {stage patterns} {@STAGES@} { worst_into setup $stage $patterns }

  # STALL PATH
  # From the stall flop to the enable of every root clock gate.
  set stall [get_cells @STALL@]
  if {[llength $stall] != 1} { error "[llength $stall] cells match the stall flop @STALL@" }
  set roots [get_cells @ROOTS@]
  if {![llength $roots]} { error "no root clock gate matches @ROOTS@" }
  foreach root $roots {
    set pin [get_pins -of_objects $root -filter "lib_pin_name == ENA"]
    set found [find_timing_paths -path_delay max -from $stall -to $pin -group_path_count 1 -endpoint_path_count 1]
    if {![llength $found]} { error "no path from the stall flop to [get_full_name $pin]" }
    emit_paths [list [describe_path stall root [lindex $found 0]]]
  }
} else {
  # HOLD
  set kept {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count @COUNT@ -endpoint_path_count 1 -sort_by_slack] {
    lappend kept [list [get_property $path_end slack] $path_end]
  }
  set described {}
  foreach row [lrange [lsort -real -index 0 $kept] 0 @COUNT@-1] {
    set path_end [lindex $row 1]
    lappend described [describe_path hold [classify [get_property $path_end startpoint] [get_property $path_end endpoint]] $path_end]
  }
  emit_paths $described
  puts "FOUND hold all [llength $kept]"
  foreach {stage patterns} {@STAGES@} { worst_into hold $stage $patterns }
}

puts "WORST max [ps [sta::worst_slack_cmd max]]"
puts "WORST min [ps [sta::worst_slack_cmd min]]"
puts "MEAN clk [mean_clock_arrival clk]"
puts "SESSION END"
"""


def run_session(args, corner, role):
    platform = os.path.abspath(args.platform)
    lib_dir = os.path.join(platform, "lib/NLDM")
    values = {
        "@LEFS@": " ".join(os.path.join(platform, lef) for lef in LEFS),
        "@LIB_DIR@": lib_dir,
        "@MACRO_LIBS@": " ".join(MACRO_LIBS),
        "@CORNER@": corner,
        "@ROLE@": role,
        "@DEF@": os.path.abspath(args.def_file),
        "@SPEF@": os.path.abspath(args.spef),
        "@ROOT@": os.path.abspath(args.root),
        "@SDC@": os.path.abspath(args.sdc),
        "@COUNT@": str(PATH_COUNT),
        "@STAGES@": " ".join("{%s} {%s}" % (stage, patterns) for stage, patterns in args.stages.items()),
        "@STALL@": "{" + args.stall_flop + "}",
        "@ROOTS@": "{" + args.root_gates + "}",
    }
    text = SESSION
    for key, value in values.items():
        text = text.replace(key, value)
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(text)
    log_path = os.path.join(args.work, f"paths_{corner}.log")
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(["openroad", "-threads", str(args.threads), "-no_init", "-no_splash", "-exit",
                                     script.name], stdout=log, stderr=subprocess.STDOUT, text=True,
                                    timeout=args.timeout)
    except subprocess.TimeoutExpired:
        sys.exit(f"the timing session at {corner} ran past {args.timeout} s, see {log_path}")
    finally:
        os.unlink(script.name)
    with open(log_path) as log:
        lines = log.read().splitlines()
    if result.returncode != 0 or "SESSION END" not in lines:
        sys.stderr.write("\n".join(lines[-40:]) + "\n")
        sys.exit(f"the timing session at {corner} failed (exit {result.returncode}), see {log_path}")
    session = parse_session(lines, corner)
    # An input port's delay counts from the mean clock arrival, which stands for its launch.
    if "mean" not in session:
        sys.exit(f"no mean clock arrival read at {corner}")
    for path in session["paths"]:
        if path["start_cell"] == "port":
            path["launch"] = session["mean"]
    return session


def parse_session(lines, corner):
    session = {"paths": [], "found": {}, "worst": {}, "annotation": None, "gates": None, "cells": {}}
    for line in lines:
        word = line.split("\t")[0].split(" ")[0]
        if word == "PATH":
            fields = line.split("\t")
            if len(fields) != 17:
                sys.exit(f"unparsed path line at {corner}: {line}")
            keys = ["section", "group", "slack", "launch", "capture", "margin", "arrival", "required", "role",
                    "start_clock", "end_clock", "start_cell", "end_cell", "edge", "start", "end"]
            path = dict(zip(keys, fields[1:]))
            for key in ["slack", "launch", "capture", "margin", "arrival", "required"]:
                path[key] = float(path[key])
            # The clock edge comes in seconds. A path without a capture clock has none.
            if path["edge"] != "-":
                edge = float(path["edge"])
                path["edge"] = edge * 1e12 if abs(edge) < 1e-6 else edge
            else:
                path["edge"] = None
            if path["edge"] is not None:
                if "hold" in path["role"]:
                    path["credit"] = path["edge"] + path["capture"] + path["margin"] - path["required"]
                else:
                    path["credit"] = path["required"] - path["edge"] - path["capture"] + path["margin"]
            else:
                path["credit"] = None
            path["points"] = []
            session["paths"].append(path)
        elif word == "POINT":
            fields = line.split("\t")
            if len(fields) != 8 or not session["paths"]:
                sys.exit(f"unparsed point line at {corner}: {line}")
            _, arrival, direction, cell, x, y, net, pin = fields
            session["paths"][-1]["points"].append({
                "arrival": float(arrival), "direction": direction, "cell": cell,
                "x": int(x) / 1000.0, "y": int(y) / 1000.0, "net": net, "pin": pin})
        elif word == "FOUND":
            _, section, group, count = line.split()
            session["found"][(section, group)] = int(count)
        elif word == "WORST":
            _, side, value = line.split()
            session["worst"][side] = float(value)
        elif word == "MEAN":
            value = float(line.split()[2])
            session["mean"] = value * 1e12 if value < 1e-6 else value
        elif word == "ANNOTATION":
            session["annotation"] = int(line.split()[2])
        elif word == "CELLS":
            _, stage, count = line.split()
            session["cells"][stage] = int(count)
        elif word == "GATES":
            session["gates"] = [int(value) for value in line.split()[1:]]
    return session


# PATH ANALYSIS
# The data path is cut into the launch arc (clock to output, or the port's outside delay),
# the cells after it and the wires between them.
def breakdown(path):
    points = path["points"]
    start_delay = points[0]["arrival"] - path["launch"]
    cells = wires = 0.0
    longest = (0.0, 0.0, "-")
    levels = 0
    for before, after in zip(points, points[1:]):
        step = after["arrival"] - before["arrival"]
        if before["direction"] == "output" or before["cell"] == "port":
            wires += step
            length = abs(after["x"] - before["x"]) + abs(after["y"] - before["y"])
            if step > longest[0]:
                longest = (step, length, before["net"])
        else:
            cells += step
            levels += 1
    return {"start": start_delay, "cells": cells, "wires": wires, "levels": levels, "longest": longest,
            "skew": path["capture"] - path["launch"]}


def is_macro(cell):
    return cell.startswith("fakeram")


def setup_limit(path, parts):
    wire_delay, wire_length, _ = parts["longest"]
    if is_macro(path["start_cell"]):
        return f"SRAM clock to output, {parts['start']:.0f} ps"
    if path["start_cell"] == "port":
        return f"port budget, input {parts['start']:.0f} ps after the mean clock"
    if path["end_cell"] == "port":
        return f"port budget, {path['margin']:.0f} ps outside"
    if path["group"] in ("gate", "root") and parts["skew"] < -20:
        return f"gate clock {-parts['skew']:.0f} ps early"
    if is_macro(path["end_cell"]) and path["margin"] > 40:
        return f"SRAM input setup, {path['margin']:.0f} ps"
    if wire_delay > 30 or wire_length > 40:
        return f"wire of {wire_length:.0f} um, {wire_delay:.0f} ps"
    return f"logic, {parts['levels']} cells in {parts['cells']:.0f} ps"


def hold_limit(path, parts):
    if path["end"].endswith("/SI") and parts["levels"] == 0:
        return f"scan hop to the next flop's SI, capture clock {parts['skew']:.0f} ps late"
    if is_macro(path["end_cell"]):
        return f"hold of the SRAM input, {path['margin']:.0f} ps"
    if path["start_cell"] == "port":
        return "port budget, no delay outside"
    if parts["skew"] > 20:
        return f"capture clock {parts['skew']:.0f} ps late"
    return f"short path, {parts['levels']} cells, hold {path['margin']:.0f} ps"


def short(name, width=58):
    return name if len(name) <= width else "..." + name[-(width - 3):]


def print_paths(title, paths, limit_of, out):
    out.append(title)
    out.append(f"  {'slack':>7} {'launch':>7} {'capture':>7} {'credit':>7} {'start':>6} {'cells':>6} {'wires':>6} "
               f"{'check':>6}  {'startpoint':58} {'endpoint':58} limit")
    for path in paths:
        parts = breakdown(path)
        credit = "-" if path["credit"] is None else f"{path['credit']:.1f}"
        out.append(f"  {path['slack']:7.1f} {path['launch']:7.1f} {path['capture']:7.1f} {credit:>7} {parts['start']:6.1f} "
                   f"{parts['cells']:6.1f} {parts['wires']:6.1f} {path['margin']:6.1f}  "
                   f"{short(path['start']):58} {short(path['end']):58} {limit_of(path, parts)}")
    out.append("")


def main():
    parser = argparse.ArgumentParser(description="Worst setup paths by group at the slow corner, worst hold paths at "
                                                 "the fast corner, and the stall path to the root clock gates.")
    parser.add_argument("build", help="build folder with 6_final.def and 6_final.spef")
    parser.add_argument("--def", dest="def_file", help="layout; default BUILD/6_final.def")
    parser.add_argument("--spef", help="parasitics; default BUILD/6_final.spef")
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--root", default=".", help="project folder, from which the constraints are read")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR",
                        os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")))
    parser.add_argument("--prefix", default="", help="instance prefix of the level's design (u_core. at the derivative)")
    parser.add_argument("--stall-flop", default="u_pred_out.stall_q*", help="pattern below the prefix")
    parser.add_argument("--root-gates", default="u_gate_*.u_icg", help="pattern below the prefix")
    parser.add_argument("--work", help="folder for the session logs; default BUILD/reports")
    parser.add_argument("--out", help="report file; default WORK/paths.rpt")
    parser.add_argument("--stage", action="append", default=[], metavar="NAME=PATTERNS",
                        help="registers of a named stage, in place of the default of that name")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    args.stages = dict(STAGES)
    for entry in args.stage:
        name, _, patterns = entry.partition("=")
        if name not in STAGES or not patterns:
            sys.exit(f"--stage takes H1=PATTERNS or V1=PATTERNS, not {entry}")
        args.stages[name] = patterns
    args.stall_flop = args.prefix + args.stall_flop
    args.root_gates = args.prefix + args.root_gates
    args.def_file = args.def_file or os.path.join(args.build, "6_final.def")
    args.spef = args.spef or os.path.join(args.build, "6_final.spef")
    args.work = args.work or os.path.join(args.build, "reports")
    args.out = args.out or os.path.join(args.work, "paths.rpt")
    for path in [args.def_file, args.spef, args.sdc]:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            sys.exit(f"missing input: {path}")
    os.makedirs(args.work, exist_ok=True)

    slow = run_session(args, "SS", "slow")
    fast = run_session(args, "FF", "fast")

    # COMPLETENESS
    problems = []
    for group in GROUPS:
        count = slow["found"].get(("setup", group))
        if not count:
            problems.append(f"no setup path of the group {group}")
    if fast["found"].get(("hold", "all"), 0) < PATH_COUNT:
        problems.append("fewer than five hold paths")
    for stage in STAGES:
        for session, section in [(slow, "setup"), (fast, "hold")]:
            for group in [stage, stage + ".D"]:
                if not session["found"].get((section, group)):
                    problems.append(f"no {section} path into the registers of {group}")
    for session, corner in [(slow, "SS"), (fast, "FF")]:
        if set(session["worst"]) != {"max", "min"} or session["annotation"] is None or not session["gates"]:
            problems.append(f"the session at {corner} left out a section")
        elif session["annotation"]:
            problems.append(f"{session['annotation']} drivers without parasitics at {corner}")
        for path in session["paths"]:
            if not path["points"]:
                problems.append(f"a path without points at {corner}: {path['end']}")

    # REPORT
    out = [f"layout {os.path.abspath(args.def_file)}", f"parasitics {os.path.abspath(args.spef)}",
           f"constraints {args.sdc}", ""]
    out.append(f"worst setup {slow['worst']['max']:.1f} ps at SS, worst hold {fast['worst']['min']:.1f} ps at FF "
               f"(hold {slow['worst']['min']:.1f} ps at SS, setup {fast['worst']['max']:.1f} ps at FF)")
    out.append(f"clock gates {slow['gates'][0]}, drivers without parasitics {slow['annotation']}")
    out.append("times in ps; launch and capture are the clock arrivals at the two ends, credit the common clock "
               "path's pessimism less the uncertainty, start the launch arc (at an input, its arrival after the mean "
               "clock), check the setup or hold time (at an output, its outside delay)")
    out.append("")
    for group, title in GROUPS.items():
        paths = [path for path in slow["paths"] if path["section"] == "setup" and path["group"] == group]
        found = slow["found"].get(("setup", group), 0)
        print_paths(f"setup at SS, {title} ({found} ends searched)", paths, setup_limit, out)
    stage_groups = set(STAGES) | {stage + ".D" for stage in STAGES}
    holds = [path for path in fast["paths"] if path["section"] == "hold" and path["group"] not in stage_groups]
    print_paths("hold at FF, every group", holds, hold_limit, out)
    for stage in STAGES:
        for session, section, corner, limit_of in [(slow, "setup", "SS", setup_limit), (fast, "hold", "FF", hold_limit)]:
            count = session["cells"].get(stage, 0)
            for group, pins in [(stage, "any pin"), (stage + ".D", "D pins")]:
                paths = [path for path in session["paths"] if path["section"] == section and path["group"] == group]
                print_paths(f"{section} at {corner}, into the {count} registers of {stage}, {pins}", paths, limit_of, out)

    out.append("stall path at SS, stall flop to root gate enables")
    out.append(f"  {'gate':28} {'slack':>7} {'launch':>7} {'capture':>7} {'ahead':>7} {'credit':>7} {'setup':>6} "
               f"{'flop':>6} {'logic':>6} {'wires':>6} {'cells':>5} {'wire um':>8}")
    stalls = [path for path in slow["paths"] if path["section"] == "stall"]
    if not stalls:
        problems.append("no stall path")
    for path in stalls:
        parts = breakdown(path)
        total_wire = sum(abs(after["x"] - before["x"]) + abs(after["y"] - before["y"])
                         for before, after in zip(path["points"], path["points"][1:])
                         if before["direction"] == "output")
        out.append(f"  {path['end'].rsplit('/', 1)[0]:28} {path['slack']:7.1f} {path['launch']:7.1f} "
                   f"{path['capture']:7.1f} {path['launch'] - path['capture']:7.1f} {path['credit']:7.1f} "
                   f"{path['margin']:6.1f} "
                   f"{parts['start']:6.1f} {parts['cells']:6.1f} {parts['wires']:6.1f} {parts['levels']:5d} "
                   f"{total_wire:8.1f}")
    out.append("")

    text = "\n".join(out)
    with open(args.out, "w") as report:
        report.write(text + "\n")
    print(text)
    print(f"report: {args.out}")
    if problems:
        for problem in problems:
            print(f"FAIL {problem}")
        sys.exit(1)


if __name__ == "__main__":
    main()
