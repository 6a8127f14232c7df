# ============================================================================
# picture.py: layout pictures, placement by cell kind and all layers
# ============================================================================

import os
import sys

import klayout.db as db
import klayout.lay as lay

# Longer side of a picture in pixels; the other follows the outline
LONG_SIDE = 1200


def canvas(box):
    width, height = box.width(), box.height()
    if width >= height:
        return LONG_SIDE, max(1, round(LONG_SIDE * height / width))
    return max(1, round(LONG_SIDE * width / height)), LONG_SIDE

# Cell kinds of the placement picture: layer, fill and frame colour
KINDS = {
    "die":    (0, 0x000000, 0xFFFFFF),
    "macro":  (1, 0x4060A0, 0x80A0E0),
    "logic":  (2, 0x40A040, 0x40A040),
    "flop":   (3, 0xE0A020, 0xE0A020),
    "buffer": (4, 0xC04040, 0xC04040),
    "pin":    (5, 0xFFFFFF, 0xFFFFFF),
    "marked": (6, 0xFF40FF, 0xFFFFFF),
    "other":  (7, 0x303030, 0x303030),
    "clock_x4":    (8, 0x40E0E0, 0x40E0E0),
    "clock_x8":    (9, 0xF0F040, 0xF0F040),
    "clock_x16":   (10, 0xFF4040, 0xFF4040),
    "clock_gate":  (11, 0xFF40FF, 0xFF40FF),
    "clock_delay": (12, 0xFFFFFF, 0xFFFFFF),
    "spare":       (13, 0x00FF80, 0x00FF80),
}


def placement(shapes_file, png_file):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("placement")
    layers = {kind: layout.layer(number, 0) for kind, (number, _, _) in KINDS.items()}
    die = None
    with open(shapes_file) as shapes:
        for line in shapes:
            kind, *box = line.split()
            x0, y0, x1, y1 = map(int, box)
            if kind == "die":
                die = db.Box(x0, y0, x1, y1)
                top.shapes(layers[kind]).insert(db.Path([db.Point(x0, y0), db.Point(x1, y0), db.Point(x1, y1),
                                                         db.Point(x0, y1), db.Point(x0, y0)], 1000))
            else:
                top.shapes(layers[kind]).insert(db.Box(x0, y0, x1, y1))

    view = lay.LayoutView()
    view.show_layout(layout, False)
    for kind, (number, fill, frame) in KINDS.items():
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    view.set_config("background-color", "#000000")
    view.max_hier()
    view.zoom_fit()
    if die is None:
        sys.exit(f"picture.py: no die outline in {shapes_file}")
    view.save_image(png_file, *canvas(die))


def layers(def_file, png_file, lef_files):
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
    options = db.LoadLayoutOptions()
    options.lefdef_config.lef_files = lef_files
    options.lefdef_config.read_lef_with_def = False

    view = lay.LayoutView()
    view.load_layout(def_file, options, True)
    view.load_layer_props(os.path.join(platform, "sg13g2.lyp"))
    view.set_config("text-visible", "false")
    view.set_config("ghost-cells-visible", "false")
    view.max_hier()
    view.zoom_fit()
    view.save_image(png_file, *canvas(view.active_cellview().layout().top_cell().bbox()))


if sys.argv[1] == "placement":
    placement(sys.argv[2], sys.argv[3])
else:
    layers(sys.argv[2], sys.argv[3], sys.argv[4:])
