#!/usr/bin/env python3
# Layout picture of the ECO'd top with the patch marked

import argparse
import json
import os
import re

import klayout.db as db
import klayout.lay as lay

PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
CELL_COLOR = 0x505050
MACRO_COLOR = 0x4a78b0
PATCH_COLOR = 0xff3030
MARK_COLOR = 0xffd700


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("start_cells", help="cell names of the start database, one a line")
    parser.add_argument("png_file")
    parser.add_argument("--report", help="write the patch cells' names and places here (JSON)")
    parser.add_argument("--macro_lef", nargs="*", default=[], help="LEFs of the macros, drawn as outlines")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--mark_um", type=float, default=4.0, help="side of the marker drawn round each patch cell")
    args = parser.parse_args()

    # Read the cell sizes from the kit's LEFs
    sizes = {}
    for vt in ("L", "R", "SL"):
        with open(os.path.join(PLATFORM, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef")) as handle:
            master = None
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    master = words[1]
                elif words[:1] == ["SIZE"] and master:
                    sizes[master] = (float(words[1]), float(words[3]))
    macros = {}
    for path in args.macro_lef:
        with open(path) as handle:
            master = None
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    master = words[1]
                elif words[:1] == ["SIZE"] and master and master not in macros:
                    macros[master] = (float(words[1]), float(words[3]))

    with open(args.start_cells) as handle:
        start = {line.strip() for line in handle if line.strip()}

    # Read the die and the placed components from the DEF
    with open(args.def_file) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = re.findall(r"^\s*- (\S+) (\S+)(?: \+ \w+)* \+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)",
                            text, re.MULTILINE)

    # Draw the cells, the patch in its own colour with a marker round each
    picture = db.Layout()
    picture.dbu = 1.0 / units
    canvas = picture.create_cell("eco")
    cell_layer = picture.layer(1, 0)
    patch_layer = picture.layer(3, 0)
    mark_layer = picture.layer(4, 0)
    macro_layer = picture.layer(6, 0)
    outline_layer = picture.layer(5, 0)
    outline = db.Box(*die)
    canvas.shapes(outline_layer).insert(outline)
    half = round(args.mark_um * units / 2)
    patch = []
    for name, master, x, y, orient in components:
        if master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        if master in macros:
            width, height = macros[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            canvas.shapes(macro_layer).insert(db.Box(int(x), int(y), int(x) + round(width * units),
                                                     int(y) + round(height * units)))
            continue
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(int(x), int(y), int(x) + round(width * units), int(y) + round(height * units))
        if name in start:
            canvas.shapes(cell_layer).insert(box)
            continue
        canvas.shapes(patch_layer).insert(box)
        centre = box.center()
        canvas.shapes(mark_layer).insert(db.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half))
        patch.append({"name": name.replace("\\", ""), "master": master,
                      "x_um": round(int(x) / units, 3), "y_um": round(int(y) / units, 3)})

    # Render with one colour a layer
    view = lay.LayoutView()
    index = view.create_layout(True)
    view.active_cellview().layout().assign(picture)
    view.active_cellview().cell = view.active_cellview().layout().top_cell()
    for layer, color, dither in ((macro_layer, MACRO_COLOR, 1), (cell_layer, CELL_COLOR, 0), (mark_layer, MARK_COLOR, 1), (patch_layer, PATCH_COLOR, 0)):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{picture.get_info(layer).layer}/0@{index + 1}"
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = dither
        view.insert_layer(view.end_layers(), properties)
    properties = lay.LayerPropertiesNode()
    properties.source = f"{picture.get_info(outline_layer).layer}/0@{index + 1}"
    properties.frame_color = 0xffffff
    properties.dither_pattern = 1
    view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#000000")
    view.max_hier()
    view.zoom_fit()
    height = max(1, round(args.width * outline.height() / outline.width()))
    view.save_image(args.png_file, args.width, height)
    if args.report:
        with open(args.report, "w") as handle:
            json.dump(patch, handle, indent=1)
    print(f"eco_image: {len(patch)} patch cells marked in #{PATCH_COLOR:06x} with #{MARK_COLOR:06x} frames")
    print(f"eco_image: wrote {args.png_file}")


if __name__ == "__main__":
    main()
