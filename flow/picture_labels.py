# Layout picture with block labels

import argparse
import re

import klayout.db as db
import klayout.lay as lay


def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def block_boxes(def_path, sizes):
    units = 1000.0
    boxes = []
    text = open(def_path).read()
    found = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if found:
        units = float(found.group(1))
    for name, master, x, y, orient in re.findall(
            r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text):
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        left = int(x) / units
        bottom = int(y) / units
        boxes.append((name.replace("\\", ""), left, bottom, left + width, bottom + height))
    return boxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lefs", required=True, help="LEFs of the blocks and SRAMs to label")
    parser.add_argument("--out", required=True)
    parser.add_argument("--pixels", type=int, default=600)
    parser.add_argument("--layers", default="20 30 40 50 60", help="GDS layers to draw besides the outlines")
    parser.add_argument("--label-size", type=float, default=9.0)
    args = parser.parse_args()

    # Find the blocks and SRAMs in the DEF
    boxes = block_boxes(args.def_file, macro_sizes(args.lefs.split()))
    print(f"picture: {len(boxes)} blocks and SRAMs to label")

    # Draw the blocks' outlines and names on a layer of their own
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    label_layer = layout.layer(db.LayerInfo(1000, 0, "labels"))
    for name, left, bottom, right, top_edge in boxes:
        short = name.replace(".u_macro", "").replace("u_", "").replace(".", " ").replace("g_sram", "")
        top.shapes(label_layer).insert(db.DPath([db.DPoint(left, bottom), db.DPoint(right, bottom),
                                                 db.DPoint(right, top_edge), db.DPoint(left, top_edge),
                                                 db.DPoint(left, bottom)], 0.4))
        label = db.DText(short, db.DTrans((left + right) / 2, (bottom + top_edge) / 2))
        label.size = args.label_size
        label.halign = db.HAlign.HAlignCenter
        label.valign = db.VAlign.VAlignCenter
        top.shapes(label_layer).insert(label)

    # Render the chosen layers and the outlines with the labels on top. At
    # the top the supply straps on M7 to M9 would hide the rest, and in the
    # partition the M6 supply pins.
    palette = {19: 0x303030, 20: 0x304050, 30: 0x305040, 40: 0x404070, 50: 0x604040, 60: 0x505030,
               235: 0x808080}
    shown = {int(layer) for layer in args.layers.split()} | {235}
    shades = {layer: palette.get(layer, 0x606060) for layer in shown}
    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("text-font", "0")
    view.set_config("apply-text-trans", "true")
    view.show_layout(layout, False)
    view.max_hier()
    view.add_missing_layers()
    for layer in view.each_layer():
        if layer.source_layer == 1000:
            layer.fill_color = 0xffffff
            layer.frame_color = 0xffffff
            layer.dither_pattern = 1
            layer.width = 2
        elif layer.source_layer not in shown or layer.source_datatype != 0:
            layer.visible = False
        else:
            layer.fill_color = shades[layer.source_layer]
            layer.frame_color = shades[layer.source_layer]
    view.zoom_fit()
    view.save_image(args.out, args.pixels, args.pixels)
    print(f"picture: wrote {args.out}")


if __name__ == "__main__":
    main()
