# Mask comparison of two gmp_mapper GDS
#
# Run as: klayout -zz -r scripts/compare_masks.py -rd base=GDS -rd changed=GDS -rd report=RST
#   [-rd platform=PLATFORM_DIR] [-rd threads=N] [-rd tile=UM]

import collections
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import pya

# Layers that a metal-only change may cut again. V0 joins the cells' local interconnect to M1 and is drawn
# only inside the cells, and V5 joins M5 to M6, so both stay with the fixed layers.
OPEN_LAYERS = {"M1": 19, "V1": 21, "M2": 20, "V2": 25, "M3": 30, "V3": 35, "M4": 40, "V4": 45, "M5": 50}
started = time.time()


# Print the cause and exit with a number, because KLayout ends a script that exits with a message with
# status 0
def stop(text):
    print(f"masks: {text}")
    sys.exit(1)


settings = globals()
for name in ("base", "changed", "report"):
    if not settings.get(name):
        stop(f"no {name} given (-rd {name}=...)")
base_path = settings["base"]
changed_path = settings["changed"]
report_path = settings["report"]
platform = settings.get("platform") or os.environ.get("PLATFORM_DIR", "")
threads = min(4, int(settings.get("threads", 4)))
tile_size = float(settings.get("tile", 20))
for path in (base_path, changed_path):
    if not os.path.isfile(path):
        stop(f"no file {path}")

# Name the layers from the kit's layer properties, then from the LEF/DEF map of its technology
layer_names = {}
properties_path = os.path.join(platform, "KLayout", "asap7.lyp")
technology_path = os.path.join(platform, "KLayout", "asap7.lyt")
for path in (properties_path, technology_path):
    if not os.path.isfile(path):
        stop(f"no kit file {path} (give -rd platform=PLATFORM_DIR or set PLATFORM_DIR)")
for entry in ElementTree.parse(properties_path).getroot().iter("properties"):
    source = entry.findtext("source") or ""
    label = entry.findtext("name") or ""
    found = re.match(r"(\d+)/(\d+)@", source)
    named = re.match(r"\s*\d+\s*/\s*\d+\s+(.+?)\s*$", label)
    if found and named:
        layer_names[(int(found.group(1)), int(found.group(2)))] = named.group(1)
layer_map = ElementTree.parse(technology_path).getroot().findtext("reader-options/lefdef/layer-map") or ""
for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", layer_map):
    layer_names.setdefault((int(layer), int(datatype)), name)
for name, layer in OPEN_LAYERS.items():
    if layer_names.get((layer, 0), "").split()[:1] != [name]:
        stop(f"the kit names {layer}/0 '{layer_names.get((layer, 0))}', not {name}")
print(f"masks: {len(layer_names)} layer names from {properties_path}")

# Read both files, one top cell of the same name in each
layouts = []
for path in (base_path, changed_path):
    layout = pya.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        stop(f"{path} has {len(tops)} top cells")
    layouts.append(layout)
    print(f"masks: read {path}, top cell {tops[0].name}, {layout.cells()} cells, {time.time() - started:.0f} s")
base, changed = layouts
if base.top_cell().name != changed.top_cell().name:
    stop(f"top cells {base.top_cell().name} and {changed.top_cell().name} differ")
if abs(base.dbu - changed.dbu) > 1e-9:
    stop(f"database units {base.dbu} and {changed.dbu} differ")
dbu = base.dbu

# Take every layer of either file, adding an empty one where a file lacks it
keys = set()
for layout in layouts:
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        keys.add((info.layer, info.datatype))
keys = sorted(keys)
indexes = [[layout.layer(pya.LayerInfo(*key)) for key in keys] for layout in layouts]


# Count the shapes of the flattened top cell from how often each cell is placed in it
def placements(layout):
    counts = collections.Counter({layout.top_cell().cell_index(): 1})
    for cell_index in layout.each_cell_top_down():
        if not counts[cell_index]:
            continue
        for instance in layout.cell(cell_index).each_inst():
            counts[instance.cell_index] += counts[cell_index] * instance.size()
    return counts


shape_counts = []
for layout, layer_indexes in zip(layouts, indexes):
    placed = placements(layout)
    shape_counts.append([sum(count * layout.cell(cell_index).shapes(index).size()
                             for cell_index, count in placed.items()) for index in layer_indexes])


# Collect the texts of the flattened top cell, which the XOR of polygons leaves out
def texts(layout, index):
    if not any(next(cell.shapes(index).each(pya.Shapes.STexts), None) for cell in layout.each_cell()):
        return collections.Counter()
    flat = pya.Texts(layout.top_cell().begin_shapes_rec(index))
    return collections.Counter((text.string, text.x, text.y) for text in flat.each())


# XOR each layer over the flattened top cells, tile by tile
processor = pya.TilingProcessor()
processor.dbu = dbu
processor.tile_size(tile_size, tile_size)
processor.threads = threads
differences = []
script = []
for number, key in enumerate(keys):
    processor.input(f"base{number}", base, base.top_cell().cell_index(), indexes[0][number])
    processor.input(f"changed{number}", changed, changed.top_cell().cell_index(), indexes[1][number])
    differences.append(pya.Region())
    processor.output(f"xor{number}", differences[-1])
    script.append(f"_output(xor{number}, base{number} ^ changed{number})")
processor.queue(";\n".join(script))
print(f"masks: XOR of {len(keys)} layers in tiles of {tile_size:g} um on {threads} threads")
processor.execute("mask comparison")
print(f"masks: XOR done, {time.time() - started:.0f} s")

# Judge each layer against the metal-only rule
rows = []
failures = []
for number, key in enumerate(keys):
    name = layer_names.get(key, "no kit name")
    area = differences[number].area() * dbu * dbu
    base_texts = texts(base, indexes[0][number])
    changed_texts = texts(changed, indexes[1][number])
    text_changes = sum(((base_texts - changed_texts) + (changed_texts - base_texts)).values())
    differs = not differences[number].is_empty() or text_changes > 0
    open_layer = key[0] in OPEN_LAYERS.values()
    rows.append([name, f"{key[0]}/{key[1]}", str(shape_counts[0][number]), str(shape_counts[1][number]),
                 f"{area:.4f}", str(text_changes), "yes" if open_layer else "no",
                 "changed" if differs else "unchanged"])
    if differs:
        box = differences[number].bbox().to_dtype(dbu)
        where = f", within {box}" if not differences[number].is_empty() else ""
        print(f"masks: {name} ({key[0]}/{key[1]}) changed, {area:.4f} um2, {text_changes} texts{where}")
    if differs and not open_layer:
        failures.append(f"{name} ({key[0]}/{key[1]})")

# Write the table
heads = ["Layer", "GDS", "Shapes, base", "Shapes, changed", "Differing area (um²)", "Differing texts",
         "May change", "Result"]
widths = [max(len(row[column]) for row in rows + [heads]) for column in range(len(heads))]
rule = "  ".join("=" * width for width in widths)
lines = ["Mask comparison", "===============", "",
         f"The base is ``{base_path}`` and the changed layout ``{changed_path}``. A metal-only change may "
         f"differ on {', '.join(OPEN_LAYERS)} only, in any datatype.", "",
         rule, "  ".join(head.ljust(width) for head, width in zip(heads, widths)).rstrip(), rule]
lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
lines += [rule, ""]
if failures:
    lines.append(f"Layers that must not change but do: {', '.join(failures)}.")
else:
    changed_layers = [row[0] + " (" + row[1] + ")" for row in rows if row[-1] == "changed"]
    lines.append(f"Changed layers: {', '.join(changed_layers) if changed_layers else 'none'}. "
                 "Every fixed layer is unchanged.")
os.makedirs(os.path.dirname(os.path.abspath(report_path)), exist_ok=True)
with open(report_path, "w") as output:
    output.write("\n".join(lines) + "\n")
print(f"masks: wrote {report_path}, {time.time() - started:.0f} s in all")

if failures:
    stop(f"FAIL {len(failures)} fixed layers changed: {', '.join(failures)}")
changed_count = sum(row[-1] == "changed" for row in rows)
print(f"masks: PASS, {changed_count} of {len(rows)} layers changed, every fixed layer unchanged")
