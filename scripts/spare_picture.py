#!/usr/bin/env python3
"""Draws the spare cells of a placed DEF over its cells and macros, as a PNG."""
import argparse
import glob
import os
import re

import klayout.db as db
import klayout.lay as lay


def macro_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("image")
    parser.add_argument("--platform", default=os.path.expandvars("$FLOW_HOME/platforms/asap7"))
    parser.add_argument("--width", type=int, default=1000)
    args = parser.parse_args()

    sizes = macro_sizes(glob.glob(os.path.join(args.platform, "lef", "*.lef")))
    text = open(args.def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA ([^;]*);", text).group(1).replace("(", " ").replace(")", " ").split()]
    components = text[text.index("\nCOMPONENTS "):text.index("END COMPONENTS")]

    # LAYOUT
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("spares")
    outline = layout.layer(0, 0)
    cells = layout.layer(1, 0)
    macros = layout.layer(2, 0)
    spares = layout.layer(3, 0)
    points = [db.DPoint(die[index], die[index + 1]) for index in range(0, len(die), 2)]
    if len(points) == 2:
        points = [points[0], db.DPoint(points[1].x, points[0].y), points[1], db.DPoint(points[0].x, points[1].y)]
    top.shapes(outline).insert(db.DPolygon(points))

    count = 0
    pattern = re.compile(r"- (\S+) (\S+)(?: \+ \w+)* \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)")
    for match in pattern.finditer(components):
        name, master, x, y, orientation = match.groups()
        if master not in sizes or master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        x = float(x) / units
        y = float(y) / units
        box = db.DBox(x, y, x + width, y + height)
        if name.startswith("spare_g"):
            # Spares are drawn 2 um across so that they show at this scale.
            centre = box.center()
            top.shapes(spares).insert(db.DBox(centre.x - 1.0, centre.y - 1.0, centre.x + 1.0, centre.y + 1.0))
            count += 1
        elif width > 5.0:
            top.shapes(macros).insert(box)
        else:
            top.shapes(cells).insert(box)
    if not count:
        raise SystemExit("spare_picture: no spare cell in " + args.def_file)

    # IMAGE
    view = lay.LayoutView()
    index = view.show_layout(layout, False)
    view.max_hier()
    for layer, colour in ((outline, 0x000000), (cells, 0x505050), (macros, 0x4070c0), (spares, 0xff3030)):
        properties = lay.LayerPropertiesNode()
        properties.source = "%d/0@%d" % (layout.get_info(layer).layer, index + 1)
        properties.fill_color = colour
        properties.frame_color = 0xffffff if layer == outline else colour
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#000000")
    view.zoom_fit()
    bbox = top.dbbox()
    height = int(args.width * bbox.height() / bbox.width())
    view.save_image(args.image, args.width, height)
    print("spare_picture: %d spares drawn in %s" % (count, args.image))


if __name__ == "__main__":
    main()
