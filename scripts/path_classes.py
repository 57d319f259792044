#!/usr/bin/env python3
"""Failing setup endpoints of a layout at SS, counted by path class.

The layout is timed in OpenROAD at the slow corner with the functional constraints: with
placement parasitics where no SPEF is given (ideal clocks before the tree), and with the
given SPEF and propagated clocks after it. Every endpoint whose worst setup path has less
than --below ps of slack is put in one class, the first that matches, in this order:

  stall path       the root clock gates' enables
  clock-gate enable  any other clock gate's enable
  port, EDGE in / out  a path from an input port or to an output port, by the port's edge
  SRAM read data   a path that starts at an SRAM macro's output
  H product tree / V product tree  the tap sums of the horizontal and vertical filters
  H tap select / V window select   the tap registers of H1 and V1
  mask select      the chroma mask's read select
  blend            the compound blend
  control          the queues, FIFOs, counters, the position and the sequencer
  other            anything else

The table gives each class's count, worst slack and the worst path's ends; --paths N adds
the N worst paths of each class.
"""

import argparse
import fnmatch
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

SESSION = r"""
foreach lef {@LEFS@} { read_lef $lef }
foreach vt {LVT SLVT RVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set found [lsort [glob -nocomplain @LIB_DIR@/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]]
    if {![llength $found]} { error "no Liberty view of $group $vt at SS" }
    read_liberty [lindex $found 0]
  }
}
foreach lib {@MACRO_LIBS@} { read_liberty @LIB_DIR@/$lib }
read_def @DEF@
if {"@SPEF@" ne ""} {
  read_spef @SPEF@
  set ::clock_tree_built 1
}
cd @ROOT@
read_sdc @SDC@
source @PLATFORM@/setRC.tcl
if {"@SPEF@" eq ""} {
  estimate_parasitics -placement
} else {
  read_spef @SPEF@
}
# The timer's user unit is the picosecond of the first Liberty view read.
set count 0
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -slack_max @BELOW@ -sort_by_slack] {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set start_kind [expr {[$start is_top_level_port] ? "port" : [get_property [get_cells -of_objects $start] ref_name]}]
  set end_kind [expr {[$end is_top_level_port] ? "port" : [get_property [get_cells -of_objects $end] ref_name]}]
  set points [llength [get_property $path_end points]]
  puts [join [list ENDPOINT [format %.1f [get_property $path_end slack]] \
    [get_full_name $start] $start_kind [get_full_name $end] $end_kind $points] \t]
  incr count
}
puts "ENDPOINTS $count"
"""

WEST = ("ref_",)
NORTH = ("cmd_", "mask_")
EAST = ("pred_",)


def edge_of(port):
    for edge, prefixes in (("west", WEST), ("north", NORTH), ("east", EAST)):
        if port.startswith(prefixes):
            return edge
    return "south"


def classify(start, start_kind, end, end_kind, root_gates):
    end_cell = end.rsplit("/", 1)[0]
    if end_kind.startswith("ICG"):
        if any(fnmatch.fnmatch(end_cell, pattern) for pattern in root_gates):
            return "stall path"
        return "clock-gate enable"
    if start_kind == "port":
        return "port, %s in" % edge_of(start)
    if end_kind == "port":
        return "port, %s out" % edge_of(end)
    if start_kind.startswith("fakeram"):
        return "SRAM read data"
    if "u_tap_sum" in end_cell or "sum_q" in end_cell:
        if "vfilter" in end_cell:
            return "V product tree"
        if "hfilter" in end_cell:
            return "H product tree"
    if "u_hfilter" in end_cell and ("sample_q" in end_cell or "coefficient_q" in end_cell):
        return "H tap select"
    if "u_vwindow" in end_cell and "taps" in end_cell:
        return "V window select"
    if "u_chroma_mask" in end_cell:
        return "mask select"
    if "u_blend" in end_cell:
        return "blend"
    for word in ("fifo", "queue", "pipe_ctrl", "position", "count", "ptr", "pointer", "inbuf", "u_regs"):
        if word in end_cell:
            return "control"
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("def_file")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--spef", default="")
    parser.add_argument("--below", type=float, default=0.0, help="slack in ps under which an endpoint counts")
    parser.add_argument("--root-gates", default="u_core.u_gate_*", help="patterns of the root clock gates")
    parser.add_argument("--paths", type=int, default=0)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--log", default="")
    args = parser.parse_args()

    for path in [args.def_file, args.sdc] + ([args.spef] if args.spef else []):
        if not os.path.isfile(path):
            sys.exit("path_classes: missing %s" % path)
    lib_dir = os.path.join(args.platform, "lib", "NLDM")
    text = (SESSION.replace("@LEFS@", " ".join(os.path.join(args.platform, lef) for lef in LEFS))
            .replace("@LIB_DIR@", lib_dir).replace("@MACRO_LIBS@", " ".join(MACRO_LIBS))
            .replace("@DEF@", os.path.abspath(args.def_file))
            .replace("@SPEF@", os.path.abspath(args.spef) if args.spef else "")
            .replace("@ROOT@", os.getcwd()).replace("@SDC@", os.path.abspath(args.sdc))
            .replace("@PLATFORM@", args.platform).replace("@BELOW@", str(args.below)))
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(text)
    try:
        result = subprocess.run(["openroad", "-threads", str(args.threads), "-no_init", "-no_splash", "-exit",
                                 script.name], capture_output=True, text=True, timeout=3600)
    except subprocess.TimeoutExpired:
        sys.exit("path_classes: the timing session timed out")
    finally:
        os.unlink(script.name)
    output = result.stdout + result.stderr
    if args.log:
        with open(args.log, "w") as log:
            log.write(output)
    if result.returncode != 0:
        sys.stderr.write(output[-3000:])
        sys.exit("path_classes: the timing session exited %d" % result.returncode)

    rows = []
    total = None
    for line in output.splitlines():
        if line.startswith("ENDPOINT\t"):
            fields = line.split("\t")
            if len(fields) != 7:
                sys.exit("path_classes: cannot read %r" % line)
            rows.append((float(fields[1]), fields[2], fields[3], fields[4], fields[5], int(fields[6])))
        elif line.startswith("ENDPOINTS "):
            total = int(line.split()[1])
    if total is None or total != len(rows):
        sys.exit("path_classes: the session gave no complete list of endpoints")

    classes = {}
    for row in rows:
        name = classify(row[1], row[2], row[3], row[4], args.root_gates.split())
        classes.setdefault(name, []).append(row)
    print("endpoints below %+.1f ps at SS: %d" % (args.below, len(rows)))
    print("%-20s %7s %9s  %s" % ("class", "count", "worst ps", "worst path"))
    for name, members in sorted(classes.items(), key=lambda item: min(r[0] for r in item[1])):
        members.sort()
        worst = members[0]
        print("%-20s %7d %9.1f  %s -> %s" % (name, len(members), worst[0], worst[1], worst[3]))
    if args.paths:
        for name, members in sorted(classes.items()):
            print("\n%s:" % name)
            for row in members[:args.paths]:
                print("  %8.1f  %s -> %s (%d points)" % (row[0], row[1], row[3], row[5]))


if __name__ == "__main__":
    main()
