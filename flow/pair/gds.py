import glob
import os

import pya

platform = os.path.abspath(platform)  # noqa: F821 (set by -rd)

# LEF AND CELL LAYOUTS
# The technology file names its LEF relative to the DEF's folder, so every LEF is given by its full path.
# The engine's own GDS stands for its abstract, and the SRAM inside it stays the empty cell that it is there.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = (
    [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    + sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    + [os.path.abspath(engine_lef)]  # noqa: F821
)

cell_layouts = []
for path in sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))) + [
    os.path.abspath(engine_gds)  # noqa: F821
]:
    cell_layout = pya.Layout()
    cell_layout.read(path)
    cell_layouts.append(cell_layout)
lefdef.macro_layouts = cell_layouts

layout = pya.Layout()
layout.read(os.path.abspath(def_file), options)  # noqa: F821

# CELL NAMES
# Cells that both the pair and the engine use come in twice, the second copy with a suffix such as $1.
# Each such copy must match its first in outline and shapes, and its instances then point at the first.
def shape_count(cell):
    return sum(cell.shapes(layer).size() for layer in layout.layer_indexes())


renamed = {}
for cell in list(layout.each_cell()):
    base, _, suffix = cell.name.rpartition("$")
    original = layout.cell(base) if suffix.isdigit() else None
    if original is None:
        continue
    if original.bbox() != cell.bbox() or shape_count(original) != shape_count(cell):
        raise RuntimeError(f"{cell.name} differs from {base}")
    renamed[cell.cell_index()] = original.cell_index()

for parent in layout.each_cell():
    for instance in list(parent.each_inst()):
        if instance.cell_index in renamed:
            instance.cell_index = renamed[instance.cell_index]
for index in renamed:
    layout.delete_cell(index)

top = layout.top_cell()
engine = layout.cell("cpr_engine")
if engine is None or engine.child_instances() == 0:
    raise RuntimeError("the engine cell has no layout from " + engine_gds)  # noqa: F821
missing = [
    cell.name
    for cell in layout.each_cell()
    if cell.is_empty() and cell.name != "fakeram_32x46" and cell.cell_index() != top.cell_index()
]
if missing:
    raise RuntimeError("cells without layout: " + " ".join(sorted(missing)[:20]))

# No time stamp, so the same database always gives the same file.
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(os.path.abspath(out), save_options)  # noqa: F821
print(f"gds: {out} written, top cell {top.name}, {len(list(layout.each_cell()))} cells")  # noqa: F821
