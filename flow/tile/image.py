import klayout.db as db
import klayout.lay as lay

colours = {
    "pe00": 0x4e79a7, "pe01": 0x59a14f, "pe10": 0xf28e2b, "pe11": 0xe15759,
    "halo_north": 0x76b7b2, "halo_south": 0xb07aa1, "input": 0xedc948,
    "output": 0x9c755f, "control": 0xff9da7, "lockup": 0x000000, "other": 0xbab0ac,
    "M5": 0x808080, "M6": 0x404040, "pin_M4": 0xd00000, "pin_M5": 0x0000d0, "pin_M6": 0xd000d0,
    "die": 0x000000,
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("katla_tile")
layers = {kind: layout.layer(index, 0, kind) for index, kind in enumerate(colours)}
with open(boxes) as lines:
    for line in lines:
        kind, *numbers = line.split()
        top.shapes(layers[kind]).insert(db.DBox(*map(float, numbers)))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().cell("katla_tile").cell_index(), index)
view.add_missing_layers()
straps = ("M5", "M6", "die")
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    kind = node.source_name
    if kind in colours:
        node.fill_color = colours[kind]
        node.frame_color = colours[kind]
        node.dither_pattern = 1 if kind in straps else 0
        node.transparent = kind in straps
    iterator.next()
view.max_hier()
view.zoom_fit()
view.save_image_with_options(image, 900, 660, 0, 0, 0, db.DBox(), False)
