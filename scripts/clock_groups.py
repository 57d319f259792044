#!/usr/bin/env python3
"""Clock arrivals of the core clock by group, with the tree's depth in each group.

Every clock pin of a register or SRAM on the clock is traced back through the clock network
to the clock port. Each pin is put in one group by what stands above it:

- ``free``: no clock gate above it (input buffers, command queue, output buffer, stall
  flop, synchronizers); ``free +N``: below N clock gates that synthesis added on the free
  clock;
- ``<root gate> +N``: below that root gate, with N clock gates that synthesis added between
  the root gate and the pin (0: straight on the root gate's net);
- ``<root gate> SRAM``: an SRAM clock pin below that root gate.

Two more rows overlap these groups: the port registers (next to an input or output port)
and the stall flop. For each group the report gives the pins, the earliest early arrival,
the mean of early and late arrival, the latest late arrival, their spread, the spread of
the late arrivals alone (the tree's own spread, with no early-late difference in it), and
the number of buffers and inverters on the way from the port (min and max). The last column gives the
mean arrival without the derate (early over 0.95 and late over 1.05, averaged).

Each SRAM's clock pin is then set against the registers that write it (the start points of
its data, address and control inputs, up to four paths to each): their mean arrivals and
the SRAM's offset.

Last comes the stall path: the worst setup slack from the stall flop to a root gate's enable.

Spare flops have no clock and are not counted. The clock report's skew is the spread over
every pin of the clock; the rows here split it.
"""

import argparse
import os
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from clock_report import CORNERS, LEFS, MODES  # noqa: E402

TRACE = r"""
set block [ord::get_db_block]
set stall_pattern {@STALL@}
# Walk from a clock pin's net to the clock port. Each step gives the driving instance's kind:
# B for a buffer or inverter, G:name for a clock gate.
proc clock_chain {net} {
  global chain_memo
  set name [$net getName]
  if {[info exists chain_memo($name)]} {
    return $chain_memo($name)
  }
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      break
    }
  }
  if {$driver eq "NULL"} {
    set chain {}
  } else {
    set master [[$driver getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      set step B
      set in [$driver findITerm A]
    } elseif {[regexp {^ICG} $master]} {
      set step "G:[$driver getName]"
      set in [$driver findITerm CLK]
    } else {
      error "clock net $name is driven by [$driver getName] ($master), which the trace does not know"
    }
    set upper [$in getNet]
    if {$upper eq "NULL"} {
      error "the clock input of [$driver getName] is not connected"
    }
    set chain [concat [clock_chain $upper] [list $step]]
  }
  set chain_memo($name) $chain
  return $chain
}

foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  set full [get_full_name $pin]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq ""} {
    error "no arrival at $full"
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    error "no instance pin for $full"
  }
  set inst [$iterm getInst]
  set net [$iterm getNet]
  set chain [clock_chain $net]
  set buffers 0
  set gates {}
  foreach step $chain {
    if {$step eq "B"} {
      incr buffers
    } else {
      lappend gates [string range $step 2 end]
    }
  }
  set kind [expr {[[$inst getMaster] isBlock] ? "sram" : "reg"}]
  set cell_name [string range $full 0 [expr {[string last / $full] - 1}]]
  if {[lsearch -exact -sorted $port_cells $cell_name] >= 0} {
    set kind "$kind,port"
  }
  if {[string match $stall_pattern $cell_name]} {
    set kind "$kind,stall"
  }
  puts "PIN $kind $early $late $buffers [join $gates ,] $full"
}

# The stall path: setup slack from the stall flop to the enables of the root gates.
set stall_cells [get_cells $stall_pattern]
set gate_pins [get_pins -quiet "u_core.${root_gates}*/ENA"]
if {[llength $stall_cells] == 0 || [llength $gate_pins] == 0} {
  error "no stall flop or no root gate enable found"
}
foreach path [find_timing_paths -from $stall_cells -to $gate_pins -path_delay max -group_path_count 100 \
                -endpoint_path_count 1] {
  puts [format "STALL %s %.1f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}

# Each SRAM against the registers that write it: the start points of its data, address and
# control inputs.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set cell [sta::get_cells -quiet [$inst getName]]
  if {$cell eq ""} {
    set cell [get_cells -of_objects [sta::db_pin_to_sta [$inst findITerm clk]]]
  }
  set name [get_full_name $cell]
  set inputs {}
  set clock_pin ""
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    set pin_name [get_full_name $pin]
    if {[string range $pin_name [expr {[string last / $pin_name] + 1}] end] eq "clk"} {
      set clock_pin $pin
    } else {
      lappend inputs $pin
    }
  }
  set sum 0.0
  set count 0
  set starts {}
  foreach path [find_timing_paths -to $inputs -path_delay min -group_path_count 100000 -endpoint_path_count 4 \
                  -unique_paths_to_endpoint] {
    # A register's path starts at its output: its clock pin is the start's cell's.
    set start_cell [get_cells -of_objects [get_property $path startpoint]]
    foreach start [get_pins -of_objects $start_cell] {
      if {[get_property $start is_register_clock]} {
        dict set starts [get_full_name $start] $start
      }
    }
  }
  foreach start [dict values $starts] {
    set sum [expr {$sum + ([get_property $start arrival_min_rise] + [get_property $start arrival_max_rise]) / 2}]
    incr count
  }
  if {$count == 0 || $clock_pin eq ""} {
    error "no writing register ([llength $inputs] inputs) or no clock pin ($clock_pin) found for $name"
  }
  set own [expr {([get_property $clock_pin arrival_min_rise] + [get_property $clock_pin arrival_max_rise]) / 2}]
  puts [format "SRAM %s %.1f %.1f %d" $name $own [expr {$sum / $count}] $count]
}
"""


def session_text(args, mode, corner):
    platform = os.path.abspath(args.platform)
    with open(os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_report.py")) as source:
        report = source.read()
    # The session of the clock report up to its port-register list, then the trace.
    start = report.index('SESSION = r"""') + len('SESSION = r"""')
    body = report[start:report.index('"""', start)]
    body = body[:body.index("foreach clock [get_clocks *]")]
    if args.spef:
        parasitics = f"read_spef {os.path.abspath(args.spef)}"
    else:
        parasitics = "estimate_parasitics -placement"
    text = (body + TRACE.replace("@STALL@", args.stall).replace("${root_gates}", args.root_gates))
    return (text.replace("@LEFS@", " ".join(os.path.join(platform, lef) for lef in LEFS))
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
        result = subprocess.run(["openroad", "-threads", str(args.threads), "-no_init", "-no_splash", "-exit",
                                 script.name], capture_output=True, text=True, timeout=1800)
    finally:
        os.unlink(script.name)
    if result.returncode != 0 or "Error" in result.stdout:
        sys.stderr.write(result.stdout[-3000:] + result.stderr[-3000:])
        sys.exit(f"the trace of {mode} at {corner} failed")
    pins = []
    srams = []
    stall_paths = []
    for line in result.stdout.splitlines():
        if line.startswith("STALL "):
            _, pin, slack = line.split()
            stall_paths.append((float(slack), pin))
            continue
        if line.startswith("SRAM "):
            _, name, own, writers, count = line.split()
            srams.append((name, float(own), float(writers), int(count)))
            continue
        if not line.startswith("PIN "):
            continue
        fields = line.split()
        if len(fields) == 6:
            _, kind, early, late, buffers, pin = fields
            gates = ""
        elif len(fields) == 7:
            _, kind, early, late, buffers, gates, pin = fields
        else:
            sys.exit(f"unparsed line: {line}")
        pins.append((kind.split(","), float(early), float(late), int(buffers),
                     [g for g in gates.split(",") if g], pin))
    if not pins:
        sys.exit(f"no clock pin read in {mode} at {corner}")
    if not srams:
        sys.exit(f"no SRAM row read in {mode} at {corner}")
    if not stall_paths:
        sys.exit(f"no stall path read in {mode} at {corner}")
    return pins, srams, sorted(stall_paths)


def group_of(kinds, gates, root_pattern):
    roots = [g for g in gates if root_pattern in g]
    if not gates:
        return "free" if kinds[0] == "reg" else "free SRAM"
    if not roots:
        return f"free +{len(gates)}" if kinds[0] == "reg" else "free SRAM +{len(gates)}"
    if len(roots) != 1 or gates[0] != roots[0]:
        return "other: " + ">".join(gates)
    root = roots[0].split(".")[-2] if roots[0].count(".") >= 2 else roots[0]
    if kinds[0] == "sram":
        return f"{root} SRAM"
    return f"{root} +{len(gates) - 1}"


def summarize(name, rows, derate):
    early = [r[1] for r in rows]
    late = [r[2] for r in rows]
    mean = sum((r[1] + r[2]) / 2 for r in rows) / len(rows)
    depth = [r[3] for r in rows]
    # Without the derate: early = 0.95 a and late = 1.05 a on every cell and wire of the path.
    plain = sum((r[1] / (1 - derate) + r[2] / (1 + derate)) / 2 for r in rows) / len(rows)
    return (f"{name:24} {len(rows):6d} {min(early):7.1f} {mean:7.1f} {max(late):7.1f} "
            f"{max(late) - min(early):6.1f} {max(late) - min(late):6.1f} {min(depth):4d}-{max(depth):<3d} {plain:7.1f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--spef")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR",
                        os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")))
    parser.add_argument("--modes", default="func")
    parser.add_argument("--corners", default="slow fast")
    parser.add_argument("--root-gates", default="u_gate_")
    parser.add_argument("--stall", default="u_core.u_pred_out.stall_q*")
    parser.add_argument("--derate", type=float, default=0.05)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--sdc-func", default=MODES["func"], help="functional constraints of the level")
    parser.add_argument("--pins", help="write every pin's row to this file")
    args = parser.parse_args()

    header = (f"{'group':24} {'pins':>6} {'min':>7} {'mean':>7} {'max':>7} {'spread':>6} {'late':>6} {'bufs':>8} "
              f"{'plain':>7}")
    for mode in args.modes.split():
        for corner in args.corners.split():
            pins, srams, stall_paths = run_session(args, mode, corner)
            print(f"\n{mode} at {CORNERS[corner]}: clk, {len(pins)} clock pins (ps; bufs = buffers and "
                  f"inverters from the port, min-max)")
            print(header)
            groups = {}
            for row in pins:
                groups.setdefault(group_of(row[0], row[4], args.root_gates), []).append(row)
            regs = [r for r in pins if r[0][0] == "reg"]
            print(summarize("all registers", regs, args.derate))
            print(summarize("all pins", pins, args.derate))
            for name in sorted(groups):
                print(summarize(name, groups[name], args.derate))
            ports = [r for r in pins if "port" in r[0]]
            if ports:
                print(summarize("port registers", ports, args.derate))
                for name in ("free",):
                    sub = [r for r in ports if not r[4]]
                    if sub:
                        print(summarize("port registers, free", sub, args.derate))
                sub = [r for r in ports if r[4]]
                if sub:
                    print(summarize("port registers, gated", sub, args.derate))
            stall = [r for r in pins if "stall" in r[0]]
            if not stall:
                sys.exit("the stall flop was not found")
            print(summarize("stall flop", stall, args.derate))
            print(f"{'SRAM':48} {'clock':>7} {'writers':>7} {'offset':>7} {'regs':>5}  (mean arrivals)")
            for name, own, writers, count in srams:
                print(f"{name:48} {own:7.1f} {writers:7.1f} {own - writers:7.1f} {count:5d}")
            slack, pin = stall_paths[0]
            print(f"stall path: worst setup slack {slack:.1f} ps, to {pin} ({len(stall_paths)} root gate enables)")
            if args.pins:
                with open(args.pins + f".{mode}.{corner}", "w") as out:
                    for kinds, early, late, buffers, gates, pin in pins:
                        out.write(f"{','.join(kinds)} {early:.1f} {late:.1f} {buffers} {'>'.join(gates) or '-'} {pin}\n")


if __name__ == "__main__":
    main()
