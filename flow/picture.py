import argparse
import os

import klayout.db as db
import klayout.lay as lay

MACROS = ("fakeram_256x128", "fakeram_256x64")
FLAVORS = ("R", "L", "SL")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
HORIZONTAL = "#3a6591"
VERTICAL = "#94405c"
ROUTING = {"M4": HORIZONTAL, "M5": VERTICAL, "M6": HORIZONTAL, "M7": VERTICAL}
BACKGROUND = "#0c0f14"
TEXT = "#eeeeee"

# frame, fill, dither pattern (0 solid, 1 hollow) and line width of each layer
STYLES = {
    "die": ("#9aa0a6", "#9aa0a6", 1, 1),
    "cells": ("#58793a", "#58793a", 0, 1),
    "macros": ("#f0c674", "#343a46", 0, 2),
    "pins": ("#ffd84a", "#ffd84a", 0, 1),
    "labels": (TEXT, TEXT, 0, 1),
    "legend": (TEXT, TEXT, 0, 1),
}


def reader_options():
    lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    options = db.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")] + \
        [os.path.join(lef_dir, f"asap7sc7p5t_28_{flavor}_1x_220121a.lef") for flavor in FLAVORS] + \
        [os.path.join(lef_dir, f"{macro}.lef") for macro in MACROS]
    lefdef.read_lef_with_def = False
    # the lef masters are foreign cells, which this reader leaves empty and without
    # an outline unless it is told to draw them from the lef (macro resolution 1)
    lefdef.macro_resolution_mode = 1
    lefdef.produce_cell_outlines = True
    lefdef.cell_outline_layer = "OUTLINE"
    lefdef.instance_property_name = "name"
    lefdef.produce_lef_pins = False
    lefdef.produce_obstructions = False
    lefdef.produce_lef_labels = False
    lefdef.produce_labels = False
    lefdef.produce_special_routing = False
    lefdef.produce_via_geometry = False
    lefdef.produce_placement_blockages = False
    lefdef.produce_blockages = False
    lefdef.produce_regions = False
    lefdef.produce_fills = False
    options.lefdef_config = lefdef
    return options


def macro_label(name):
    parts = [part.removeprefix("u_") for part in name.split(".")]
    parts = [part for part in parts if part not in ("macro", "sram")]
    return parts[-1].replace("_", " ")


def text(string, size, position, turn=db.Trans.R0, align="center"):
    # text is drawn as polygons, so it scales with the picture and needs no font
    shapes = db.TextGenerator.default_generator().text(string.upper(), 0.001, size)
    box = shapes.bbox()
    anchor = box.center() if align == "center" else db.Point(box.left, box.center().y)
    return shapes.transformed(db.Trans(turn, position.x, position.y) * db.Trans(-anchor.x, -anchor.y))


def collect(layout):
    top = layout.top_cell()
    outline = layout.find_layer(db.LayerInfo("OUTLINE"))
    cells = db.Region()
    macros = []
    for instance in top.each_inst():
        master = instance.cell.name
        if master.startswith("VIA") or master.startswith(PHYSICAL):
            continue
        box = instance.bbox_per_layer(outline)
        if master in MACROS:
            macros.append((instance.property("name") or master, box))
        else:
            cells.insert(box)
    return cells, macros


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path")
    parser.add_argument("png_path")
    parser.add_argument("--width", type=int, default=1200, help="pixels")
    parser.add_argument("--layers", default="M4,M5,M6,M7", help="routing layers drawn")
    parser.add_argument("--shortest", type=float, default=20.0, help="shortest wire drawn, um")
    parser.add_argument("--legend", action=argparse.BooleanOptionalAction, default=True)
    args = parser.parse_args()
    layers = [name for name in args.layers.split(",") if name]

    layout = db.Layout()
    layout.read(args.def_path, reader_options())
    top = layout.top_cell()
    die = top.bbox()
    cells, macros = collect(layout)
    print(f"{args.def_path}: {len(macros)} macros, {cells.count()} cells")

    # the picture is flat, with one layer for each colour
    picture = db.Layout()
    picture.dbu = layout.dbu
    canvas = picture.create_cell(top.name)
    units = round(1 / picture.dbu)
    shown = []

    def add(name, shapes):
        canvas.shapes(picture.layer(db.LayerInfo(name))).insert(shapes)
        shown.append(name)

    add("die", db.Region(die))

    # gaps narrower than a row would only speckle the placed area
    row = round(0.27 * units)
    add("cells", cells.merged().sized(row).sized(-row))

    # short wires are left out, because at this scale they hide the cells under them
    for name in layers:
        source = layout.find_layer(db.LayerInfo(name))
        if source is not None:
            wires = db.Region(top.begin_shapes_rec(source))
            add(name, wires.with_bbox_max(round(args.shortest * units), die.width() * 2, False))

    add("macros", db.Region([box for _, box in macros]))

    # a top pin is narrower than a pixel, so it is drawn grown
    pins = db.Region()
    for name in ROUTING:
        source = layout.find_layer(db.LayerInfo(name + ".PIN"))
        if source is not None:
            pins.insert(top.shapes(source))
    add("pins", pins.sized(round(0.6 * units)))

    labels = db.Region()
    for name, box in macros:
        labels.insert(text(macro_label(name), 6.0, box.center(), db.Trans.R90))
    add("labels", labels)

    area = die.to_dtype(picture.dbu).enlarged(2.0)
    if args.legend:
        groups = {}
        for name in layers:
            if name in shown:
                groups.setdefault(ROUTING.get(name, TEXT), []).append(name)
        entries = [("cells", "standard cells")]
        entries += [(names[0], " ".join(names) + f" over {args.shortest:g} um") for names in groups.values()]
        entries += [("pins", "pins")]
        step = die.width() // len(entries)
        y = die.bottom - round(6 * units)
        swatch = round(3 * units)
        legend = db.Region()
        for number, (name, caption) in enumerate(entries):
            x = die.left + number * step
            box = db.Box(x, y - swatch // 2, x + swatch, y + swatch // 2)
            canvas.shapes(picture.layer(db.LayerInfo(name))).insert(box)
            legend.insert(text(caption, 4.0, db.Point(x + 2 * swatch, y), align="left"))
        add("legend", legend)
        area = area + db.DBox(area.left, y * picture.dbu - 4.0, area.right, area.bottom)

    view = lay.LayoutView()
    view.set_config("background-color", BACKGROUND)
    view.set_config("grid-visible", "false")
    index = view.show_layout(picture, False)
    view.clear_layers()

    # each layer is drawn over those inserted before it
    for name in shown:
        frame, fill, pattern, line = STYLES.get(name, (ROUTING.get(name, TEXT),) * 2 + (0, 1))
        node = lay.LayerPropertiesNode()
        node.source = f"{name}@{index + 1}"
        node.frame_color = int(frame[1:], 16)
        node.fill_color = int(fill[1:], 16)
        node.dither_pattern = pattern
        node.width = line
        view.insert_layer(view.end_layers(), node)
    view.max_hier()

    height = round(args.width * area.height() / area.width())
    view.save_image_with_options(args.png_path, args.width, height, 0, 2, 0, area, False)
    print(f"{args.png_path}: {args.width} x {height}")


if __name__ == "__main__":
    main()
