import sys

import klayout.db as db
import klayout.lay as lay

# Colour of each unit; cells of no unit are grey.
UNITS = {
    "u_vd_normal": 0x3f7fff,
    "u_vd_ta": 0xff7f3f,
    "u_ta_detect": 0xffdf3f,
    "u_realign": 0x3fdf7f,
    "u_input": 0x7fffff,
    "u_events": 0xdf3fdf,
    "u_select": 0xff3f7f,
    "u_out_fifo": 0x9f7fff,
    "u_regs": 0xafafaf,
    "u_occ_rclk": 0xffffff,
    "u_occ_cclk": 0xffffff,
}
ECO = 0xff2f2f
OTHER = 0x5f5f5f
MACRO = 0x2f4f2f
KEEPOUT = 0x7f1f1f
LABEL = 0xffffff
WIDTH = 900


def dim(colour):
    return sum(int(((colour >> shift) & 0xff) * 0.35) << shift for shift in (0, 8, 16))


def main(cells_path, image_path):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {}
    colours = {}

    def shapes(name, colour):
        if name not in layers:
            layers[name] = layout.layer(len(layers) + 1, 0, name)
            colours[name] = colour
        return top.shapes(layers[name])

    # Labels are inserted after every other shape, so their layer is drawn on top.
    labels = []

    def label(string, point, align=db.HAlign.HAlignCenter):
        text = db.Text(string, db.Trans(point))
        text.halign = align
        text.valign = db.VAlign.VAlignCenter
        labels.append(text)

    # CELLS, MACROS, KEEP-OUT
    # A macro is filled with a dim shade of its unit and labelled with the rest
    # of its instance path (bank0), when the cell list gives one.
    die = None
    with open(cells_path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 6:
                raise SystemExit(f"{cells_path}:{number}: expected six fields: {line.rstrip()}")
            kind, name = fields[:2]
            box = db.Box(*(int(value) for value in fields[2:]))
            if kind == "die":
                die = box
                shapes("die", 0).insert(box)
            elif kind == "keepout":
                shapes("keepout", KEEPOUT).insert(box)
                label("PLL keep-out", box.center())
            elif kind == "macro":
                unit, _, role = name.partition(".")
                shapes(f"macro {unit}", dim(UNITS[unit]) if unit in UNITS else MACRO).insert(box)
                if role:
                    label(role.replace("u_", ""), box.center())
            elif kind == "cell":
                shapes(name, ECO if name == "eco" else UNITS.get(name, OTHER)).insert(box)
            else:
                raise SystemExit(f"{cells_path}:{number}: unknown kind {kind}")
    if die is None:
        raise SystemExit(f"{cells_path}: no die line")

    # LEGEND
    # One entry per colour, in two rows under the die. The clock controllers
    # share an entry, which goes last, where its longer name has room.
    entries = {}
    for unit, colour in UNITS.items():
        entries.setdefault(colour, []).append(unit.removeprefix("u_"))
    entries[OTHER] = ["other"]
    if "eco" in layers:
        entries[ECO] = ["ECO cells"]
    entries = dict(sorted(entries.items(), key=lambda entry: len(entry[1])))
    step = die.width() // 6
    pitch = die.height() // 20
    for index, (colour, names) in enumerate(entries.items()):
        x = die.left + (index % 6) * step
        y = die.bottom - (index // 6 + 1) * pitch * 3 // 2
        shapes(f"legend {colour:06x}", colour).insert(db.Box(x, y - pitch // 2, x + pitch, y + pitch // 2))
        label(", ".join(names), db.Point(x + pitch * 3 // 2, y), db.HAlign.HAlignLeft)
    for text in labels:
        shapes("label", LABEL).insert(text)
    frame = die.enlarged(pitch // 2, pitch // 2) + db.Point(die.left, die.bottom - 4 * pitch)

    # DRAWING
    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("grid-show-ruler", "false")
    view.set_config("text-color", f"#{LABEL:06x}")
    view.show_layout(layout, False)
    view.clear_layers()
    for name, number in layers.items():
        props = lay.LayerPropertiesNode()
        props.source = f"{layout.get_info(number).layer}/0"
        props.fill_color = colours[name]
        # Texts take the view's text colour, and the frame colour only marks
        # each text origin with a pixel, so the label layer gets the background.
        if name == "label":
            props.frame_color = 0
        elif name == "die" or name.startswith("macro"):
            props.frame_color = 0xffffff
        else:
            props.frame_color = colours[name]
        props.dither_pattern = 1 if name in ("die", "label") else 0
        props.name = name
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_box(frame.to_dtype(layout.dbu))
    height = round(WIDTH * frame.height() / frame.width())
    view.save_image(image_path, WIDTH, height)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
