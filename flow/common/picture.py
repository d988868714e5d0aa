# Layout picture from the outlines that picture.tcl writes

import sys

import klayout.db as db
import klayout.lay as lay

boxes, image, width, height = sys.argv[1], sys.argv[2], int(sys.argv[3]), int(sys.argv[4])

# Colour each kind, outlines hollow and cells filled
kinds = {
    "die": (0x000000, True),
    "core": (0x909090, True),
    "physical": (0xd0d0d0, False),
    "logic": (0xe8a040, False),
    "buffer": (0x50a850, False),
    "flop": (0x3070c0, False),
    "gate": (0xd02020, False),
    "macro": (0x808080, False),
    "pin": (0x000000, False),
}

# Build a layout with one layer a kind
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {kind: layout.layer(index + 1, 0) for index, kind in enumerate(kinds)}
count = 0
with open(boxes) as source:
    for line in source:
        kind, *corners = line.split()
        top.shapes(layers[kind]).insert(db.Box(*map(int, corners)))
        count += 1
print(f"Picture: {count} outlines read")

# Draw it off screen
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
for kind, (colour, hollow) in kinds.items():
    node = lay.LayerPropertiesNode()
    info = layout.get_info(layers[kind])
    node.source = f"{info.layer}/{info.datatype}@1"
    node.fill_color = colour
    node.frame_color = 0x000000 if kind in ("macro", "pin") else colour
    node.dither_pattern = 1 if hollow else 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(image, width, height)
print(f"Picture: {image}")
