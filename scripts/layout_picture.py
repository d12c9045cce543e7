"""Small picture of the routed trg layout: regions, strips, former and clock trunk."""
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_path, png_path = sys.argv[1], sys.argv[2]
width_px = int(sys.argv[3]) if len(sys.argv) > 3 else 1000

# Routed layout with the cells' abstracts
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.environ[name] for name in ("TECH_LEF", "SC_LEF", "SRAM_LEF")]
config.macro_resolution_mode = 1
config.produce_net_names = True
config.produce_inst_names = True
layout = db.Layout()
layout.read(def_path, options)
top = layout.top_cell()
dbu = layout.dbu
die = top.bbox()

# Instances by name
cells = []
strips = []
for inst in top.each_inst():
    name = inst.property(config.instance_property_name)
    if name is None:
        continue
    master = inst.cell.name
    if master == os.environ["SRAM_CELL"]:
        strips.append(inst.bbox())
    elif not master.startswith("sg13g2_fill"):
        cells.append((str(name).replace("\\", ""), master, inst.bbox()))
if not strips or not cells:
    sys.exit(f"FAIL {def_path}: no SRAM strips or no cells found")
strips.sort(key=lambda box: box.left)

# Regions, as the floorplan lays them out
#
# The DEF reader keeps no halo, so it comes from the flow's setting. Every row is filled once
# routed, so the cells' bounding box is the core.
core = db.Box()
for _, _, box in cells:
    core += box
halo = round(float(os.environ["MACRO_HALO_UM"]) / dbu)
band_bottom = max(box.top for box in strips) + halo
slice_x0 = [box.left - halo for box in strips]
slice_width = (core.right - slice_x0[0]) / len(strips)


def slice_box(index):
    return db.Box(round(slice_x0[0] + index * slice_width), core.bottom,
                  round(slice_x0[0] + (index + 1) * slice_width), core.top)


west_end = db.Box(core.left, core.bottom, slice_x0[0], core.top)
bands = [db.Box(slice_box(index).left, band_bottom, slice_box(index).right, core.top) for index in range(len(strips))]
channels = [db.Box(strips[index].right + halo, core.bottom, slice_box(index).right, band_bottom)
            for index in range(len(strips))]

# Picture layers, each drawn over the ones before it
picture = db.Layout()
picture.dbu = dbu
canvas = picture.create_cell(top.name)
STYLE = [
    ("die", 0xffffff, 0x606060, 1),
    ("west end", 0xf6dcb4, None, 0),
    ("north band", 0xcfe0f5, None, 0),
    ("channel", 0xf3f0c4, None, 0),
    ("west end cells", 0xc7862c, None, 0),
    ("band cells", 0x5b86c4, None, 0),
    ("channel cells", 0xb5a83a, None, 0),
    ("SRAM strip", 0x6fb463, 0x3c7a33, 1),
    ("former", 0xb83fb0, 0x7a1f75, 2),
    ("tap nets", 0xf08c00, None, 0),
    ("trunk and branch nets", 0xd01c1c, None, 0),
    ("trunk and tap buffers", 0x000000, None, 0),
    ("text", 0x000000, None, 0),
]
layer = {name: picture.layer(index + 1, 0) for index, (name, _, _, _) in enumerate(STYLE)}


def draw(name, shape):
    canvas.shapes(layer[name]).insert(shape)


draw("die", die)
draw("west end", west_end)
for box in bands:
    draw("north band", box)
for box in channels:
    draw("channel", box)
for box in strips:
    draw("SRAM strip", box)

# Cells by region, the former's own cells on top
#
# Only the former's flip-flops carry its name, so its gates and ties show as channel cells.
former = []
for name, _, box in cells:
    centre = box.center()
    if name.startswith("u_former."):
        draw("former", box.enlarged(2000, 2000))
        former.append(centre)
    elif west_end.contains(centre):
        draw("west end cells", box)
    elif centre.y >= band_bottom:
        draw("band cells", box)
    else:
        draw("channel cells", box)
if not former:
    sys.exit("FAIL no u_former cells found")
former_x = sorted(point.x for point in former)[len(former) // 2]
former_y = sorted(point.y for point in former)[len(former) // 2]

# Clock trunk, branches and taps
#
# The wires are widened to a few pixels, since a 2 um trunk would vanish at this scale.
trunk_net = re.compile(r"clock_(trunk|branch)_\w+_clock$")
tap_net = re.compile(r"clock_tap_(\d+|west)_clock$")
wires = {"trunk and branch nets": 0, "tap nets": 0}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if not re.fullmatch(r"(Metal\d|TopMetal1)", info.name or ""):
        continue
    for shape in top.shapes(index).each():
        net = shape.property(config.net_property_name)
        if net is None:
            continue
        net = str(net)
        kind = "trunk and branch nets" if trunk_net.match(net) else "tap nets" if tap_net.match(net) else None
        if kind is None:
            continue
        wires[kind] += 1
        thickness = 14000 if kind == "trunk and branch nets" else 9000
        if shape.is_path():
            path = shape.path
            path.width = max(path.width, thickness)
            draw(kind, path)
        else:
            draw(kind, shape.bbox().enlarged(thickness // 2, thickness // 2))
if not all(wires.values()):
    sys.exit(f"FAIL clock wires not found: {wires}")

buffers = [box for name, _, box in cells if re.fullmatch(r"clock_(tap_(\d+|west)|trunk_\w+|branch_\w+)", name)]
for box in buffers:
    centre = box.center()
    draw("trunk and tap buffers", db.Box(centre.x - 12000, centre.y - 12000, centre.x + 12000, centre.y + 12000))

# Labels
font = db.TextGenerator.default_generator()


def label(text, x, y, height_um=40.0):
    region = font.text(text, dbu, height_um / 0.8)
    draw("text", region.moved(round(x), round(y)))
    return region.bbox().width()


label("west end", west_end.left + 6000, core.top - 60000, 36.0)
for index in range(len(strips)):
    label(f"slice {index}", slice_box(index).left + 10000, die.top + 20000)
label("former", former_x - 60000, former_y + 60000, 32.0)

# Legend and scale bar below the die
legend_y = die.bottom - 110000
x = die.left
for name in ("west end", "north band", "channel", "SRAM strip", "former", "trunk and branch nets", "tap nets",
             "trunk and tap buffers"):
    swatch = db.Box(x, legend_y, x + 70000, legend_y + 50000)
    if name.endswith("nets"):
        swatch = db.Box(x, legend_y + 18000, x + 70000, legend_y + 32000)
    elif name == "trunk and tap buffers":
        swatch = db.Box(x + 23000, legend_y + 13000, x + 47000, legend_y + 37000)
    draw(name, swatch)
    x += 85000 + label(name, x + 85000, legend_y + 7000, 40.0) + 70000
scale_y = die.bottom - 200000
draw("text", db.Box(die.left, scale_y, die.left + 500000, scale_y + 8000))
label("500 um", die.left + 520000, scale_y - 12000, 32.0)
label(f"{top.name}, die {die.width() * dbu:.1f} x {die.height() * dbu:.1f} um, from {os.path.basename(def_path)}",
      die.left + 900000, scale_y - 12000, 32.0)

# Render
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.clear_layers()
for index, (name, fill, frame, line) in enumerate(STYLE):
    node = lay.LayerPropertiesNode()
    node.source = f"{index + 1}/0@1"
    node.name = name
    node.fill_color = fill
    node.frame_color = frame if frame is not None else fill
    node.dither_pattern = 0
    node.width = line
    view.insert_layer(view.end_layers(), node)
view.max_hier()
target = db.DBox(die.left * dbu - 20, (die.bottom - 240000) * dbu, die.right * dbu + 20, (die.top + 80000) * dbu)
height_px = round(width_px * target.height() / target.width())
view.save_image_with_options(png_path, width_px, height_px, 0, 2, 0, target, False)
print(f"{png_path}: {width_px} x {height_px} pixels, {len(cells)} cells, {len(strips)} strips, "
      f"{wires['trunk and branch nets']} trunk and {wires['tap nets']} tap wire shapes, {len(buffers)} buffers")
