# Floorplan picture of the routed top for klayout -zz -r: IMAGE_LEFS, IMAGE_DEF,
# IMAGE_PNG, and optionally IMAGE_WIDTH in pixels
import os

import klayout.db as db
import klayout.lay as lay

PARTITION_CELL = "corrector"
REGFILE_CELL = "fakeregfile_128x64"

# Power routing and vias on layers of their own, apart from the signal wires
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = os.environ["IMAGE_LEFS"].split()
lefdef.read_lef_with_def = False
lefdef.instance_property_name = "name"
lefdef.produce_cell_outlines = True
lefdef.special_routing_suffix = ".POWER"
lefdef.special_routing_datatype = 10
lefdef.via_geometry_suffix = ".VIA"
lefdef.via_geometry_datatype = 11

# The LEFs declare every macro FOREIGN, which leaves its cell empty unless
# the LEF geometry is used regardless.
lefdef.macro_resolution_mode = 1

layout = db.Layout()
layout.read(os.environ["IMAGE_DEF"], options)
top = layout.top_cell()
dbu = layout.dbu
outline_layer = layout.find_layer(db.LayerInfo("OUTLINE"))

# Partitions and register files
die = top.bbox_per_layer(outline_layer)
partitions = []
regfiles = []
for instance in top.each_inst():
    box = instance.cell.bbox_per_layer(outline_layer).transformed(instance.trans)
    if instance.cell.name in (PARTITION_CELL, REGFILE_CELL) and box.empty():
        raise RuntimeError(f"floorplan_image.py: no LEF outline for {instance.cell.name} in IMAGE_LEFS")
    if instance.cell.name == PARTITION_CELL:
        partitions.append((instance.property("name"), box))
    elif instance.cell.name == REGFILE_CELL:
        regfiles.append((instance.property("name"), box))

middle = die.center().x
west_partitions = [box for name, box in partitions if box.center().x < middle]
east_partitions = [box for name, box in partitions if box.center().x > middle]
if not west_partitions or not east_partitions or not regfiles:
    raise RuntimeError(f"floorplan_image.py: {len(west_partitions)} west and {len(east_partitions)} east {PARTITION_CELL} "
                       f"instances and {len(regfiles)} {REGFILE_CELL} instances in {os.environ['IMAGE_DEF']}")
spine = db.Box(max(box.right for box in west_partitions), die.bottom, min(box.left for box in east_partitions), die.top)

# Picture frame, with a strip under the die for the legend
image_width = int(os.environ.get("IMAGE_WIDTH", 600))
pixel = (die.width() + int(4 / dbu)) / image_width
frame = db.Box(die.left - 2 * pixel, die.bottom - 24 * pixel, die.right + 2 * pixel, die.top + 2 * pixel)
image_height = round(frame.height() / pixel)

# Overlay layers
partition_fill = layout.layer(1000, 0)
spine_fill = layout.layer(1001, 0)
regfile_fill = layout.layer(1002, 0)
partition_frame = layout.layer(1003, 0)
spine_frame = layout.layer(1004, 0)
die_frame = layout.layer(1005, 0)
label_halo = layout.layer(1006, 0)
label_text = layout.layer(1007, 0)
label_patch = layout.layer(1008, 0)
partition_patch = layout.layer(1009, 0)


def label_width(text, height):
    return 0.85 * height * len(text) * pixel


def add_label(text, x, y, height, halo=True):
    # The stroke font is one pixel thin, so each label is drawn twice side by
    # side, over a ring of copies that clears the wiring behind it. KLayout
    # also marks every text origin with a dot, which a patch of the
    # background colour hides.
    left = round(x - label_width(text, height) / 2)
    bottom = round(y - 0.45 * height * pixel)
    size = round(height * pixel)
    copies = [(label_text, dx, 0) for dx in (0, 1)]
    if halo:
        copies += [(label_halo, dx, dy) for dx in range(-2, 4) for dy in range(-2, 3)]
    for layer, dx, dy in copies:
        top.shapes(layer).insert(db.Text(text, db.Trans(round(left + dx * pixel), round(bottom + dy * pixel)), size, 2))
    top.shapes(label_patch if halo else partition_patch).insert(db.Box(round(left - pixel), round(bottom - pixel), round(left + 2 * pixel), round(bottom + pixel)))


top.shapes(die_frame).insert(die)
top.shapes(spine_fill).insert(spine)
top.shapes(spine_frame).insert(spine)
add_label("spine", spine.center().x, spine.top - 14 * pixel, 14)

for name, box in partitions:
    top.shapes(partition_fill).insert(box)
    top.shapes(partition_frame).insert(box)
    add_label(name, box.center().x, box.center().y, 22, halo=False)

engine = db.Box()
for name, box in regfiles:
    top.shapes(regfile_fill).insert(box)
    engine += box
    path = name.split(".")
    label = path[1] if len(path) > 2 else name
    offset = 5 * pixel + label_width(label, 9) / 2
    add_label(label, box.left - offset if box.center().x < spine.center().x else box.right + offset, box.center().y, 9)
add_label(regfiles[0][0].split(".")[0], engine.center().x, engine.top + 10 * pixel, 11)

# Legend of the wiring layers, whose swatches sit on the layers themselves
wiring = {"M2": 0xd5dcea, "M3": 0xd6e8d0, "M4": 0xf2e0c6, "M5": 0xe2d5ec, "M6": 0xcde6e6, "M7": 0xf4d9d9}
legend_y = round(die.bottom - 13 * pixel)
text = "signal wiring"
x = die.left + 4 * pixel
add_label(text, x + label_width(text, 10) / 2, legend_y, 10)
x += label_width(text, 10) + 12 * pixel
for name in wiring:
    swatch = db.Box(round(x), round(legend_y - 5 * pixel), round(x + 14 * pixel), round(legend_y + 5 * pixel))
    top.shapes(layout.find_layer(db.LayerInfo(name))).insert(swatch)
    add_label(name, x + 25 * pixel, legend_y, 10)
    x += 48 * pixel
text = "power grid hidden"
add_label(text, die.right - 4 * pixel - label_width(text, 10) / 2, legend_y, 10)

# Drawing order, each layer over the ones before it
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("inst-visible", "false")
view.show_layout(layout, False)
view.clear_layers()


def show(layer, fill, frame=None, line_width=1, hollow=False, style=0):
    info = layout.get_info(layer)
    props = lay.LayerPropertiesNode()
    props.source = f"{info.layer}/{info.datatype}@1"
    props.fill_color = fill
    props.frame_color = fill if frame is None else frame
    props.dither_pattern = 1 if hollow else 0
    props.width = line_width
    props.line_style = style
    view.insert_layer(view.end_layers(), props)


partition_colour = 0xe6edf6
show(partition_fill, partition_colour)
show(spine_fill, 0xfbf8f1)
# M7 goes under the other layers, or its spine trunks hide them all
for name in ("M7", "M2", "M3", "M4", "M5", "M6"):
    show(layout.find_layer(db.LayerInfo(name)), wiring[name])
show(regfile_fill, 0xf2c46d, 0x9a5b00, line_width=2)
show(partition_frame, 0x27446e, line_width=2, hollow=True)
show(spine_frame, 0x9a7b3c, line_width=2, hollow=True, style=4)
show(die_frame, 0x808080, hollow=True)
show(label_halo, 0xffffff)
show(label_text, 0x1b2a44)
show(label_patch, 0xffffff)
show(partition_patch, partition_colour)

view.max_hier()
view.save_image_with_options(os.environ["IMAGE_PNG"], image_width, image_height, 0, 1, 0, frame.to_dtype(dbu), False)
