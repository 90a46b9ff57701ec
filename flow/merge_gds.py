import re
import sys

import pya

platform = f"{flow_home}/platforms/asap7"
tech_lef = f"{platform}/lef/asap7_tech_1x_201209.lef"
cell_lefs = [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
macro_lefs = [f"{platform}/lef/{name}.lef" for name in ("fakeram_256x128", "fakeram_256x64")]
cell_gds = [f"{platform}/gds/asap7sc7p5t_28_{vt}_220121a.gds" for vt in ("L", "R", "SL")]

# The kit ships the SRAMs as abstracts without layout, so their cells stay empty.
allowed_empty = re.compile(r"fakeram.*")

# The layer map and reader options are the platform's. The LEF files are named here with
# full paths, because the technology file's own path counts from the DEF's folder and
# vias go missing without a warning when it is wrong.
technology = pya.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = [tech_lef] + cell_lefs + macro_lefs
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(design).cell_index()

# cell abstracts give way to the kit's layouts
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_") and not cell.name.endswith("_DEF_FILL"):
        cell.clear()
for gds in cell_gds:
    layout.read(gds)

merged = pya.Layout()
merged.dbu = layout.dbu
top = merged.create_cell(design)
top.copy_tree(layout.cell(design))

errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and not allowed_empty.match(cell.name):
        print(f"merge: cell {cell.name} has no layout")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"merge: cell {cell.name} is placed nowhere")
        errors += 1

merged.write(out_file)
print(f"merge: {out_file} written with {merged.cells()} cells, {errors} errors")
sys.exit(1 if errors else 0)
