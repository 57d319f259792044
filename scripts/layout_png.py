#!/usr/bin/env python3

import argparse
import os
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


def main():
    parser = argparse.ArgumentParser(description="Draw a placed or routed DEF of the block as a PNG with OpenROAD's save_image.")
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--width", type=int, default=800, help="image width in pixels")
    parser.add_argument("--power", action="store_true", help="draw the supply nets too")
    parser.add_argument("--area", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"),
                        help="part of the die to draw, in microns")
    args = parser.parse_args()

    platform = os.environ.get("PLATFORM_DIR",
                              os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    lines = [f"read_lef {os.path.join(platform, lef)}" for lef in PLATFORM_LEFS]
    lines.append(f"read_def {os.path.abspath(args.def_file)}")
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
    if result.returncode != 0 or not os.path.exists(args.png_file):
        sys.stderr.write(result.stdout[-4000:] + result.stderr[-4000:])
        sys.exit(f"no picture written to {args.png_file}")
    print(f"wrote {args.png_file}")


if __name__ == "__main__":
    main()
