#!/usr/bin/env python3

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

PLATFORM_LEFS = [
    "lef/asap7_tech_1x_201209.lef",
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "lef/fakeram_256x128.lef",
    "lef/fakeram7_256x32.lef",
]
MARK = 2.0  # um drawn round each spare cell, so that a cluster shows at page size


def spare_boxes(path):
    with open(path) as handle:
        text = handle.read()
    scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    boxes = []
    for match in re.finditer(r"^\s*- (spare_\S+) \S+ .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", text, re.M):
        boxes.append((int(match.group(2)) / scale, int(match.group(3)) / scale))
    return boxes


def main():
    parser = argparse.ArgumentParser(description="Draw a placed or routed DEF with its spare cells marked, as a PNG.")
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--width", type=int, default=800, help="image width in pixels")
    args = parser.parse_args()

    platform = os.environ.get("PLATFORM_DIR",
                              os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [os.path.join(platform, lef) for lef in PLATFORM_LEFS]
    config.produce_routing = False
    config.produce_special_routing = False
    config.produce_via_geometry = False
    config.produce_pins = False
    config.produce_lef_pins = False
    config.produce_obstructions = False
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE (200/0)"
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    spares = spare_boxes(args.def_file)
    if not spares:
        sys.exit(f"no spare cells in {args.def_file}")
    marker = layout.layer(db.LayerInfo(1000, 0, "spare"))
    for x, y in spares:
        top.shapes(marker).insert(db.DBox(x - MARK, y - MARK, x + MARK, y + 0.27 + MARK))

    # The view reads the marked layout from a scratch file.
    scratch = args.png_file + ".oas"
    layout.write(scratch)
    view = lay.LayoutView()
    view.load_layout(scratch, True)
    os.unlink(scratch)
    view.max_hier()
    view.set_config("background-color", "#ffffff")
    view.add_missing_layers()
    properties = view.begin_layers()
    while not properties.at_end():
        node = properties.current()
        if node.source_layer == 1000:
            node.fill_color = node.frame_color = 0xd01010
            node.dither_pattern = 0
        else:
            node.fill_color = node.frame_color = 0x9090a0
            node.dither_pattern = 1
        properties.next()
    view.zoom_fit()
    height = int(args.width * top.dbbox().height() / top.dbbox().width())
    view.save_image(args.png_file, args.width, height)
    print(f"wrote {args.png_file}: {len(spares)} spare cells marked")


if __name__ == "__main__":
    main()
