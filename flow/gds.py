# Stream the final DEF to GDS with the kit's cell layouts
import collections
import os
import re
import sys
import tempfile

import klayout.db as db

def_path, gds_path = sys.argv[1:3]
cell_gds = sys.argv[3:]
top_name = os.environ["DESIGN_TOP"]
lef_files = [os.environ[name] for name in ("TECH_LEF", "SC_LEF", "SRAM_LEF")]
layer_map = os.path.join(os.environ["PLATFORM_DIR"], "sg13g2.map")
errors = []

# Via names of the technology LEF and the DEF
with open(os.environ["TECH_LEF"]) as lef:
    via_names = set(re.findall(r"^\s*VIA\s+(\S+)", lef.read(), re.IGNORECASE | re.MULTILINE))

with open(def_path) as def_file:
    def_text = def_file.read()


def section(name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", def_text, re.MULTILINE | re.DOTALL)
    return match.group(1) if match else ""


via_names |= set(re.findall(r"^\s*-\s+(\S+)", section("VIAS"), re.MULTILINE))
component_count = len(re.findall(r"^\s*-\s+\S+\s+\S+", section("COMPONENTS"), re.MULTILINE))
pin_names = {name.replace("\\", "") for name in re.findall(r"^\s*-\s+(\S+)\s+\+\s+NET", section("PINS"), re.MULTILINE)}

# Wires and vias that the DEF draws, per layer and per via
wire_layers = collections.Counter()
def_vias = collections.Counter()
for name in ("SPECIALNETS", "NETS"):
    tokens = section(name).split()
    layer = None
    points = 0
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "FIXED", "COVER", "NEW", "NOSHIELD"):
            layer = tokens[index + 1]
            points = 0
            index += 1
        elif token in ("RECT", "POLYGON") and tokens[index - 1] == "+":
            layer = tokens[index + 1]
            wire_layers[layer] += 1
            points = 2
            index += 1
        elif token == "RECT":
            wire_layers[layer] += 1
            index += 5
        elif token == ";":
            layer = None
        elif token == "(" and layer:
            points += 1
            if points == 2:
                wire_layers[layer] += 1
        elif token in via_names:
            count = 1
            if index + 4 < len(tokens) and tokens[index + 1] == "DO":
                count = int(tokens[index + 2]) * int(tokens[index + 4])
            def_vias[token] += count
        index += 1

# Read the DEF with the LEFs given by absolute path, and the kit's GDS in place of each macro.
# KLayout reports a lost via or macro only as a warning on stdout, so its output is caught and
# any warning fails the stage.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
config.map_file = layer_map
config.dbu = 0.001
config.produce_placement_blockages = False
config.produce_regions = False
config.macro_resolution_mode = 2
libraries = []
for path in cell_gds:
    library = db.Layout()
    library.read(path)
    libraries.append(library)
config.macro_layouts = libraries

layout = db.Layout()
sys.stdout.flush()
sys.stderr.flush()
saved = {stream: os.dup(stream) for stream in (1, 2)}
with tempfile.TemporaryFile(mode="w+") as capture:
    for stream in saved:
        os.dup2(capture.fileno(), stream)
    try:
        layout.read(def_path, options)
    finally:
        sys.stdout.flush()
        sys.stderr.flush()
        for stream, copy in saved.items():
            os.dup2(copy, stream)
    capture.seek(0)
    reader_log = capture.read()
print(reader_log, end="")
# The DEF's placement regions (the servo's) have no layer and are left out on purpose.
HARMLESS = ("No mapping for purpose 'REGION'",)
for line in reader_log.splitlines():
    if any(text in line for text in HARMLESS):
        continue
    if "warning" in line.lower() or "error" in line.lower():
        errors.append(f"DEF read: {line.strip()}")

# Top cell
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"ERROR: {len(tops)} top cells in {def_path}")
top = tops[0]
if top.name != top_name:
    print(f"top cell {top.name} renamed to {top_name}")
    top.name = top_name

# Cells and vias placed in the top cell
placed = collections.Counter()
for instance in top.each_inst():
    placed[instance.cell.name] += instance.size()
instance_count = sum(count for name, count in placed.items() if not name.startswith("VIA_"))
print(f"instances: {component_count} in the DEF, {instance_count} in the top cell")
if instance_count != component_count:
    errors.append(f"{component_count} components in the DEF but {instance_count} instances in the top cell")

masters = [name for name in placed if not name.startswith("VIA_")]
missing = [name for name in masters if layout.cell(name).is_ghost_cell() or layout.cell(name).is_empty()]
print(f"masters: {len(masters)}, {len(missing)} without a GDS")
for name in sorted(missing):
    errors.append(f"no GDS for cell {name} ({placed[name]} instances)")

for name, count in sorted(def_vias.items()):
    cell = layout.cell(f"VIA_{name}")
    found = placed.get(f"VIA_{name}", 0)
    if cell is None or cell.is_empty() or found != count:
        errors.append(f"via {name}: {count} in the DEF, {found} in the GDS")
print(f"vias: {sum(def_vias.values())} of {len(def_vias)} kinds in the DEF, "
      f"{sum(count for name, count in placed.items() if name.startswith('VIA_'))} in the GDS")

# Shapes per layer, from the top cell's own wires and its via cells
drawn = {}
with open(layer_map) as map_file:
    for line in map_file:
        fields = line.split()
        if len(fields) == 4 and fields[0] != "NAME" and ("NET" in fields[1] or fields[1] == "VIA"):
            drawn[fields[0]] = db.LayerInfo(int(fields[2]), int(fields[3]))

print(f"{'layer':<10} {'DEF wires':>10} {'DEF vias':>10} {'GDS shapes':>11}")
for name, info in drawn.items():
    index = layout.find_layer(info)
    vias = 0
    shapes = 0
    if index is not None:
        shapes = top.shapes(index).size()
        for via, count in def_vias.items():
            cell = layout.cell(f"VIA_{via}")
            via_shapes = cell.shapes(index).size() if cell else 0
            shapes += via_shapes * placed.get(f"VIA_{via}", 0)
            vias += count if via_shapes else 0
    print(f"{name:<10} {wire_layers.get(name, 0):>10} {vias:>10} {shapes:>11}")
    if shapes == 0 and (wire_layers.get(name, 0) or vias):
        errors.append(f"layer {name} ({info}) is empty, but the DEF draws on it")
unknown = set(wire_layers) - set(drawn)
if unknown:
    errors.append(f"DEF wires on layers without a GDS layer: {' '.join(sorted(unknown))}")

# Port labels on the text purpose over a pin shape, as the kit's cells have them
labelled = set()
for name, info in drawn.items():
    text_index = layout.find_layer(db.LayerInfo(info.layer, 25))
    pin_index = layout.find_layer(db.LayerInfo(info.layer, 2))
    if text_index is None or pin_index is None:
        continue
    texts = db.Texts(top.shapes(text_index)).interacting(db.Region(top.shapes(pin_index)))
    labelled |= {text.string for text in texts.each()}
unlabelled = sorted(pin_names - labelled)
print(f"ports: {len(pin_names)} in the DEF, {len(pin_names & labelled)} labelled on a pin shape")
if unlabelled:
    errors.append(f"{len(unlabelled)} ports without a label on a pin shape, first {' '.join(unlabelled[:5])}")

# Layers without a GDS number can't be written
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer < 0 and not top.begin_shapes_rec(index).at_end():
        errors.append(f"shapes on {info} have no GDS layer")

if errors:
    for error in errors:
        print(f"ERROR: {error}")
    sys.exit(1)

layout.write(gds_path)
print(f"wrote {gds_path} with top cell {top.name}")
