#!/usr/bin/env python3

import argparse
import re

import klayout.db as db
import klayout.lay as lay


# placed components whose names match, with their boxes in microns
def components(def_file, lef_files, pattern):
    sizes = {}
    for lef in lef_files:
        macro = None
        for line in open(lef):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    text = open(def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    boxes = []
    for name, master, x, y in re.findall(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text):
        if re.fullmatch(pattern, name):
            width, height = sizes[master]
            left, bottom = int(x) / units, int(y) / units
            boxes.append((name, db.DBox(left, bottom, left + width, bottom + height)))
    return boxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--layers", required=True, help="layer properties (.lyp)")
    parser.add_argument("--match", required=True, help="regular expression for the names of the cells to mark")
    parser.add_argument("--show", nargs="+", default=["7/0", "19/0", "20/0", "30/0"],
                        help="layers drawn, as layer/datatype")
    parser.add_argument("--before", help="GDS before the ECO: the routing shapes that differ are drawn over the picture")
    parser.add_argument("--routing", nargs="+", default=["20/0", "30/0", "40/0", "50/0", "60/0", "70/0"],
                        help="routing layers compared with --before, as layer/datatype")
    parser.add_argument("--margin", type=float, default=6.0)
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    boxes = components(args.def_file, args.lef, args.match)
    if not boxes:
        raise SystemExit(f"FAIL no placed cell matches {args.match}")
    area = db.DBox()
    for _, box in boxes:
        area += box
    area = area.enlarged(args.margin, args.margin)

    view = lay.LayoutView()
    view.load_layout(args.gds, True)
    view.load_layer_props(args.layers)
    view.set_config("background-color", "#ffffff")
    shown = {tuple(int(part) for part in layer.split("/")) for layer in args.show}
    layers = view.begin_layers()
    while not layers.at_end():
        node = layers.current().dup()
        node.visible = (node.source_layer, node.source_datatype) in shown
        node.frame_color = 0x707070
        node.fill_color = 0xB0B0B0
        view.set_layer_properties(layers, node)
        layers.next()
    view.max_hier()
    view.zoom_box(area)
    # the markers live as long as the view
    markers = []
    for _, box in boxes:
        marker = lay.Marker(view)
        markers.append(marker)
        marker.set(box)
        marker.color = 0x00A000 if args.before else 0xD00000
        marker.frame_color = 0x00A000 if args.before else 0xD00000
        marker.line_width = 3
        marker.dither_pattern = 1
    # wires of the ECO in red and those that it removed in blue, top cell alone
    if args.before:
        changed = 0
        after_layout = view.cellview(0).layout()
        before_layout = db.Layout()
        before_layout.read(args.before)
        crop = area.to_itype(after_layout.dbu)
        for spec in args.routing:
            layer, datatype = (int(part) for part in spec.split("/"))
            regions = []
            for layout in (before_layout, after_layout):
                region = db.Region()
                index = layout.find_layer(layer, datatype)
                top = layout.top_cells()[0]
                if index is not None:
                    region.insert(top.shapes(index))
                regions.append(region & db.Region(crop))
            for region, colour in ((regions[1] - regions[0], 0xD00000), (regions[0] - regions[1], 0x0050D0)):
                for polygon in region.each():
                    marker = lay.Marker(view)
                    markers.append(marker)
                    marker.set(polygon.to_dtype(after_layout.dbu))
                    marker.color = colour
                    marker.frame_color = colour
                    marker.line_width = 2
                    marker.dither_pattern = 0
                    changed += 1
        print(f"{args.png}: {changed} routing shapes that differ from {args.before}")
    height = int(args.width * area.height() / area.width())
    view.save_image(args.png, args.width, height)
    print(f"{args.png}: {len(boxes)} cells marked in {area}")


if __name__ == "__main__":
    main()
