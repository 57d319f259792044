#!/usr/bin/env python3

import argparse
import os
import re
import subprocess
import sys
import tempfile

PLATFORM_LEFS = [
    "lef/asap7_tech_1x_201209.lef",
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "lef/fakeram_256x128.lef",
    "lef/fakeram7_256x32.lef",
]


def wiring_of(def_file, nets_file):
    # A copy of the DEF in which only the named nets keep their wiring.
    with open(nets_file) as file:
        names = {line.strip() for line in file if line.strip()}
    with open(def_file) as file:
        text = file.read()
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    if not names or not section:
        sys.exit(f"no net named in {nets_file}, or no NETS section in {def_file}")
    kept = set()
    entries = []
    for entry in re.split(r"\n(?=    - )", section.group(1)):
        name = re.match(r"\s*- (\S+)", entry)
        if name and name.group(1).replace("\\", "") in names:
            kept.add(name.group(1).replace("\\", ""))
        else:
            entry = re.sub(r"\s*\+ ROUTED .*?(?=;\s*$)", " ", entry, flags=re.S)
        entries.append(entry)
    if kept != names:
        sys.exit(f"nets not in {def_file}: {', '.join(sorted(names - kept))}")
    with tempfile.NamedTemporaryFile("w", suffix=".def", delete=False) as copy:
        copy.write(text[:section.start(1)] + "\n".join(entries) + text[section.end(1):])
    return copy.name


def main():
    parser = argparse.ArgumentParser(description="Draw a placed or routed DEF of the block as a PNG with OpenROAD's save_image.")
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--width", type=int, default=800, help="image width in pixels")
    parser.add_argument("--power", action="store_true", help="draw the supply nets too")
    parser.add_argument("--area", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"),
                        help="part of the die to draw, in microns")
    parser.add_argument("--only-nets", help="file naming nets, one a line: the wiring of every other signal net is "
                                           "left out of the picture")
    args = parser.parse_args()

    platform = os.environ.get("PLATFORM_DIR",
                              os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    lines = [f"read_lef {os.path.join(platform, lef)}" for lef in PLATFORM_LEFS]
    def_path = os.path.abspath(args.def_file)
    if args.only_nets:
        def_path = wiring_of(args.def_file, args.only_nets)
    lines.append(f"read_def {def_path}")
    options = "" if args.power else "-display_option {Nets/Power false} -display_option {Nets/Ground false} "
    area = f"-area {{{' '.join(str(v) for v in args.area)}}} " if args.area else ""
    lines.append(f"save_image {area}{options}-width {args.width} {os.path.abspath(args.png_file)}")

    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write("\n".join(lines) + "\n")
    env = dict(os.environ, QT_QPA_PLATFORM="offscreen")
    try:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script.name],
                                env=env, capture_output=True, text=True, timeout=600)
    finally:
        os.unlink(script.name)
        if args.only_nets:
            os.unlink(def_path)
    if result.returncode != 0 or not os.path.exists(args.png_file):
        sys.stderr.write(result.stdout[-4000:] + result.stderr[-4000:])
        sys.exit(f"no picture written to {args.png_file}")
    print(f"wrote {args.png_file}")


if __name__ == "__main__":
    main()
