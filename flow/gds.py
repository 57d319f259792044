#!/usr/bin/env python3

import argparse
import os
import sys

import klayout.db as db

TECH_LEF = "lef/asap7_tech_1x_201209.lef"
CELL_LEFS = [
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "lef/fakeram_256x128.lef",
    "lef/fakeram7_256x32.lef",
]
CELL_GDS = [
    "gds/asap7sc7p5t_28_L_220121a.gds",
    "gds/asap7sc7p5t_28_SL_220121a.gds",
    "gds/asap7sc7p5t_28_R_220121a.gds",
]
LAYER_TECH = "KLayout/asap7.lyt"

# The SRAMs of the platform have no layout. They stay in the GDS as empty cells of their own
# name, and sign-off takes them as black boxes at their LEF pins.
BLACK_BOXES = ("fakeram_256x128", "fakeram7_256x32")


def main():
    parser = argparse.ArgumentParser(description="Merge the final DEF of the block with the layouts of its cells into one GDS.")
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR"), help="the ASAP7 platform folder")
    args = parser.parse_args()
    if not args.platform:
        sys.exit("no platform folder: give --platform or set PLATFORM_DIR")
    platform = os.path.abspath(args.platform)

    # DEF READER
    # The technology's layer map gives every layer its GDS number, pins on datatype 251.
    # The LEF files are named with full paths, because the technology file counts its own
    # from the DEF's folder and a wrong path only loses the vias with a warning.
    tech = db.Technology()
    tech.load(os.path.join(platform, LAYER_TECH))
    options = tech.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = [os.path.join(platform, TECH_LEF)] + [os.path.join(platform, lef) for lef in CELL_LEFS]
    lefdef.read_lef_with_def = False
    lefdef.macro_resolution_mode = 1
    options.lefdef_config = lefdef

    layout = db.Layout()
    layout.dbu = tech.dbu
    layout.read(os.path.abspath(args.def_file), options)
    top = layout.top_cell()
    if top is None:
        sys.exit(f"no top cell in {args.def_file}")

    # CELL LAYOUTS
    # Each library cell that the DEF placed takes the shapes of its GDS in place of its LEF
    # abstract. The via cells of the DEF stay as they are.
    macros = set()
    for lef in CELL_LEFS:
        with open(os.path.join(platform, lef)) as source:
            macros |= {line.split()[1] for line in source if line.startswith("MACRO ")}
    placed = {layout.cell(index).name for index in top.each_child_cell()} & macros
    drawn = set()
    for path in CELL_GDS:
        library = db.Layout()
        library.read(os.path.join(platform, path))
        for cell in library.each_cell():
            if cell.name not in placed or cell.name in drawn:
                continue
            target = layout.cell(layout.cell_by_name(cell.name))
            target.clear()
            target.copy_tree(cell)
            drawn.add(cell.name)
    for name in BLACK_BOXES:
        if name in placed:
            layout.cell(layout.cell_by_name(name)).clear()
            drawn.add(name)

    missing = sorted(placed - drawn)
    if missing:
        sys.exit(f"cells without a layout: {', '.join(missing)}")
    layout.cleanup()
    layout.write(os.path.abspath(args.gds_file))
    print(f"wrote {args.gds_file}: top cell {top.name}, {len(drawn)} cells drawn, black boxes {', '.join(BLACK_BOXES)}")


if __name__ == "__main__":
    main()
