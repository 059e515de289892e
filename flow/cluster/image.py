import os
import klayout.db as db
import klayout.lay as lay

boxes = os.environ["IMAGE_BOXES"]
picture = os.environ["IMAGE_PNG"]

colours = {
    "tile": 0xd8d8e8, "macro": 0x8080a0, "bank": 0x4e79a7, "sequencer": 0xf28e2b,
    "configuration": 0x59a14f, "mbist": 0xe15759, "test": 0xb07aa1, "other": 0x9c755f, "repeater": 0x000000,
    "hold": 0x76b7b2, "clock": 0xedc948,
    "die": 0x000000,
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("katla_cluster")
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
view.select_cell(view.cellview(index).layout().cell("katla_cluster").cell_index(), index)
view.add_missing_layers()
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current()
    name = properties.source_name
    if name in colours:
        properties.fill_color = colours[name]
        properties.frame_color = colours[name] if name != "tile" else 0x606080
        properties.dither_pattern = 1 if name == "die" else 0
        properties.width = 1
        view.set_layer_properties(iterator, properties)
    iterator.next()
view.max_hier()
view.zoom_fit()
view.save_image_with_options(picture, 900, 490, 0, 0, 0, db.DBox(), False)
