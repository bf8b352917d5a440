"""Draws a small PNG of a placed or routed database, one colour for each unit."""

import sys

import klayout.db as db
import klayout.lay as lay

COLOURS = {
    "macro": 0x808080,
    "u_input": 0xE6194B,
    "u_csr": 0xF58231,
    "u_basis0": 0xFFE119,
    "u_basis1": 0xBFEF45,
    "u_fabric": 0x3CB44B,
    "u_output": 0x42D4F4,
    "u_fb_rx": 0x4363D8,
    "u_capture": 0x911EB4,
    "u_adapt": 0xF032E6,
    "other": 0xFFFFFF,
    "spare": 0xFF0000,
}
# Spare cells are drawn this much larger on each side, so that an island shows at the
# picture's scale, and last, over the cells around them.
SPARE_MARGIN_UM = 0.6


def main(boxes_path, picture_path, width):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {unit: layout.layer(index, 0) for index, unit in enumerate(COLOURS, start=1)}
    die = None

    with open(boxes_path) as boxes:
        for line in boxes:
            fields = line.split()
            x_low, y_low, x_high, y_high = (float(value) for value in fields[1:5])
            box = db.DBox(x_low, y_low, x_high, y_high)
            if fields[0] == "die":
                die = box
                continue
            unit = fields[0] if fields[0] in layers else "other"
            if unit == "spare":
                box = box.enlarged(SPARE_MARGIN_UM, SPARE_MARGIN_UM)
            top.shapes(layers[unit]).insert(box)
    if die is None:
        sys.exit("layout_picture: no die line in " + boxes_path)
    outline = layout.layer(99, 0)
    top.shapes(outline).insert(db.DPath([die.p1, db.DPoint(die.right, die.bottom), die.p2, db.DPoint(die.left, die.top), die.p1], 0.5))

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    for unit, colour in COLOURS.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{list(COLOURS).index(unit) + 1}/0"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0 if unit != "macro" else 5
        properties.name = unit
        view.insert_layer(view.end_layers(), properties)
    frame = lay.LayerPropertiesNode()
    frame.source = "99/0"
    frame.fill_color = 0xFFFFFF
    frame.frame_color = 0xFFFFFF
    view.insert_layer(view.end_layers(), frame)
    view.max_hier()
    view.zoom_box(die.enlarged(2.0, 2.0))
    height = int(width * die.height() / die.width())
    view.save_image(picture_path, width, height)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], int(sys.argv[3]) if len(sys.argv) > 3 else 400)
