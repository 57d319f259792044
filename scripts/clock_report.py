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
CORNERS = {"slow": "SS", "fast": "FF"}
MODES = {"func": "constraints/func.sdc", "shift": "constraints/shift.sdc"}

# One OpenROAD session for each mode and corner, as sign-off times them. Each clock pin of a
# register or SRAM gives its early and late arrival, and the port registers are the
# registers next to an input or output port.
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
      continue
    }
    lappend rows [list [get_full_name $pin] $early $late]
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
    lassign $row pin early late
    set instance [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set kind [expr {[lsearch -exact -sorted $port_cells $instance] >= 0 ? "port" : "core"}]
    puts "ARRIVAL $name $kind $early $late $pin"
  }
}
"""


def run_session(args, mode, corner):
    platform = os.path.abspath(args.platform)
    if args.spef:
        parasitics = f"read_spef {os.path.abspath(args.spef)}"
    else:
        parasitics = "estimate_parasitics -placement"
    text = (SESSION.replace("@LEFS@", " ".join(os.path.join(platform, lef) for lef in LEFS))
            .replace("@LIB_DIR@", os.path.join(platform, "lib/NLDM"))
            .replace("@CORNER@", CORNERS[corner])
            .replace("@DEF@", os.path.abspath(args.def_file))
            .replace("@SDC@", os.path.abspath(MODES[mode]))
            .replace("@PLATFORM@", platform)
            .replace("@PARASITICS@", parasitics))
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(text)
    try:
        result = subprocess.run(["openroad", "-threads", str(args.threads), "-no_init", "-no_splash", "-exit", script.name],
                                capture_output=True, text=True, timeout=1800)
    finally:
        os.unlink(script.name)
    if result.returncode != 0:
        sys.stderr.write(result.stdout[-3000:] + result.stderr[-3000:])
        sys.exit(f"the timing session of {mode} at {corner} failed")
    arrivals = {}
    for line in result.stdout.splitlines():
        if line.startswith("ARRIVAL "):
            _, clock, kind, early, late, pin = line.split(maxsplit=5)
            arrivals.setdefault(clock, []).append((kind, float(early), float(late), pin))
    if not arrivals:
        sys.exit(f"no clock arrival read in {mode} at {corner}")
    return arrivals


def main():
    parser = argparse.ArgumentParser(description="Insertion delay and skew of every clock, at each mode and corner, "
                                                 "and the spread of the port registers about the mean arrival.")
    parser.add_argument("def_file")
    parser.add_argument("--spef", help="extracted parasitics; without them the wires are estimated from the placement")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR",
                        os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")))
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    header = f"{'mode':6} {'corner':6} {'clock':5} {'pins':>6} {'min':>7} {'mean':>7} {'max':>7} {'skew':>6} {'ports':>6} {'port lo':>8} {'port hi':>8}"
    print(header)
    # A report only: the sign-off command's clock check judges the port registers' spread.
    for mode in MODES:
        for corner in CORNERS:
            for clock, rows in sorted(run_session(args, mode, corner).items()):
                early = [row[1] for row in rows]
                late = [row[2] for row in rows]
                mean = sum((row[1] + row[2]) / 2 for row in rows) / len(rows)
                ports = [row for row in rows if row[0] == "port"]
                low = min((row[1] - mean for row in ports), default=0.0)
                high = max((row[2] - mean for row in ports), default=0.0)
                print(f"{mode:6} {corner:6} {clock:5} {len(rows):6d} {min(early):7.1f} {mean:7.1f} {max(late):7.1f} "
                      f"{max(late) - min(early):6.1f} {len(ports):6d} {low:8.1f} {high:8.1f}")


if __name__ == "__main__":
    main()
