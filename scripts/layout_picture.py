import os
import re
import klayout.db as db
import klayout.lay as lay

# unit of an instance, from its hierarchical name, with its colour
units = [
    ("lane 0", r"^u_tx_path\.lanes\\?\[0", 0xe6194b),
    ("lane 1", r"^u_tx_path\.lanes\\?\[1", 0xf58231),
    ("lane 2", r"^u_tx_path\.lanes\\?\[2", 0xffe119),
    ("lane 3", r"^u_tx_path\.lanes\\?\[3", 0xbfef45),
    ("resampler", r"^u_tx_path\.chip_resampler", 0x3cb44b),
    ("framer", r"^u_tx_path\.chip_framer", 0x42d4f4),
    ("lms", r"^u_adapter\.lms", 0x4363d8),
    ("aligner", r"^u_adapter\.alignment", 0x911eb4),
    ("adapter", r"^u_adapter", 0xf032e6),
    ("fifo", r"^u_enc_fifo", 0xa9a9a9),
    ("eco", r"^eco_f(mt|ix)_", 0x000000),
    ("other", r"", 0x808080),
]

# instances named in PICTURE_MARKED (first word of each line) are drawn as ECO cells
marked = set()
if os.environ.get("PICTURE_MARKED"):
    with open(os.environ["PICTURE_MARKED"]) as names:
        marked = {line.split()[0].strip("{}") for line in names if line.strip()}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {name: layout.layer(index + 1, 0) for index, (name, _, _) in enumerate(units)}
macro_layer = layout.layer(100, 0)
outline_layer = layout.layer(101, 0)
region_layer = layout.layer(102, 0)

with open(os.environ["PICTURE_BOXES"]) as boxes:
    for line in boxes:
        words = line.split()
        if words[0] == "die":
            values = [float(word) for word in words[1:]]
            points = [db.DPoint(values[index], values[index + 1]) for index in range(0, len(values), 2)]
            top.shapes(outline_layer).insert(db.DPolygon(points).to_itype(layout.dbu))
            continue
        box = db.DBox(*[float(word) for word in words[2:6]])
        if words[0] == "macro":
            top.shapes(macro_layer).insert(box)
            continue
        if words[0] == "region":
            top.shapes(region_layer).insert(box)
            continue
        if words[1] in marked:
            unit = "eco"
        else:
            unit = next(name for name, pattern, _ in units if re.search(pattern, words[1]))
        # the cells of an ECO are a few sites wide, so they are drawn 2 um larger to be seen
        if unit == "eco":
            box = box.enlarged(1.0, 1.0)
        top.shapes(layers[unit]).insert(box)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)

for name, _, colour in units:
    node = lay.LayerPropertiesNode()
    node.source = f"{list(layers).index(name) + 1}/0@1"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    node.width = 0
    view.insert_layer(view.end_layers(), node)
for source, colour, pattern in (("100/0@1", 0x000000, 1), ("101/0@1", 0x000000, 1), ("102/0@1", 0x000000, 1)):
    node = lay.LayerPropertiesNode()
    node.source = source
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = pattern
    node.width = 2
    view.insert_layer(view.end_layers(), node)

view.max_hier()
view.zoom_fit()
view.save_image(os.environ["PICTURE_PNG"], int(os.environ.get("PICTURE_WIDTH", "640")), int(os.environ.get("PICTURE_HEIGHT", "420")))
