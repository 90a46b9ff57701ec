import collections
import sys

import pya

# run by klayout -zz with gds_file, design and out_dir set by -rd


def figure(name, value):
    print(f"FIGURE gds {name} {value}")


layout = pya.Layout()
layout.read(gds_file)
tops = [cell.name for cell in layout.top_cells()]
figure("top_cells", " ".join(tops))
if tops != [design]:
    print(f"Error: the GDS has top cells {tops}, not {design} alone")
    sys.exit(1)
top = layout.cell(design)
box = top.dbbox()
figure("size_um", f"{box.width():.3f} x {box.height():.3f}")
figure("origin_um", f"{box.left:.3f} {box.bottom:.3f}")
figure("cells", layout.cells())

# cells without layout
# The kit ships the SRAMs as abstracts, so their cells are empty and the chip merges its own.
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
figure("empty_cells", " ".join(empty) if empty else "none")
instances = collections.Counter()
for instance in top.each_inst():
    if instance.cell.name in empty:
        instances[instance.cell.name] += instance.size()
for name, count in sorted(instances.items()):
    figure("empty_cell_instances", f"{name} {count}")

# pin labels on the top cell
labels = set()
label_layers = collections.Counter()
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    for shape in top.shapes(layer_index).each(pya.Shapes.STexts):
        labels.add(shape.text.string)
        label_layers[f"{info.layer}/{info.datatype}"] += 1
figure("labels", len(labels))
for layer, count in sorted(label_layers.items()):
    figure("label_layer", f"{layer} {count}")
with open(f"{out_dir}/gds.pins", "w") as handle:
    handle.write("\n".join(sorted(labels)) + "\n")
